#!/usr/bin/env python3
import argparse
import math
import random
import sys

# FIXED SIZES
LEVEL_SIZES = ((32, 16), (64, 32), (128, 64))
LEVEL_SHIFTS = (4, 5, 6)
WINDOW_WIDTH = 128
WINDOW_HEIGHT = 64
TILE_SIZE = 64
TILE_REACH = 4096

TX_LIMIT = 32 * 256
TY_LIMIT = 16 * 256
TH_LIMIT = 8192
STEP_T_LIMIT = 1024
STEP_TH_LIMIT = 2048

ACC_BITS = 48
COUNT_BITS = 14

POSE_FIRST = {"c": 16384, "s": 0, "ox": 16256, "oy": 8064}

SYSTEM_KEYS = ("h11", "h12", "h13", "h22", "h23", "h33", "b1", "b2", "b3")
PRODUCT_KEYS = ("a11", "a12", "a13", "a22", "a23", "a33", "b1", "b2", "b3")
PRODUCT_BITS = {"a11": 17, "a12": 17, "a13": 26, "a22": 17, "a23": 26,
                "a33": 33, "b1": 22, "b2": 22, "b3": 30}


def blen(value):
    return (value if value >= 0 else ~value).bit_length()


def clamp(value, low, high):
    return min(max(value, low), high)


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# COS AND SIN OF THE FRAME ANGLE

def cos_sin(th):
    t2 = (th * th) >> 16
    cosv = 16384 - ((t2 + 4) >> 3)
    sinv = ((th + 2) >> 2) - ((th * t2 * 43691 + (1 << 35)) >> 36)
    return cosv, sinv


# WARP AND BILINEAR SAMPLE

def warp_point(level, x, y, cosv, sinv, tx, ty):
    width, height = LEVEL_SIZES[level]
    u2 = 2 * x - (width - 1)
    v2 = 2 * y - (height - 1)
    qx = ((width - 1) << 13) + (tx << (4 + level)) + ((cosv * u2 - sinv * v2) >> 1)
    qy = ((height - 1) << 13) + (ty << (4 + level)) + ((sinv * u2 + cosv * v2) >> 1)
    return qx, qy


def split_point(qx, qy, width, height):
    ix = qx >> 14
    iy = qy >> 14
    fx = (qx >> 6) & 255
    fy = (qy >> 6) & 255
    inside = 0 <= ix <= width - 2 and 0 <= iy <= height - 2
    return inside, ix, iy, fx, fy


def bilinear(image, ix, iy, fx, fy):
    row0 = image[iy]
    row1 = image[iy + 1]
    top = row0[ix] * (256 - fx) + row0[ix + 1] * fx
    bottom = row1[ix] * (256 - fx) + row1[ix + 1] * fx
    return (top * (256 - fy) + bottom * fy + (1 << 11)) >> 12


# ONE REGISTRATION SAMPLE

def reference_terms(T, level, x, y):
    width, height = LEVEL_SIZES[level]
    row = T[y]
    gx = row[min(x + 1, width - 1)] - row[max(x - 1, 0)]
    gy = T[min(y + 1, height - 1)][x] - T[max(y - 1, 0)][x]
    u2 = 2 * x - (width - 1)
    v2 = 2 * y - (height - 1)
    j3 = gy * u2 - gx * v2
    return gx, gy, j3


def sample_products(T, I, level, x, y, cosv, sinv, tx, ty):
    width, height = LEVEL_SIZES[level]
    qx, qy = warp_point(level, x, y, cosv, sinv, tx, ty)
    inside, ix, iy, fx, fy = split_point(qx, qy, width, height)
    gx, gy, j3 = reference_terms(T, level, x, y)
    result = {"valid": inside, "qx": qx, "qy": qy, "ix": ix, "iy": iy,
              "fx": fx, "fy": fy, "gx": gx, "gy": gy, "j3": j3}
    if inside:
        s = bilinear(I, ix, iy, fx, fy)
        e = s - (T[y][x] << 4)
    else:
        s = 0
        e = 0
    result["s"] = s
    result["e"] = e
    result["a11"] = gx * gx
    result["a12"] = gx * gy
    result["a13"] = gx * j3
    result["a22"] = gy * gy
    result["a23"] = gy * j3
    result["a33"] = j3 * j3
    result["b1"] = gx * e
    result["b2"] = gy * e
    result["b3"] = j3 * e
    if not inside:
        for key in PRODUCT_KEYS:
            result[key] = 0
    return result


# ONE ACCUMULATION PASS

def accumulate(T, I, level, cosv, sinv, tx, ty):
    width, height = LEVEL_SIZES[level]
    h11 = h12 = h13 = h22 = h23 = h33 = b1 = b2 = b3 = 0
    nvalid = 0
    nmasked = 0
    for y in range(height):
        qx, qy = warp_point(level, 0, y, cosv, sinv, tx, ty)
        row = T[y]
        row_up = T[max(y - 1, 0)]
        row_down = T[min(y + 1, height - 1)]
        v2 = 2 * y - (height - 1)
        for x in range(width):
            ix = qx >> 14
            iy = qy >> 14
            if 0 <= ix <= width - 2 and 0 <= iy <= height - 2:
                fx = (qx >> 6) & 255
                fy = (qy >> 6) & 255
                current0 = I[iy]
                current1 = I[iy + 1]
                top = current0[ix] * (256 - fx) + current0[ix + 1] * fx
                bottom = current1[ix] * (256 - fx) + current1[ix + 1] * fx
                s = (top * (256 - fy) + bottom * fy + (1 << 11)) >> 12
                e = s - (row[x] << 4)
                gx = row[min(x + 1, width - 1)] - row[max(x - 1, 0)]
                gy = row_down[x] - row_up[x]
                j3 = gy * (2 * x - (width - 1)) - gx * v2
                h11 += gx * gx
                h12 += gx * gy
                h13 += gx * j3
                h22 += gy * gy
                h23 += gy * j3
                h33 += j3 * j3
                b1 += gx * e
                b2 += gy * e
                b3 += j3 * e
                nvalid += 1
            else:
                nmasked += 1
            qx += cosv
            qy += sinv
    return {"h11": h11, "h12": h12, "h13": h13, "h22": h22, "h23": h23,
            "h33": h33, "b1": b1, "b2": b2, "b3": b3,
            "nvalid": nvalid, "nmasked": nmasked}


# SOLVER

def scale(value, shift):
    return value << shift if shift >= 0 else value >> (-shift)


def solve_iteration(acc, level, singular_log2, conv_t, conv_theta, params):
    k = LEVEL_SHIFTS[level]
    tx = params["tx"]
    ty = params["ty"]
    th = params["th"]

    # pre-scale and common exponent
    raw = (acc["h11"], acc["h12"], acc["h13"] >> k, acc["h22"], acc["h23"] >> k,
           acc["h33"] >> (2 * k), acc["b1"], acc["b2"], acc["b3"] >> k)
    s1 = max(0, max(blen(value) for value in raw) - 23)
    h11, h12, h13, h22, h23, h33, b1, b2, b3 = (value >> s1 for value in raw)

    # cofactors
    c11 = h22 * h33 - h23 * h23
    c12 = h13 * h23 - h12 * h33
    c13 = h12 * h23 - h13 * h22
    c22 = h11 * h33 - h13 * h13
    c23 = h12 * h13 - h11 * h23
    c33 = h11 * h22 - h12 * h12
    s2 = max(0, max(blen(value) for value in (c11, c12, c13, c22, c23, c33)) - 23)
    c11, c12, c13, c22, c23, c33 = (value >> s2 for value in (c11, c12, c13, c22, c23, c33))

    # determinant and numerators
    det = h11 * c11 + h12 * c12 + h13 * c13
    n1 = c11 * b1 + c12 * b2 + c13 * b3
    n2 = c12 * b1 + c22 * b2 + c23 * b3
    n3 = c13 * b1 + c23 * b2 + c33 * b3
    pd = ((h11 * h22) >> 23) * h33

    out = {"s1": s1, "s2": s2, "det": det, "n1": n1, "n2": n2, "n3": n3, "pd": pd,
           "h": (h11, h12, h13, h22, h23, h33), "b": (b1, b2, b3),
           "c": (c11, c12, c13, c22, c23, c33),
           "r": 0, "sn": 0, "dx": 0, "dy": 0, "dth": 0,
           "tx": tx, "ty": ty, "th": th, "converged": False, "clamped": False,
           "step_clamped": False}

    singular = det <= 0 or acc["nvalid"] < 16 or (blen(det) + s2 + singular_log2) < (blen(pd) + 23)
    out["singular"] = singular
    if singular:
        out["cosv"], out["sinv"] = cos_sin(th)
        return out

    # one reciprocal of the normalised determinant
    exponent = blen(det)
    if exponent >= 24:
        d = det >> (exponent - 24)
    else:
        d = det << (24 - exponent)
    r = (1 << 47) // d
    sn = max(0, max(blen(n1), blen(n2), blen(n3)) - 23)
    p1 = (n1 >> sn) * r
    p2 = (n2 >> sn) * r
    p3 = (n3 >> sn) * r
    big_e = sn - 47 - (exponent - 24)

    # updates in level pixels and angle
    dx_raw = -scale(p1, big_e + 5)
    dy_raw = -scale(p2, big_e + 5)
    dth_raw = -scale(p3, big_e + 14 - k)
    dx = clamp(dx_raw, -STEP_T_LIMIT, STEP_T_LIMIT)
    dy = clamp(dy_raw, -STEP_T_LIMIT, STEP_T_LIMIT)
    dth = clamp(dth_raw, -STEP_TH_LIMIT, STEP_TH_LIMIT)
    converged = abs(dx) <= conv_t and abs(dy) <= conv_t and abs(dth) <= conv_theta

    # parameter update
    tx_sum = tx + (dx << (2 - level))
    ty_sum = ty + (dy << (2 - level))
    th_sum = th + dth
    new_tx = clamp(tx_sum, -TX_LIMIT, TX_LIMIT)
    new_ty = clamp(ty_sum, -TY_LIMIT, TY_LIMIT)
    new_th = clamp(th_sum, -TH_LIMIT, TH_LIMIT)

    out.update({"r": r, "sn": sn, "exponent": exponent, "d": d,
                "dx_raw": dx_raw, "dy_raw": dy_raw, "dth_raw": dth_raw,
                "dx": dx, "dy": dy, "dth": dth, "converged": converged,
                "tx": new_tx, "ty": new_ty, "th": new_th,
                "clamped": (new_tx, new_ty, new_th) != (tx_sum, ty_sum, th_sum),
                "step_clamped": (dx, dy, dth) != (dx_raw, dy_raw, dth_raw)})
    out["cosv"], out["sinv"] = cos_sin(new_th)
    return out


# POSE IN THE MOSAIC

def compose_pose(pose, tx, ty, th):
    cosv, sinv = cos_sin(th)
    c_prev = pose["c"]
    s_prev = pose["s"]
    c1 = (c_prev * cosv + s_prev * sinv) >> 14
    s1 = (s_prev * cosv - c_prev * sinv) >> 14
    f = ((3 << 28) - (c1 * c1 + s1 * s1)) >> 15
    c = (c1 * f) >> 14
    s = (s1 * f) >> 14
    ox = pose["ox"] - ((c * tx - s * ty) >> 14)
    oy = pose["oy"] - ((s * tx + c * ty) >> 14)
    return {"c": wrap(c, 16), "s": wrap(s, 16), "ox": wrap(ox, 32), "oy": wrap(oy, 32)}


# TILE BLENDING

def feather_shift(feather_log2):
    return min(feather_log2, 4)


def blend_point(pose, mx, my):
    dx = (mx << 8) - pose["ox"]
    dy = (my << 8) - pose["oy"]
    qx = (127 << 13) + ((pose["c"] * dx + pose["s"] * dy) >> 8)
    qy = (63 << 13) + ((-pose["s"] * dx + pose["c"] * dy) >> 8)
    return qx, qy


def blend_value(window, qx, qy, f, old):
    inside, ix, iy, fx, fy = split_point(qx, qy, WINDOW_WIDTH, WINDOW_HEIGHT)
    if not inside:
        return old
    v = (bilinear(window, ix, iy, fx, fy) + 8) >> 4
    dist = min(ix, 126 - ix, iy, 62 - iy)
    weight_full = 1 << f
    w = min(dist, weight_full)
    if old == 0:
        out = v
    else:
        out = (v * w + old * (weight_full - w) + (weight_full >> 1)) >> f
    return min(max(out, 1), 255)


def blend_pixel(window, pose, feather_log2, mx, my, old):
    qx, qy = blend_point(pose, mx, my)
    return blend_value(window, qx, qy, feather_shift(feather_log2), old)


def tile_is_far(pose, tile_x, tile_y):
    return (abs(TILE_SIZE * tile_x - (pose["ox"] >> 8)) > TILE_REACH
            or abs(TILE_SIZE * tile_y - (pose["oy"] >> 8)) > TILE_REACH)


def blend_tile(window, pose, feather_log2, tile_x, tile_y, pixels):
    if tile_is_far(pose, tile_x, tile_y):
        return [list(row) for row in pixels]
    f = feather_shift(feather_log2)
    out = []
    for j in range(TILE_SIZE):
        qx, qy = blend_point(pose, TILE_SIZE * tile_x, TILE_SIZE * tile_y + j)
        old_row = pixels[j]
        new_row = []
        for i in range(TILE_SIZE):
            new_row.append(blend_value(window, qx, qy, f, old_row[i]))
            qx += pose["c"]
            qy -= pose["s"]
        out.append(new_row)
    return out


# PYRAMID

def halve(image):
    out = []
    for yh in range(len(image) // 2):
        row0 = image[2 * yh]
        row1 = image[2 * yh + 1]
        out.append([(row0[2 * xh] + row0[2 * xh + 1] + row1[2 * xh] + row1[2 * xh + 1] + 2) >> 2
                    for xh in range(len(row0) // 2)])
    return out


def build_pyramid(window):
    full = [list(row) for row in window]
    half = halve(full)
    quarter = halve(half)
    return full, half, quarter


# BANK MAPS
# Each returns (bank parity, word address, byte in the word).

def full_address(x, y):
    return y & 1, (y >> 1) * 16 + (x >> 3), x & 7


def half_address(x, y):
    return y & 1, (y >> 1) * 8 + (x >> 3), x & 7


def quarter_address(x, y):
    return y & 1, 128 + (y >> 1) * 4 + (x >> 3), x & 7


def tile_address(i, j):
    return j * 8 + (i >> 3), i & 7


# CONFIGURATION PACKETS

CFG_RESET = {"iter_quarter": 4, "iter_half": 4, "iter_full": 4, "conv_t": 8, "conv_theta": 8,
             "singular_log2": 12, "feather_log2": 3, "crop_x": 0, "crop_y": 0}

CONFIG_FIELDS = (("iter_quarter", 0, 4), ("iter_half", 4, 4), ("iter_full", 8, 4),
                 ("conv_t", 12, 8), ("conv_theta", 20, 8), ("singular_log2", 28, 5),
                 ("feather_log2", 33, 3))


def config_words(cfg):
    beat0 = 0
    for name, low, bits in CONFIG_FIELDS:
        beat0 |= (cfg[name] & ((1 << bits) - 1)) << low
    beat1 = (cfg["crop_x"] & 0xFF) | ((cfg["crop_y"] & 0xFFF) << 8)
    return beat0, beat1


def parse_config(beat0, beat1):
    cfg = {name: (beat0 >> low) & ((1 << bits) - 1) for name, low, bits in CONFIG_FIELDS}
    cfg["crop_x"] = beat1 & 0xFF
    cfg["crop_y"] = (beat1 >> 8) & 0xFFF
    return cfg


# STREAM EVENTS
# A frame or tile event is ("beat", user, last, data) or ("wait", results).

WAIT_FLAG = 1 << 67


def encode_frame_event(event):
    if event[0] == "wait":
        return WAIT_FLAG | event[1]
    _, user, last, data = event
    return (last << 66) | (user << 64) | data


def encode_tile_event(event):
    if event[0] == "wait":
        return WAIT_FLAG | event[1]
    _, user, last, data = event
    return (last << 65) | (user << 64) | data


def decode_frame_line(value):
    if value & WAIT_FLAG:
        return ("wait", value & 0xFFFF)
    return ("beat", (value >> 64) & 3, (value >> 66) & 1, value & ((1 << 64) - 1))


def decode_tile_line(value):
    if value & WAIT_FLAG:
        return ("wait", value & 0xFFFF)
    return ("beat", (value >> 64) & 1, (value >> 65) & 1, value & ((1 << 64) - 1))


def pack_pixels(pixels):
    word = 0
    for index, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * index)
    return word


def unpack_pixels(word):
    return [(word >> (8 * index)) & 0xFF for index in range(8)]


class ModelError(Exception):
    pass


# REGISTRATION OF ONE FRAME

def register_frame(reference, current, cfg):
    iterations = (cfg["iter_quarter"], cfg["iter_half"], cfg["iter_full"])
    params = {"tx": 0, "ty": 0, "th": 0}
    counts = [0, 0, 0]
    flags = {"singular": False, "converged": False, "clamped": False, "step_clamped": False}
    nmasked_full = 0
    log = []
    for level in range(3):
        for _ in range(iterations[level]):
            cosv, sinv = cos_sin(params["th"])
            acc = accumulate(reference[level], current[level], level, cosv, sinv,
                             params["tx"], params["ty"])
            counts[level] += 1
            if level == 2:
                nmasked_full = acc["nmasked"]
            out = solve_iteration(acc, level, cfg["singular_log2"], cfg["conv_t"],
                                  cfg["conv_theta"], params)
            log.append({"level": level, "acc": acc, "params": dict(params), "out": out})
            if out["singular"]:
                flags["singular"] = True
                break
            params = {"tx": out["tx"], "ty": out["ty"], "th": out["th"]}
            flags["clamped"] = flags["clamped"] or out["clamped"] or out["step_clamped"]
            flags["step_clamped"] = flags["step_clamped"] or out["step_clamped"]
            if out["converged"]:
                if level == 2:
                    flags["converged"] = True
                break
    return {"params": params, "counts": counts, "flags": flags,
            "nmasked_full": nmasked_full, "log": log}


def result_words(record):
    flags = record["flags"]
    bits = ((1 if record["first"] else 0) | (2 if flags["singular"] else 0)
            | (4 if flags["converged"] else 0) | (8 if flags["clamped"] else 0))
    params = record["params"]
    counts = record["counts"]
    pose = record["pose"]
    words = [
        (0x5E << 24) | (bits << 16) | (record["number"] & 0xFFFF),
        (params["tx"] & 0xFFFF) | ((params["ty"] & 0xFFFF) << 16),
        (params["th"] & 0xFFFF) | (counts[0] << 16) | (counts[1] << 20) | (counts[2] << 24),
        (pose["c"] & 0xFFFF) | ((pose["s"] & 0xFFFF) << 16),
        pose["ox"] & 0xFFFFFFFF,
        pose["oy"] & 0xFFFFFFFF,
        record["nmasked_full"] & 0x3FFF,
        record["dropped"] & 0xFFFF,
    ]

    # The engine measures the two figures itself; they are compared only where the
    # frame's iteration counts fix them at zero.
    masks = [0xFFFFFFFF] * 8
    if sum(counts) >= 2:
        masks[6] = 0x00FFFFFF
    if counts[2] > 0:
        masks[7] = 0x0000FFFF
    return words, masks


# FRAME STREAM, CAPTURE AND SET MANAGEMENT

class FrameEngine:
    """Core-side behaviour from the frame stream up to the result packets.

    The bench orders its streams by wait lines, and the model takes its timing from
    them: a registration is still running from its capture until the frame stream
    waits for its result packet, and a capture that would need the reference set in
    that time is dropped.
    """

    def __init__(self):
        self.cfg = dict(CFG_RESET)
        self.sets = [None, None]
        self.newest = None
        self.number = 0
        self.dropped = 0
        self.records = []
        self.results = []
        self.pending = None
        self.discard = True
        self.packet = None
        self.frame = None
        self.captures = []
        self.position = 0
        self.last_completion = None

    # configuration packets
    def open_packet(self, data, last):
        if last:
            self.discard = True
        else:
            self.packet = data

    def close_packet(self, data, last):
        beat0 = self.packet
        self.packet = None
        self.discard = True
        if last:
            self.cfg = parse_config(beat0, data)

    # captures
    def fail_capture(self, reason):
        capture = self.frame["capture"]
        self.frame["capture"] = None
        self.drop(reason, capture["set"])

    def drop(self, reason, target):
        self.dropped = min(self.dropped + 1, 0xFFFF)
        self.captures.append({"outcome": reason, "set": target, "at": self.position,
                              "pending": self.pending, "after": self.last_completion})

    def end_frame(self):
        if self.frame is not None and self.frame["capture"] is not None:
            self.fail_capture("truncated")
        self.frame = None

    def start_frame(self):
        target = 0 if self.newest is None else 1 - self.newest
        self.frame = {"line": 0, "word": 0, "capture": None}
        if self.pending is not None:
            self.drop("busy", target)
            return
        self.sets[target] = None
        cfg = dict(self.cfg)
        self.frame["capture"] = {"set": target, "cfg": cfg,
                                 "rows": [[0] * WINDOW_WIDTH for _ in range(WINDOW_HEIGHT)]}

    def frame_data(self, data, last):
        frame = self.frame
        capture = frame["capture"]
        line = frame["line"]
        word = frame["word"]
        if capture is not None:
            cfg = capture["cfg"]
            row = line - cfg["crop_y"]
            column = word - cfg["crop_x"]
            if 0 <= row < WINDOW_HEIGHT:
                if 0 <= column < WINDOW_WIDTH // 8:
                    capture["rows"][row][8 * column:8 * column + 8] = unpack_pixels(data)
                    if row == WINDOW_HEIGHT - 1 and column == WINDOW_WIDTH // 8 - 1:
                        self.complete_capture()
                if frame["capture"] is not None and last and column < WINDOW_WIDTH // 8 - 1:
                    self.fail_capture("short line")
        if last:
            frame["line"] = line + 1
            frame["word"] = 0
        else:
            frame["word"] = word + 1

    def complete_capture(self):
        capture = self.frame["capture"]
        self.frame["capture"] = None
        target = capture["set"]
        self.number = (self.number + 1) & 0xFFFF
        full, half, quarter = build_pyramid(capture["rows"])
        record = {"number": self.number, "set": target, "cfg": capture["cfg"],
                  "levels": (quarter, half, full), "window": full}
        reference_set = 1 - target
        reference = self.sets[reference_set]
        self.sets[target] = record
        self.newest = target
        record["completed_at"] = self.position
        self.last_completion = record
        self.captures.append({"outcome": "complete", "set": target, "number": self.number})
        if reference is None:
            record.update({"first": True, "pose": dict(POSE_FIRST),
                           "params": {"tx": 0, "ty": 0, "th": 0}, "counts": [0, 0, 0],
                           "flags": {"singular": False, "converged": False, "clamped": False,
                                     "step_clamped": False},
                           "nmasked_full": 0, "log": [], "reference": None})
            self.records.append(record)
            self.assemble(record)
        else:
            outcome = register_frame(reference["levels"], record["levels"], record["cfg"])
            record.update(outcome)
            record["first"] = False
            record["reference"] = reference["number"]
            params = outcome["params"]
            record["pose"] = compose_pose(reference["pose"], params["tx"], params["ty"], params["th"])
            self.records.append(record)
            self.pending = record

    def assemble(self, record):
        record["dropped"] = self.dropped
        record["words"], record["masks"] = result_words(record)
        self.results.append(record)

    # stream entry points
    def beat(self, user, last, data):
        self.position += 1
        if user & 1:
            if self.packet is not None:
                self.packet = None
            self.end_frame()
            self.discard = False
            if user & 2:
                self.open_packet(data, last)
            else:
                self.start_frame()
                self.frame_data(data, last)
            return
        if self.discard:
            return
        if user & 2:
            if self.packet is not None:
                self.close_packet(data, last)
            elif self.frame is not None:
                raise ModelError("configuration beat inside a frame is not modelled")
            else:
                self.discard = True
            return
        if self.packet is not None:
            self.packet = None
            self.discard = True
            return
        if self.frame is not None:
            self.frame_data(data, last)

    def wait(self, results):
        if self.pending is not None and results > len(self.results):
            self.assemble(self.pending)
            self.pending = None
        if results > len(self.results):
            raise ModelError("wait for %d results, only %d can come" % (results, len(self.results)))

    def pix_reset(self):
        self.packet = None
        if self.frame is not None and self.frame["capture"] is not None:
            self.fail_capture("pixel reset")
        self.frame = None
        self.discard = True

    def finish(self):
        if self.pending is not None:
            self.assemble(self.pending)
            self.pending = None

    def run(self, events):
        for event in events:
            if event[0] == "wait":
                self.wait(event[1])
            elif event[0] == "pix_reset":
                self.pix_reset()
            else:
                self.beat(event[1], event[2], event[3])
        self.finish()
        return self.results


# TILE STREAM AND BLENDING

HEADER_END = 1 << 48
HEADER_ABORT = 1 << 49


def tile_header(tile_x, tile_y, number, end=False):
    return ((tile_x & 0xFFFF) | ((tile_y & 0xFFFF) << 16) | ((number & 0xFFFF) << 32)
            | (HEADER_END if end else 0))


def parse_header(data):
    tile_x = wrap(data & 0xFFFF, 16)
    tile_y = wrap((data >> 16) & 0xFFFF, 16)
    return tile_x, tile_y, (data >> 32) & 0xFFFF, bool(data & HEADER_END)


def tile_to_beats(pixels):
    beats = []
    for row in pixels:
        for word in range(TILE_SIZE // 8):
            beats.append(pack_pixels(row[8 * word:8 * word + 8]))
    return beats


def beats_to_tile(beats):
    pixels = []
    for j in range(TILE_SIZE):
        row = []
        for word in range(TILE_SIZE // 8):
            row.extend(unpack_pixels(beats[j * 8 + word]))
        pixels.append(row)
    return pixels


class TileEngine:
    """Tile blender as the fabric sees it, for the frames that FrameEngine accepted."""

    def __init__(self, results):
        self.results = results
        self.received = 0
        self.blending = None
        self.ended = set()
        self.packet = None
        self.discard = True
        self.outputs = []
        self.tiles = []

    def wait(self, results):
        if results > len(self.results):
            raise ModelError("tile stream waits for result %d that never comes" % results)
        for index in range(self.received, results):
            if index > 0 and self.results[index - 1]["number"] not in self.ended:
                raise ModelError("result %d waits for the end packet of frame %d"
                                 % (index + 1, self.results[index - 1]["number"]))
        self.received = max(self.received, results)
        if self.received:
            latest = self.results[self.received - 1]
            if latest["number"] not in self.ended:
                self.blending = latest

    def beat(self, user, last, data):
        if self.blending is None:
            raise ModelError("tile beat while no frame is being blended never leaves the fabric")
        if user:
            if self.packet is not None:
                raise ModelError("header inside a tile packet is not modelled")
            self.discard = False
            tile_x, tile_y, number, end = parse_header(data)
            if data & HEADER_ABORT or data >> 50:
                raise ModelError("tile header with abort or reserved bits set")
            if end:
                if not last or number != self.blending["number"]:
                    raise ModelError("end packet without tlast or for another frame")
                self.outputs.append((1, 1, data))
                self.ended.add(number)
                self.blending = None
                return
            if last:
                raise ModelError("tile header with tlast is not modelled")
            self.packet = {"header": data, "beats": []}
            return
        if self.discard or self.packet is None:
            self.discard = True
            return
        beats = self.packet["beats"]
        beats.append(data)
        if len(beats) < 512 and not last:
            return
        packet = self.packet
        self.packet = None
        if len(beats) < 512 or not last:
            self.discard = True
            self.tiles.append({"outcome": "malformed", "header": packet["header"]})
            return
        self.finish_tile(packet)

    def finish_tile(self, packet):
        tile_x, tile_y, number, _ = parse_header(packet["header"])
        old = beats_to_tile(packet["beats"])
        frame = self.blending
        if number != frame["number"]:
            outcome = "other frame"
            new = old
        elif tile_is_far(frame["pose"], tile_x, tile_y):
            outcome = "far"
            new = old
        else:
            outcome = "blended"
            new = blend_tile(frame["window"], frame["pose"], frame["cfg"]["feather_log2"],
                             tile_x, tile_y, old)
        self.tiles.append({"outcome": outcome, "header": packet["header"],
                           "tile_x": tile_x, "tile_y": tile_y, "pixels": new})
        self.outputs.append((1, 0, packet["header"] & ~HEADER_ABORT))
        out_beats = tile_to_beats(new)
        for index, word in enumerate(out_beats):
            self.outputs.append((0, 1 if index == 511 else 0, word))

    def run(self, events):
        for event in events:
            if event[0] == "wait":
                self.wait(event[1])
            else:
                self.beat(event[1], event[2], event[3])
        if self.packet is not None:
            raise ModelError("tile stream ends inside a packet")
        return self.outputs


# SELF-TEST

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def test_cos_sin():
    worst_cos = 0.0
    worst_sin = 0.0
    for th in range(-TH_LIMIT, TH_LIMIT + 1):
        cosv, sinv = cos_sin(th)
        angle = th / 65536.0
        worst_cos = max(worst_cos, abs(cosv - 16384 * math.cos(angle)))
        worst_sin = max(worst_sin, abs(sinv - 16384 * math.sin(angle)))
        check(fits(cosv, 16) and fits(sinv, 16), "cos/sin width at th=%d" % th)
    check(worst_cos <= 1.5 and worst_sin <= 1.5,
          "cos/sin error %.2f %.2f LSB" % (worst_cos, worst_sin))
    return "cos/sin within %.2f and %.2f LSB of Q2.14 over the angle range" % (worst_cos, worst_sin)


def test_stepping(rng):
    for _ in range(2000):
        level = rng.randrange(3)
        width, height = LEVEL_SIZES[level]
        cosv, sinv = cos_sin(rng.randint(-TH_LIMIT, TH_LIMIT))
        tx = rng.randint(-TX_LIMIT, TX_LIMIT)
        ty = rng.randint(-TY_LIMIT, TY_LIMIT)
        y = rng.randrange(height)
        x = rng.randrange(width - 1)
        qx0, qy0 = warp_point(level, x, y, cosv, sinv, tx, ty)
        qx1, qy1 = warp_point(level, x + 1, y, cosv, sinv, tx, ty)
        check(qx1 - qx0 == cosv and qy1 - qy0 == sinv, "warp step at level %d" % level)
        check(fits(qx0, 32) and fits(qy0, 32), "warp coordinate width")
    for _ in range(2000):
        angle = rng.uniform(-math.pi, math.pi)
        pose = {"c": int(round(16384 * math.cos(angle))), "s": int(round(16384 * math.sin(angle))),
                "ox": rng.randint(-1 << 24, 1 << 24), "oy": rng.randint(-1 << 24, 1 << 24)}
        mx = (pose["ox"] >> 8) + rng.randint(-TILE_REACH - 64, TILE_REACH + 64)
        my = (pose["oy"] >> 8) + rng.randint(-TILE_REACH - 64, TILE_REACH + 64)
        qx0, qy0 = blend_point(pose, mx, my)
        qx1, qy1 = blend_point(pose, mx + 1, my)
        check(qx1 - qx0 == pose["c"] and qy1 - qy0 == -pose["s"], "blend step")
        check(fits(qx0, 32) and fits(qy0, 32), "blend coordinate width")
    return "warp and blend coordinates step by exactly (cos, sin) and stay in 32 bits"


def extreme_images(level):
    width, height = LEVEL_SIZES[level]
    patterns = []
    for phase in range(4):
        T = [[255 * (((x + phase) // 2 + (y // 2)) % 2) for x in range(width)] for y in range(height)]
        patterns.append(T)
    patterns.append([[255 * (((x + 1) // 2) % 2) for x in range(width)] for y in range(height)])
    patterns.append([[255 * (((y + 1) // 2) % 2) for x in range(width)] for y in range(height)])
    return patterns


def test_widths():
    width, height = LEVEL_SIZES[2]
    max_j3 = 255 * (width - 1) + 255 * (height - 1)
    max_e = 255 * 16
    bound = {"a11": 255 * 255, "a12": 255 * 255, "a13": 255 * max_j3, "a22": 255 * 255,
             "a23": 255 * max_j3, "a33": max_j3 * max_j3, "b1": 255 * max_e,
             "b2": 255 * max_e, "b3": max_j3 * max_e}
    for key, value in bound.items():
        check(fits(value, PRODUCT_BITS[key]) and fits(-value, PRODUCT_BITS[key]), "product width " + key)
        check(fits(value * width * height, ACC_BITS), "accumulator bound " + key)

    worst = 0
    for level in range(3):
        for T in extreme_images(level):
            for I in (T, [[255 - p for p in row] for row in T],
                      [[255] * len(T[0]) for _ in T], [[0] * len(T[0]) for _ in T]):
                acc = accumulate(T, I, level, 16384, 0, 0, 0)
                for key in SYSTEM_KEYS:
                    check(fits(acc[key], ACC_BITS), "accumulator %s overflows" % key)
                    worst = max(worst, blen(acc[key]))
                check(acc["nvalid"] + acc["nmasked"] == LEVEL_SIZES[level][0] * LEVEL_SIZES[level][1],
                      "sample count")
    return "products fit their widths and the extreme images use %d of 48 accumulator bits" % (worst + 1)


def test_pose(rng):
    pose = dict(POSE_FIRST)
    worst = 0.0
    for _ in range(10000):
        th = rng.randint(-TH_LIMIT, TH_LIMIT)
        tx = rng.randint(-TX_LIMIT, TX_LIMIT)
        ty = rng.randint(-TY_LIMIT, TY_LIMIT)
        pose = compose_pose(pose, tx, ty, th)
        length = math.hypot(pose["c"], pose["s"])
        worst = max(worst, abs(length - 16384))
    check(worst <= 4, "pose length drifts by %.2f" % worst)
    return "pose stays within %.2f LSB of unit length over 10,000 compositions" % worst


def solve_real(acc):
    h = [[acc["h11"], acc["h12"], acc["h13"]],
         [acc["h12"], acc["h22"], acc["h23"]],
         [acc["h13"], acc["h23"], acc["h33"]]]
    b = [acc["b1"], acc["b2"], acc["b3"]]

    def det3(m):
        return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
                - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
                + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))
    total = det3(h)
    solution = []
    for column in range(3):
        m = [row[:] for row in h]
        for row in range(3):
            m[row][column] = b[row]
        solution.append(det3(m) / total)
    return solution


def prescaled(acc, level):
    k = LEVEL_SHIFTS[level]
    return dict(acc, h13=acc["h13"] >> k, h23=acc["h23"] >> k, h33=acc["h33"] >> (2 * k),
                b3=acc["b3"] >> k)


def test_solver(rng):
    worst = 0.0
    for _ in range(3000):
        level = rng.randrange(3)
        k = LEVEL_SHIFTS[level]
        scale_t = 1 << rng.randint(8, 30)
        diag = [rng.uniform(0.5, 2.0) * scale_t, rng.uniform(0.5, 2.0) * scale_t,
                rng.uniform(0.5, 2.0) * scale_t * (1 << (2 * k))]
        rho = [rng.uniform(-0.5, 0.5) for _ in range(3)]
        h11 = int(diag[0])
        h22 = int(diag[1])
        h33 = int(diag[2])
        h12 = int(rho[0] * math.sqrt(diag[0] * diag[1]))
        h13 = int(rho[1] * math.sqrt(diag[0] * diag[2]))
        h23 = int(rho[2] * math.sqrt(diag[1] * diag[2]))
        shift = [rng.uniform(-2.0, 2.0) for _ in range(3)]
        acc = {"h11": h11, "h12": h12, "h13": h13, "h22": h22, "h23": h23, "h33": h33,
               "b1": int(-(h11 * shift[0] + h12 * shift[1] + h13 * shift[2])),
               "b2": int(-(h12 * shift[0] + h22 * shift[1] + h23 * shift[2])),
               "b3": int(-(h13 * shift[0] + h23 * shift[1] + h33 * shift[2])),
               "nvalid": 4096, "nmasked": 0}
        if not all(fits(acc[key], ACC_BITS) for key in SYSTEM_KEYS):
            continue
        out = solve_iteration(acc, level, 12, 8, 8, {"tx": 0, "ty": 0, "th": 0})
        check(not out["singular"], "well-conditioned system taken as singular")
        solution = solve_real(prescaled(acc, level))
        expect = (-32 * solution[0], -32 * solution[1], -solution[2] * (1 << (14 - k)))
        got = (out["dx_raw"], out["dy_raw"], out["dth_raw"])
        for index in range(3):
            error = abs(got[index] - expect[index])
            worst = max(worst, error)
            check(error <= 1.5 + 0.002 * abs(expect[index]),
                  "solver step %d: %d against %.1f" % (index, got[index], expect[index]))

    flat = {"h11": 0, "h12": 0, "h13": 0, "h22": 1 << 20, "h23": 1 << 18, "h33": 1 << 30,
            "b1": 0, "b2": 1000, "b3": 1000, "nvalid": 2048, "nmasked": 0}
    check(solve_iteration(flat, 2, 12, 8, 8, {"tx": 0, "ty": 0, "th": 0})["singular"],
          "rank-deficient system not singular")
    few = dict(flat, h11=1 << 20, nvalid=15)
    check(solve_iteration(few, 2, 12, 8, 8, {"tx": 0, "ty": 0, "th": 0})["singular"],
          "system of 15 samples not singular")
    return "solver steps match the exact solution of 3,000 random systems to within %.2f LSB" % worst


def smooth_scene(rng):
    waves = [(rng.uniform(0.02, 0.09), rng.uniform(0.02, 0.09), rng.uniform(0, 6.3),
              rng.uniform(18, 30)) for _ in range(6)]

    def value(x, y):
        total = 128.0
        for wx, wy, phase, amplitude in waves:
            total += amplitude * math.sin(wx * x + wy * y + phase) * math.cos(wy * x - wx * y)
        return total
    return value


def test_registration(rng):
    value = smooth_scene(rng)
    true_tx = 1.37
    true_ty = -0.61
    reference = [[int(round(value(x, y))) for x in range(128)] for y in range(64)]
    current = [[int(round(value(x - true_tx, y - true_ty))) for x in range(128)] for y in range(64)]
    T = build_pyramid(reference)[::-1]
    I = build_pyramid(current)[::-1]
    params = {"tx": 0, "ty": 0, "th": 0}
    gains = []
    for level in range(3):
        for _ in range(6):
            cosv, sinv = cos_sin(params["th"])
            acc = accumulate(T[level], I[level], level, cosv, sinv, params["tx"], params["ty"])
            before = params["tx"]
            out = solve_iteration(acc, level, 12, 0, 0, params)
            if not gains:
                gains.append((out["tx"] - before) / (true_tx * 256 - before))
            params = {"tx": out["tx"], "ty": out["ty"], "th": out["th"]}
    error = math.hypot(params["tx"] / 256 - true_tx, params["ty"] / 256 - true_ty)
    check(error < 0.05 and abs(params["th"]) < 200, "registration ends %.3f px off" % error)
    return ("registration of a known shift ends %.3f px off, and a step closes %.2f of the "
            "remaining error" % (error, gains[0]))


def test_pyramid(rng):
    window = [[rng.randrange(256) for _ in range(WINDOW_WIDTH)] for _ in range(WINDOW_HEIGHT)]
    full, half, quarter = build_pyramid(window)
    check(len(half) == 32 and len(half[0]) == 64 and len(quarter) == 16 and len(quarter[0]) == 32,
          "pyramid sizes")
    check(half[5][7] == (window[10][14] + window[10][15] + window[11][14] + window[11][15] + 2) >> 2,
          "half-level average")
    check(quarter[3][9] == (half[6][18] + half[6][19] + half[7][18] + half[7][19] + 2) >> 2,
          "quarter-level average")
    return "pyramid levels average 2x2 with rounding"


def test_blend(rng):
    window = [[rng.randrange(256) for _ in range(WINDOW_WIDTH)] for _ in range(WINDOW_HEIGHT)]
    pose = dict(POSE_FIRST)
    tile = blend_tile(window, pose, 3, 0, 0, [[0] * 64 for _ in range(64)])
    check(all(tile[j][i] == max(1, window[j][i]) for j in range(63) for i in range(64)),
          "identity pose copies the window into an empty tile")
    check(tile[63] == [0] * 64, "row outside the window stays unwritten")
    old = [[200] * 64 for _ in range(64)]
    edge = blend_tile(window, pose, 3, 0, 0, old)
    check(edge[0][5] == 200 and edge[30][0] == 200, "zero weight on the window edge")
    check(edge[30][30] == max(1, window[30][30]), "full weight inside the feather")
    far = blend_tile(window, pose, 3, 100, 0, old)
    check(far == old, "far tile unchanged")
    return "tile blend keeps edges, writes empty pixels and leaves far tiles alone"


def frame_stream(window, crop_x, crop_y, width, lines, short_line=None):
    events = []
    for line in range(lines):
        words = width if line != short_line else crop_x + 4
        for word in range(words):
            row = line - crop_y
            pixels = [(line * 7 + word * 3 + k) & 0xFF for k in range(8)]
            if 0 <= row < WINDOW_HEIGHT and 0 <= word - crop_x < 16:
                pixels = window[row][8 * (word - crop_x):8 * (word - crop_x) + 8]
            events.append(("beat", 1 if line == 0 and word == 0 else 0,
                           1 if word == words - 1 else 0, pack_pixels(pixels)))
    return events


def test_streams(rng):
    cfg = dict(CFG_RESET, iter_quarter=1, iter_half=0, iter_full=0, feather_log2=6,
               crop_x=3, crop_y=5, conv_t=200, singular_log2=31)
    beat0, beat1 = config_words(cfg)
    check(parse_config(beat0, beat1) == cfg, "configuration fields round trip")
    bad0, bad1 = config_words(dict(cfg, iter_quarter=9, crop_x=0))
    window = [[rng.randrange(256) for _ in range(WINDOW_WIDTH)] for _ in range(WINDOW_HEIGHT)]
    events = [("beat", 3, 0, beat0), ("beat", 2, 1, beat1), ("beat", 3, 1, bad0),
              ("beat", 3, 0, bad0), ("beat", 2, 0, bad1), ("beat", 2, 1, bad1)]
    events += frame_stream(window, 3, 5, 20, 70)
    events += frame_stream(window, 3, 5, 20, 60)
    events += frame_stream(window, 3, 5, 20, 70, short_line=40)
    events += frame_stream(window, 3, 5, 20, 70)
    events += [("wait", 2)] + frame_stream(window, 3, 5, 20, 70)
    engine = FrameEngine()
    results = engine.run(events)
    outcomes = [capture["outcome"] for capture in engine.captures]
    check(outcomes == ["complete", "truncated", "short line", "complete", "complete"],
          "capture outcomes %s" % outcomes)
    check(results[0]["window"] == window and results[0]["cfg"] == cfg, "window taken at the crop")
    check([record["dropped"] for record in results] == [0, 2, 2], "dropped counts")
    check(results[1]["counts"] == [1, 0, 0] and results[2]["reference"] == 2, "references")
    check(feather_shift(results[0]["cfg"]["feather_log2"]) == 4, "feather 6 reads as 4")
    check(full_address(13, 9) == (1, 65, 5) and quarter_address(31, 15) == (1, 159, 7),
          "bank maps")
    return "frame stream parsing, configuration packets, capture outcomes and drops"


def self_test():
    rng = random.Random(20240611)
    tests = (test_cos_sin, lambda: test_stepping(rng), test_widths, lambda: test_pose(rng),
             lambda: test_solver(rng), lambda: test_registration(rng),
             lambda: test_pyramid(rng), lambda: test_blend(rng), lambda: test_streams(rng))
    failed = 0
    for test in tests:
        try:
            print("PASS " + test())
        except AssertionError as error:
            print("FAIL %s" % error)
            failed += 1
    print("SELF-TEST %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Bit-accurate model of the mosaicking engine.")
    parser.add_argument("--self-test", action="store_true", help="check the model's invariants")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
