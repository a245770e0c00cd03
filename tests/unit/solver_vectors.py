#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import efov_model as model  # noqa: E402

KIND_END = 0
KIND_INIT = 1
KIND_ITERATE = 2
KIND_POSE_FIRST = 3
KIND_POSE_START = 4

ACC_LIMIT = 1 << 47


def field(value, bits):
    return value & ((1 << bits) - 1)


class Recorder:
    def __init__(self):
        self.lines = []
        self.params = {"tx": 0, "ty": 0, "th": 0}
        self.pose = dict(model.POSE_FIRST)
        self.singular = False
        self.converged = False
        self.clamped = False
        self.counts = {"iterations": 0, "singular": 0, "converged": 0, "step clamps": 0,
                       "parameter clamps": 0, "poses": 0}

    def emit(self, kind, acc=None, level=0, q=0, conv_t=0, conv_theta=0):
        acc = acc or {key: 0 for key in model.SYSTEM_KEYS + ("nvalid", "nmasked")}
        cosv, sinv = model.cos_sin(self.params["th"])
        value = field(kind, 4)
        for width, item in ((4, level), (8, q), (8, conv_t), (8, conv_theta)):
            value = (value << width) | field(item, width)
        for key in model.SYSTEM_KEYS:
            value = (value << 48) | field(acc[key], 48)
        value = (value << 16) | field(acc["nvalid"], 16)
        value = (value << 16) | field(acc["nmasked"], 16)
        flags = (4 if self.singular else 0) | (2 if self.converged else 0) | (1 if self.clamped else 0)
        value = (value << 4) | flags
        for item in (self.params["tx"], self.params["ty"], self.params["th"], cosv, sinv,
                     self.pose["c"], self.pose["s"]):
            value = (value << 16) | field(item, 16)
        for item in (self.pose["ox"], self.pose["oy"]):
            value = (value << 32) | field(item, 32)
        self.lines.append("%0169x" % value)

    def init(self):
        self.params = {"tx": 0, "ty": 0, "th": 0}
        self.singular = False
        self.converged = False
        self.clamped = False
        self.emit(KIND_INIT)

    def iterate(self, acc, level, q=12, conv_t=8, conv_theta=8):
        for key in model.SYSTEM_KEYS:
            assert -ACC_LIMIT <= acc[key] < ACC_LIMIT, key
        out = model.solve_iteration(acc, level, q, conv_t, conv_theta, self.params)
        self.singular = out["singular"]
        self.converged = out["converged"]
        self.counts["iterations"] += 1
        if out["singular"]:
            self.counts["singular"] += 1
        else:
            self.params = {"tx": out["tx"], "ty": out["ty"], "th": out["th"]}
            # The specification's flag covers a cut update as well as a cut parameter.
            self.clamped = self.clamped or out["clamped"] or out["step_clamped"]
            self.counts["converged"] += out["converged"]
            self.counts["step clamps"] += out["step_clamped"]
            self.counts["parameter clamps"] += out["clamped"]
        self.emit(KIND_ITERATE, acc, level, q, conv_t, conv_theta)
        return out

    def pose_first(self):
        self.pose = dict(model.POSE_FIRST)
        self.emit(KIND_POSE_FIRST)

    def pose_start(self):
        self.pose = model.compose_pose(self.pose, self.params["tx"], self.params["ty"],
                                       self.params["th"])
        self.counts["poses"] += 1
        self.emit(KIND_POSE_START)


# SYSTEMS

def empty_system(nvalid=4096):
    acc = {key: 0 for key in model.SYSTEM_KEYS}
    acc["nvalid"] = nvalid
    acc["nmasked"] = 8192 - nvalid if nvalid <= 8192 else 0
    return acc


def conditioned_system(rng, level, scale_log2, step_size):
    k = model.LEVEL_SHIFTS[level]
    while True:
        scale = 1 << scale_log2
        diag = [rng.uniform(0.5, 2.0) * scale, rng.uniform(0.5, 2.0) * scale,
                rng.uniform(0.5, 2.0) * scale * (1 << (2 * k))]
        rho = [rng.uniform(-0.6, 0.6) for _ in range(3)]
        acc = empty_system(rng.randint(16, 8192))
        acc["h11"] = int(diag[0])
        acc["h22"] = int(diag[1])
        acc["h33"] = int(diag[2])
        acc["h12"] = int(rho[0] * math.sqrt(diag[0] * diag[1]))
        acc["h13"] = int(rho[1] * math.sqrt(diag[0] * diag[2]))
        acc["h23"] = int(rho[2] * math.sqrt(diag[1] * diag[2]))
        shift = [rng.uniform(-step_size, step_size) for _ in range(3)]
        acc["b1"] = int(-(acc["h11"] * shift[0] + acc["h12"] * shift[1] + acc["h13"] * shift[2]))
        acc["b2"] = int(-(acc["h12"] * shift[0] + acc["h22"] * shift[1] + acc["h23"] * shift[2]))
        acc["b3"] = int(-(acc["h13"] * shift[0] + acc["h23"] * shift[1] + acc["h33"] * shift[2]))
        if all(abs(acc[key]) < ACC_LIMIT for key in model.SYSTEM_KEYS):
            return acc
        scale_log2 -= 1


def random_system(rng):
    acc = empty_system(rng.choice((0, 15, 16, 17, rng.randint(0, 16383))))
    for key in model.SYSTEM_KEYS:
        length = rng.randint(0, 47)
        acc[key] = rng.randint(-(1 << length), (1 << length) - 1)
    return acc


def rank_two_system(rng, level, noise_log2):
    k = model.LEVEL_SHIFTS[level]
    vectors = []
    for _ in range(2):
        scale = 1 << rng.randint(4, 10)
        vectors.append([rng.randint(-scale, scale), rng.randint(-scale, scale),
                        rng.randint(-scale, scale) << k])
    acc = empty_system(rng.randint(16, 8192))
    count = rng.randint(1, 1 << 12)
    names = (("h11", 0, 0), ("h12", 0, 1), ("h13", 0, 2), ("h22", 1, 1), ("h23", 1, 2),
             ("h33", 2, 2))
    for name, row, column in names:
        total = sum(vector[row] * vector[column] for vector in vectors) * count
        acc[name] = total + rng.randint(-(1 << noise_log2), 1 << noise_log2)
    for index, name in enumerate(("b1", "b2", "b3")):
        acc[name] = rng.randint(-(1 << 30), 1 << 30) << (k if index == 2 else 0)
    acc["h11"] = abs(acc["h11"])
    acc["h22"] = abs(acc["h22"])
    acc["h33"] = abs(acc["h33"])
    return acc


def huge_system(rng):
    acc = empty_system(8192)
    for key in ("h11", "h22", "h33"):
        acc[key] = ACC_LIMIT - 1 - rng.randint(0, 1 << 40)
    for key in ("h12", "h13", "h23"):
        acc[key] = rng.randint(-(1 << 45), 1 << 45)
    for key in ("b1", "b2", "b3"):
        acc[key] = rng.choice((-ACC_LIMIT, ACC_LIMIT - 1, rng.randint(-ACC_LIMIT, ACC_LIMIT - 1)))
    return acc


def tiny_system(rng):
    acc = empty_system(rng.randint(14, 40))
    for key in ("h11", "h22", "h33"):
        acc[key] = rng.randint(0, 2000)
    for key in ("h12", "h13", "h23", "b1", "b2", "b3"):
        acc[key] = rng.randint(-300, 300)
    return acc


def turning_system(level, sign):
    # Diagonal system whose angle step is cut at the clamp.
    k = model.LEVEL_SHIFTS[level]
    acc = empty_system(4096)
    acc["h11"] = 1 << 24
    acc["h22"] = 1 << 24
    acc["h33"] = 1 << (24 + 2 * k)
    acc["b3"] = -sign * (1 << (28 + 2 * k))
    return acc


def right_amounts(out, level):
    # The shifts of the scaled updates of th, x and y as the solver forms them.
    k = model.LEVEL_SHIFTS[level]
    return (24 + k + out["exponent"] - out["sn"], 33 + out["exponent"] - out["sn"],
            33 + out["exponent"] - out["sn"])


def near_shift_system(rng, level, q):
    # Arbitrary systems whose scaled update is shifted right by less than 15 bits.
    while True:
        acc = random_system(rng)
        out = model.solve_iteration(acc, level, q, 8, 8, {"tx": 0, "ty": 0, "th": 0})
        if not out["singular"] and min(right_amounts(out, level)) < 15:
            return acc


def far_shift_system(rng, level):
    # Large pre-scaled Hessian sums and gradient sums that normalise to at most one,
    # so the translation updates are shifted right by more than 78 bits.
    k = model.LEVEL_SHIFTS[level]
    pre_scales = {"h11": 2 * k, "h12": 2 * k, "h13": k, "h22": 2 * k, "h23": k, "h33": 0}
    while True:
        acc = empty_system(8192)
        for key, shift in pre_scales.items():
            acc[key] = rng.randint(-ACC_LIMIT, ACC_LIMIT - 1) >> shift
        for key in ("b1", "b2", "b3"):
            acc[key] = rng.choice((-1, 1)) * rng.randint(0, 1 << 20)
        out = model.solve_iteration(acc, level, 31, 8, 8, {"tx": 0, "ty": 0, "th": 0})
        if not out["singular"] and max(right_amounts(out, level)) > 78 and out["n1"] != 0:
            return acc


def top_pd_system(rng):
    # h11 and h22 normalise to -2^23, so (h11 h22) >> 23 is 2^23.
    acc = empty_system(4096)
    for key in model.SYSTEM_KEYS:
        acc[key] = rng.randint(-(1 << 40), 1 << 40)
    acc["h11"] = -ACC_LIMIT
    acc["h22"] = -ACC_LIMIT
    return acc


def edge_records(recorder, rng):
    for level in range(3):
        recorder.init()
        for _ in range(3):
            q = rng.randint(0, 31)
            recorder.iterate(near_shift_system(rng, level, q), level, q, rng.randint(0, 255),
                             rng.randint(0, 255))
        recorder.pose_start()
    for level in range(3):
        recorder.init()
        for _ in range(4):
            recorder.iterate(far_shift_system(rng, level), level, 31)
        recorder.pose_start()
    recorder.init()
    for level in range(3):
        recorder.iterate(top_pd_system(rng), level, rng.randint(0, 31))
    recorder.pose_start()


# REGISTRATION OF SYNTHETIC FRAMES

def frame_pair(rng, true_tx, true_ty, true_th, one_direction=False):
    value = model.smooth_scene(rng)
    if one_direction:
        def reference_value(x, y):
            return value(x, 0)
    else:
        reference_value = value
    cos_th = math.cos(true_th)
    sin_th = math.sin(true_th)

    def moved(x, y):
        u = x - 63.5
        v = y - 31.5
        return reference_value(63.5 + cos_th * u + sin_th * v - true_tx,
                               31.5 - sin_th * u + cos_th * v - true_ty)

    reference = [[min(255, max(0, int(round(reference_value(x, y))))) for x in range(128)]
                 for y in range(64)]
    current = [[min(255, max(0, int(round(moved(x, y))))) for x in range(128)] for y in range(64)]
    return (model.build_pyramid(reference)[::-1], model.build_pyramid(current)[::-1])


def register(recorder, rng, reference, current, iterations, q, conv_t, conv_theta):
    recorder.init()
    for level in range(3):
        for _ in range(iterations[level]):
            params = recorder.params
            cosv, sinv = model.cos_sin(params["th"])
            acc = model.accumulate(reference[level], current[level], level, cosv, sinv,
                                   params["tx"], params["ty"])
            out = recorder.iterate(acc, level, q, conv_t, conv_theta)
            if out["singular"] or out["converged"]:
                break
    recorder.pose_start()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", default=None)
    parser.add_argument("--edges", action="store_true",
                        help="write the records of the arithmetic's edge cases instead")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    recorder = Recorder()
    if args.edges:
        edge_records(recorder, rng)
        write_records(recorder, args, args.output or ROOT / "tests/unit/solver_tb.hex")
        return

    # registered frame pairs, including a large move and one-directional texture
    recorder.pose_first()
    motions = [(1.4, -0.6, 0.01), (-3.0, 2.2, -0.05), (0.2, 0.1, 0.002), (6.5, -4.0, 0.09),
               (40.0, -20.0, 0.0)]
    for true_tx, true_ty, true_th in motions:
        reference, current = frame_pair(rng, true_tx, true_ty, true_th)
        register(recorder, rng, reference, current, (4, 4, 4), 12, 8, 8)
    reference, current = frame_pair(rng, 2.0, 1.0, 0.0, one_direction=True)
    register(recorder, rng, reference, current, (4, 4, 4), 12, 8, 8)

    # well-conditioned systems over the range of scales
    for _ in range(40):
        recorder.init()
        for _ in range(rng.randint(4, 10)):
            level = rng.randrange(3)
            step_size = rng.choice((0.01, 0.5, 2.0, 8.0, 80.0))
            acc = conditioned_system(rng, level, rng.randint(0, 30), step_size)
            recorder.iterate(acc, level, rng.randint(0, 31), rng.randint(0, 255), rng.randint(0, 255))
        recorder.pose_start()

    # arbitrary, rank-deficient, huge and tiny systems
    for _ in range(30):
        recorder.init()
        for _ in range(rng.randint(4, 12)):
            level = rng.randrange(3)
            kind = rng.randrange(5)
            if kind == 0:
                acc = random_system(rng)
            elif kind == 1:
                acc = rank_two_system(rng, level, rng.randint(0, 40))
            elif kind == 2:
                acc = huge_system(rng)
            elif kind == 3:
                acc = tiny_system(rng)
            else:
                acc = conditioned_system(rng, level, rng.randint(0, 30), 1.0)
            recorder.iterate(acc, level, rng.randint(0, 31), rng.randint(0, 255), rng.randint(0, 255))
        recorder.pose_start()

    # fixed corner cases
    recorder.init()
    recorder.iterate(empty_system(8192), 2)
    recorder.iterate(empty_system(0), 0)
    full = {key: ACC_LIMIT - 1 for key in model.SYSTEM_KEYS}
    full.update(nvalid=16383, nmasked=16383)
    recorder.iterate(full, 1)
    negative = {key: -ACC_LIMIT for key in model.SYSTEM_KEYS}
    negative.update(nvalid=16, nmasked=0)
    recorder.iterate(negative, 2)
    recorder.pose_start()

    # a turn past half a revolution, one clamped angle step at a time
    recorder.pose_first()
    for turn in range(40):
        recorder.init()
        for _ in range(4):
            recorder.iterate(turning_system(turn % 3, 1 if turn < 30 else -1), turn % 3)
        recorder.pose_start()
    recorder.pose_first()

    write_records(recorder, args, args.output or ROOT / "tests/cases/solver/vectors.hex")


def write_records(recorder, args, output):
    recorder.emit(KIND_END)
    path = pathlib.Path(output)
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w") as handle:
        handle.write("// Generated by tests/unit/solver_vectors.py --seed %d%s from the arithmetic "
                     "model. Do not edit.\n" % (args.seed, " --edges" if args.edges else ""))
        handle.write("\n".join(recorder.lines) + "\n")
    summary = ", ".join("%d %s" % (count, name) for name, count in recorder.counts.items())
    print("%d records: %s; final pose c=%d s=%d" % (len(recorder.lines), summary,
                                                     recorder.pose["c"], recorder.pose["s"]))


if __name__ == "__main__":
    main()
