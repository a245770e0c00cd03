#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import efov_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

PIXEL_NS = 12.5
FABRIC_NS = 10.0
CORE_NS = 8.695


# SCENES

def box_blur(image, radius):
    height = len(image)
    width = len(image[0])
    rows = []
    for row in image:
        prefix = [0]
        for value in row:
            prefix.append(prefix[-1] + value)
        rows.append([(prefix[min(width, x + radius + 1)] - prefix[max(0, x - radius)])
                     // (min(width, x + radius + 1) - max(0, x - radius)) for x in range(width)])
    out = [[0] * width for _ in range(height)]
    for x in range(width):
        prefix = [0]
        for y in range(height):
            prefix.append(prefix[-1] + rows[y][x])
        for y in range(height):
            low = max(0, y - radius)
            high = min(height, y + radius + 1)
            out[y][x] = (prefix[high] - prefix[low]) // (high - low)
    return out


def sine_table():
    return [int(round(1024 * math.sin(2 * math.pi * index / 1024))) for index in range(1024)]


SINE = sine_table()


def speckle_world(seed, width, height, cysts=3, reflectors=4, layers=True):
    """B-mode-like scene: blurred complex noise, envelope, tissue map, log-like compression."""
    rng = random.Random(seed)
    real = [[rng.randrange(-512, 513) for _ in range(width)] for _ in range(height)]
    imag = [[rng.randrange(-512, 513) for _ in range(width)] for _ in range(height)]
    real = box_blur(box_blur(real, 1), 1)
    imag = box_blur(box_blur(imag, 1), 1)

    shapes = []
    for _ in range(cysts):
        shapes.append((rng.randrange(width), rng.randrange(height), rng.randrange(10, 24), 40))
    for _ in range(reflectors):
        shapes.append((rng.randrange(width), rng.randrange(height), rng.randrange(3, 7), 700))
    edge_slope = rng.randrange(-40, 41)
    edge_row = height // 2 + rng.randrange(-height // 6, height // 6 + 1)

    world = []
    for y in range(height):
        row = []
        for x in range(width):
            gain = 256
            if layers:
                phase = (y * 1024 // 47 + (SINE[(x * 1024 // 173) % 1024] >> 2)) % 1024
                gain = 256 + (SINE[phase] * 96 >> 10)
            if y * 64 > edge_row * 64 + edge_slope * (x - width // 2):
                gain = gain * 3 // 2
            for cx, cy, radius, factor in shapes:
                distance2 = (x - cx) * (x - cx) + (y - cy) * (y - cy)
                if distance2 < radius * radius:
                    gain = gain * factor // 256
                elif distance2 < (radius + 3) * (radius + 3):
                    gain = gain * (factor + 256) // 512
            envelope = math.isqrt(real[y][x] * real[y][x] + imag[y][x] * imag[y][x]) * gain >> 8
            row.append(math.isqrt(envelope * 64))
        world.append(row)
    world = box_blur(world, 1)
    values = sorted(value for row in world for value in row)
    low = values[len(values) // 100]
    high = values[len(values) * 99 // 100]
    span = max(1, high - low)
    return [[min(250, max(5, 5 + (value - low) * 245 // span)) for value in row] for row in world]


def stripe_world(seed, width, height):
    """Layers that vary along y only, so that no sample has a gradient in x."""
    rng = random.Random(seed)
    column = [rng.randrange(256) for _ in range(height)]
    column = [row[0] for row in box_blur([[value] for value in column], 2)]
    return [[column[y]] * width for y in range(height)]


def smooth_world(seed, width, height):
    """Large soft blobs with little fine detail, for searches over a long distance."""
    rng = random.Random(seed)
    blobs = [(rng.randrange(width), rng.randrange(height), rng.randrange(20, 45),
              rng.randrange(-90, 91)) for _ in range(14)]
    world = []
    for y in range(height):
        row = []
        for x in range(width):
            value = 128
            for cx, cy, radius, height_value in blobs:
                distance2 = (x - cx) * (x - cx) + (y - cy) * (y - cy)
                value += height_value * (radius * radius) // (radius * radius + distance2)
            row.append(min(250, max(5, value)))
        world.append(row)
    return world


def slanted_world(seed, width, height, noise_percent):
    """Layers at 45 degrees over faint speckle, so that gx and gy are strongly correlated."""
    speckle = speckle_world(seed, width, height, layers=False)
    return [[min(250, max(5, 128 + (SINE[((x + y) * 1024 * 21 // 628) % 1024] * 90 >> 10)
                          + (speckle[y][x] - 128) * noise_percent // 100))
             for x in range(width)] for y in range(height)]


def edge_layers_world(width, height):
    """Sharp horizontal layers with a faint vertical edge over 16 rows, so that the x-gradient
    sum is a few bits long while the largest sum fills 30 bits."""
    world = []
    for y in range(height):
        level = 48 if (y // 3) % 2 else 208
        world.append([level + (2 if 92 <= y < 108 and x >= 150 else 0) for x in range(width)])
    return world


class Probe:
    """Probe position over a scene: window centre (x, y) in scene pixels and angle phi."""

    def __init__(self, x, y, phi):
        self.x = x
        self.y = y
        self.phi = phi

    def moved(self, dx, dy, dphi):
        return Probe(self.x + dx, self.y + dy, self.phi + dphi)


def sample_frame(world, probe, crop_x, crop_y, width_words, lines):
    """Frame pixels of a probe position, with the window at the crop."""
    height = len(world)
    width = len(world[0])
    cosq = int(round(65536 * math.cos(probe.phi)))
    sinq = int(round(65536 * math.sin(probe.phi)))
    origin_x = int(round(65536 * probe.x))
    origin_y = int(round(65536 * probe.y))
    frame = []
    for line in range(lines):
        v2 = 2 * (line - crop_y) - 63
        row = []
        for pixel in range(8 * width_words):
            u2 = 2 * (pixel - 8 * crop_x) - 127
            wx = origin_x + ((cosq * u2 - sinq * v2) >> 1)
            wy = origin_y + ((sinq * u2 + cosq * v2) >> 1)
            ix = min(max(wx >> 16, 0), width - 2)
            iy = min(max(wy >> 16, 0), height - 2)
            fx = min(max((wx - (ix << 16)) >> 8, 0), 256)
            fy = min(max((wy - (iy << 16)) >> 8, 0), 256)
            top = world[iy][ix] * (256 - fx) + world[iy][ix + 1] * fx
            bottom = world[iy + 1][ix] * (256 - fx) + world[iy + 1][ix + 1] * fx
            row.append((top * (256 - fy) + bottom * fy + (1 << 15)) >> 16)
        frame.append(row)
    return frame


def true_motion(reference, current):
    """Transform that the registration of current against reference should find."""
    dphi = reference.phi - current.phi
    dx = reference.x - current.x
    dy = reference.y - current.y
    c = math.cos(-current.phi)
    s = math.sin(-current.phi)
    return (c * dx - s * dy) * 256, (s * dx + c * dy) * 256, dphi * 65536


# CASE BUILDER

class Case:
    def __init__(self, name, world, summary):
        self.name = name
        self.world = world
        self.summary = summary
        self.cfg = dict(model.CFG_RESET)
        self.frame_events = []
        self.tile_plan = {}
        self.mosaic = {}
        self.prefix = []
        self.result_offset = 0
        self.history = None
        self.idle_ns = 0

    # frame stream
    def config(self, **changes):
        self.cfg.update(changes)
        beat0, beat1 = model.config_words(self.cfg)
        self.beat(3, 0, beat0)
        self.beat(2, 1, beat1)

    def beat(self, user, last, data):
        self.frame_events.append(("beat", user, last, data))

    def wait(self, results):
        self.frame_events.append(("wait", results))

    def frame_beats(self, probe, lines=None, short_line=None):
        crop_x = self.cfg["crop_x"]
        crop_y = self.cfg["crop_y"]
        width = crop_x + 17
        lines = crop_y + 65 if lines is None else lines
        pixels = sample_frame(self.world, probe, crop_x, crop_y, width, lines)
        beats = []
        for line in range(lines):
            words = width if line != short_line else crop_x + 9
            for word in range(words):
                user = 1 if line == 0 and word == 0 else 0
                last = 1 if word == words - 1 else 0
                beats.append(("beat", user, last, model.pack_pixels(pixels[line][8 * word:8 * word + 8])))
        return beats

    def frame(self, probe, lines=None, short_line=None):
        self.frame_events.extend(self.frame_beats(probe, lines, short_line))

    # tile stream
    def tiles(self, number, *actions):
        self.tile_plan.setdefault(number, []).extend(actions)

    def send(self, event):
        self.tile_events.append(event)
        if event[0] == "wait":
            self.tile_engine.wait(event[1])
            return
        count = len(self.tile_engine.tiles)
        self.tile_engine.beat(event[1], event[2], event[3])
        if len(self.tile_engine.tiles) > count:
            tile = self.tile_engine.tiles[-1]
            if "pixels" in tile:
                self.mosaic[(tile["tile_x"], tile["tile_y"])] = tile["pixels"]

    def send_tile(self, tile_x, tile_y, number, length=512, last_at=512, extra=0):
        pixels = self.mosaic.get((tile_x, tile_y), [[0] * model.TILE_SIZE for _ in range(model.TILE_SIZE)])
        beats = model.tile_to_beats(pixels)
        self.send(("beat", 1, 0, model.tile_header(tile_x, tile_y, number)))
        for index in range(length):
            self.send(("beat", 0, 1 if index + 1 == last_at else 0, beats[index]))
        for index in range(extra):
            self.send(("beat", 0, 1 if index + 1 == extra else 0, beats[index]))

    def run_frames(self, events):
        engine = model.FrameEngine()
        shifted = [("wait", event[1] + self.result_offset) if event[0] == "wait" else event
                   for event in events]
        results = engine.run(self.prefix + shifted)
        return engine, results[self.result_offset:]

    def build(self):
        self.frame_engine, self.results = self.run_frames(self.frame_events)
        self.tile_engine = model.TileEngine(self.results)
        self.tile_events = []
        for index, record in enumerate(self.results):
            number = record["number"]
            self.send(("wait", index + 1))
            for action in self.tile_plan.get(number, []):
                kind = action[0]
                if kind == "footprint":
                    for tile_x, tile_y in footprint_tiles(record["pose"], action[1]):
                        self.send_tile(tile_x, tile_y, number)
                elif kind == "tile":
                    self.send_tile(action[1], action[2], action[3] if len(action) > 3 else number)
                elif kind == "far":
                    tile_x = (record["pose"]["ox"] >> 14) + 70
                    self.send_tile(tile_x, record["pose"]["oy"] >> 14, number)
                elif kind == "early_tlast":
                    self.send_tile(action[1], action[2], number, length=action[3], last_at=action[3])
                elif kind == "missing_tlast":
                    self.send_tile(action[1], action[2], number, last_at=0, extra=action[3])
                elif kind == "stray":
                    for index_beat in range(action[1]):
                        self.send(("beat", 0, 1 if index_beat + 1 == action[1] else 0, 0x0101010101010101))
                else:
                    raise ValueError(kind)
            self.send(("beat", 1, 1, model.tile_header(0, 0, number, end=True)))
        self.tile_outputs = list(self.tile_engine.outputs)

    # files
    def files(self):
        frame = ["%017x" % model.encode_frame_event(event) for event in self.frame_events]
        tile = ["%017x" % model.encode_tile_event(event) for event in self.tile_events]
        result = []
        mask = []
        for record in self.results:
            result.extend("%08x" % word for word in record["words"])
            mask.extend("%08x" % word for word in record["masks"])
        tile_out = ["%017x" % model.encode_tile_event(("beat", user, last, data))
                    for user, last, data in self.tile_outputs]
        counts = ["%08x" % len(lines) for lines in (frame, tile, result, tile_out, mask)]
        return {"frame.hex": frame, "tile.hex": tile, "result.hex": result,
                "tile_out.hex": tile_out, "result_mask.hex": mask, "counts.hex": counts,
                "README.rst": readme(self)}


def footprint_tiles(pose, count):
    """Tiles that hold the most of the window, most first."""
    hits = {}
    for qy in range(2, model.WINDOW_HEIGHT, 4):
        for qx in range(2, model.WINDOW_WIDTH, 4):
            u = qx - 63.5
            v = qy - 31.5
            mx = pose["ox"] / 256 + (pose["c"] * u - pose["s"] * v) / 16384
            my = pose["oy"] / 256 + (pose["s"] * u + pose["c"] * v) / 16384
            key = (int(math.floor(mx / model.TILE_SIZE)), int(math.floor(my / model.TILE_SIZE)))
            hits[key] = hits.get(key, 0) + 1
    ranked = sorted(hits.items(), key=lambda item: (-item[1], item[0]))
    return [key for key, _ in ranked[:count]]


def readme(case):
    lines = [case.name, "=" * len(case.name), "",
             "Generated by ``%s``. Do not edit: change the generator and run it again." % COMMAND,
             "The file formats are described in ``tests/cases/README.rst``.", ""]
    lines.extend(case.summary.strip().splitlines())
    if case.history:
        lines.extend([""] + case.history.strip().splitlines())
    lines.extend(["", "Expected results", "----------------", "",
                  "=======  ======  =====  =======  =========  ========  =======",
                  "frame    ref     flags  iters    tx         ty        th",
                  "=======  ======  =====  =======  =========  ========  ======="])
    for record in case.results:
        flags = "".join(letter for letter, name in (("F", "first"), ("S", "singular"),
                                                    ("V", "converged"), ("C", "clamped"))
                        if (record["first"] if name == "first" else record["flags"][name]))
        params = record["params"]
        lines.append(("%-7d  %-6s  %-5s  %-7s  %-9d  %-8d  %-7d" % (
            record["number"], "-" if record["reference"] is None else str(record["reference"]),
            flags or "-", "/".join(str(count) for count in record["counts"]),
            params["tx"], params["ty"], params["th"])).rstrip())
    lines.append("=======  ======  =====  =======  =========  ========  =======")
    lines.extend(["", "Flags: F first, S singular, V converged, C clamped. Dropped windows in the "
                  "last result: %d. Tile packets out: %d." % (
                      case.results[-1]["dropped"] if case.results else 0,
                      sum(1 for user, last, data in case.tile_outputs if user and not data & model.HEADER_END))])
    return lines


# TIMING ASSUMPTIONS AND BENCH TIME

def pass_cycles(level, lanes):
    width, height = model.LEVEL_SIZES[level]
    return width * height // lanes


def check_timing(case):
    """The model orders events by the wait lines. Check that the stream gives the margin
    that this needs, with the fastest lane count."""
    problems = []
    for capture in case.frame_engine.captures:
        if capture["outcome"] == "complete":
            continue
        pending = capture["pending"]
        if pending is not None:
            beats = capture["at"] - pending["completed_at"]
            cycles = sum(count * pass_cycles(level, 3) for level, count in enumerate(pending["counts"]))
            if 2 * beats * PIXEL_NS >= cycles * CORE_NS:
                problems.append("drop %d beats after capture %d may come after its registration"
                                % (beats, pending["number"]))
        elif capture["after"] is not None and capture["after"]["first"]:
            beats = capture["at"] - capture["after"]["completed_at"]
            if beats < 64:
                problems.append("drop only %d beats after first frame %d" % (beats, capture["after"]["number"]))
    for record in case.results:
        params = record["params"]
        if not record["flags"]["clamped"] and (abs(params["tx"]) == model.TX_LIMIT
                                               or abs(params["ty"]) == model.TY_LIMIT
                                               or abs(params["th"]) == model.TH_LIMIT):
            problems.append("frame %d ends on a limit without clamping" % record["number"])
    return problems


def bench_time_us(case):
    beats = sum(1 for event in case.frame_events if event[0] == "beat")
    total = beats * PIXEL_NS
    for record in case.results:
        for level, count in enumerate(record["counts"]):
            total += count * (pass_cycles(level, 2) + 128) * CORE_NS
    tile_packets = sum(1 for user, last, data in case.tile_outputs if user and not data & model.HEADER_END)
    total += tile_packets * (513 * FABRIC_NS + 2048 * CORE_NS)
    total += sum(1 for event in case.tile_events if event[0] == "beat") * FABRIC_NS
    return total / 1000 + case.idle_ns / 1000


# RUNS

def case_workload():
    case = Case("workload", speckle_world(101, 360, 220), """
Sustained workload: one configuration packet (iterations 2/1/2, conv_t 16, conv_theta 32,
feather 3, crop 1, 1), then five frames, each sent once the previous result is back, of a
probe moving sideways with a slight turn. Frame 1 is blended into an empty mosaic over two
tiles, frame 3 over four, the others over one or two. The bench holds frame 6 back until
after its idle stretch, so frame 6 and its two tiles are the first traffic after a long idle.
""")
    case.config(iter_quarter=2, iter_half=1, iter_full=2, conv_t=16, conv_theta=32,
                feather_log2=3, crop_x=1, crop_y=1)
    probe = Probe(110, 105, 0.02)
    moves = ((0, 0, 0), (2.3, 0.6, 0.008), (1.7, -0.4, -0.012), (2.6, 0.3, 0.01), (1.2, 0.8, -0.006),
             (1.9, -0.5, 0.007))
    for index, move in enumerate(moves):
        probe = probe.moved(*move)
        if index:
            case.wait(index)
        case.frame(probe)
    for number, count in ((1, 2), (2, 1), (3, 4), (4, 1), (5, 2), (6, 2)):
        case.tiles(number, ("footprint", count))
    case.idle_ns = 20000
    return case


def case_backpressure():
    case = Case("backpressure", speckle_world(202, 320, 200), """
Back-pressure on the outputs: the bench drives m_tile_tready and m_result_tready and the
input valids at random. Configuration iterations 1/1/2, feather 2, crop 0, 2. Three frames,
two tiles each.
""")
    case.config(iter_quarter=1, iter_half=1, iter_full=2, conv_t=12, conv_theta=24,
                feather_log2=2, crop_x=0, crop_y=2)
    probe = Probe(140, 100, -0.05)
    for index, move in enumerate(((0, 0, 0), (-1.8, 0.5, 0.01), (-2.2, -0.3, 0.004))):
        probe = probe.moved(*move)
        if index:
            case.wait(index)
        case.frame(probe)
        case.tiles(index + 1, ("footprint", 2))
    return case


def case_drop():
    case = Case("drop", speckle_world(303, 320, 200), """
Set management. Stream frame 3 comes before the result of frame 2 and is dropped while
frame 2 still needs the other set (engine frame 2 registers against engine frame 1). Stream
frame 4 becomes engine frame 3 and must register against engine frame 2. Stream frame 5 has
fewer lines than its window needs and is dropped when stream frame 6 starts. Stream frame 7
has a window line that ends after 9 words and is dropped at that line. Iterations 1/1/1,
crop 2, 3. One tile for engine frame 3.
""")
    case.config(iter_quarter=1, iter_half=1, iter_full=1, conv_t=16, conv_theta=32,
                feather_log2=3, crop_x=2, crop_y=3)
    probe = Probe(100, 100, 0.0)
    path = [probe]
    for move in ((1.5, 0.4, 0.006), (1.1, -0.5, 0.004), (1.4, 0.2, -0.008),
                 (0.9, 0.6, 0.003), (1.2, -0.3, 0.005), (1.3, 0.1, -0.004), (0.8, 0.5, 0.006)):
        path.append(path[-1].moved(*move))
    case.frame(path[0])
    case.wait(1)
    case.frame(path[1])
    case.frame(path[2])
    case.wait(2)
    case.frame(path[3])
    case.wait(3)
    case.frame(path[4], lines=40)
    case.frame(path[5])
    case.wait(4)
    case.frame(path[6], short_line=30)
    case.frame(path[7])
    case.tiles(3, ("footprint", 1))
    return case


def case_config_between():
    case = Case("config_between", speckle_world(404, 320, 200), """
Configuration snapshots. Packet P1 (iterations 2/1/2, feather 3, crop 1, 1) comes first.
Packet P2 (iterations 1/2/1, feather 1, conv_t 40, crop 2, 2) comes right after frame 2,
while frame 2 is still registering, so frame 2 registers and blends with P1. Five malformed
packets follow P2 and must be discarded whole (each would change the iterations): beat 0
with tlast, beat 0 followed by a data beat, a lone beat 1, a packet with a third beat, and
beat 0 followed by the frame start of frame 3. Frame 3 then uses P2.
""")
    case.config(iter_quarter=2, iter_half=1, iter_full=2, conv_t=16, conv_theta=32,
                feather_log2=3, crop_x=1, crop_y=1)
    probe = Probe(130, 100, 0.01)
    case.frame(probe)
    case.wait(1)
    probe = probe.moved(1.6, 0.7, 0.01)
    case.frame(probe)
    case.config(iter_quarter=1, iter_half=2, iter_full=1, conv_t=40, conv_theta=32,
                feather_log2=1, crop_x=2, crop_y=2)
    bad = dict(case.cfg, iter_quarter=3, iter_half=3, iter_full=3, feather_log2=4, crop_x=0, crop_y=0)
    beat0, beat1 = model.config_words(bad)
    case.beat(3, 1, beat0)
    case.beat(3, 0, beat0)
    case.beat(0, 1, beat1)
    case.beat(2, 1, beat1)
    case.beat(3, 0, beat0)
    case.beat(2, 0, beat1)
    case.beat(2, 1, beat1)
    case.wait(2)
    case.beat(3, 0, beat0)
    probe = probe.moved(1.3, -0.6, -0.008)
    case.frame(probe)
    case.tiles(2, ("footprint", 1))
    case.tiles(3, ("footprint", 1))
    return case


def case_sweep():
    frames = 32
    case = Case("sweep", speckle_world(505, 300, 300), """
Pose over a large rotation: %d frames with the probe turning about 0.11 rad between frames,
so that the pose in the mosaic passes 180 degrees. Iterations are 4/2/1, because an
update of the angle is clamped to 1/32 rad, so a frame needs at least four iterations
to recover 0.11 rad. One tile is blended at each of the
frames whose pose is nearest 45, 90 and 180 degrees. The other frames send only their end
packets.
""" % frames)
    case.config(iter_quarter=4, iter_half=2, iter_full=1, conv_t=8, conv_theta=16,
                feather_log2=3, crop_x=0, crop_y=0)
    probe = Probe(150, 150, 0.0)
    for index in range(frames):
        if index:
            probe = probe.moved(0.4 * math.cos(index), 0.3 * math.sin(index), -0.11)
            case.wait(index)
        case.frame(probe, lines=64)
    return case


def plan_sweep(case):
    """Pick the frames whose pose is nearest 45, 90 and 180 degrees, once the poses are known."""
    case.frame_engine, results = case.run_frames(case.frame_events)
    angles = {}
    turned = 0.0
    previous = 0.0
    for record in results:
        angle = math.atan2(record["pose"]["s"], record["pose"]["c"])
        turned += math.remainder(angle - previous, 2 * math.pi)
        previous = angle
        angles[record["number"]] = abs(math.degrees(turned))
    if angles[len(results)] <= 180:
        raise model.ModelError("sweep pose ends at %.1f degrees" % angles[len(results)])
    chosen = []
    for goal in (45, 90, 180):
        number = min(angles, key=lambda key: abs(angles[key] - goal))
        chosen.append((number, angles[number]))
        case.tiles(number, ("footprint", 1))
    case.summary += "\nTiles at frames %s, and the pose ends at %.1f degrees.\n" % (
        ", ".join("%d (%.1f degrees)" % item for item in chosen), angles[len(results)])


def case_texture():
    stripes = stripe_world(606, 320, 200)
    smooth = smooth_world(3, 320, 220)
    case = Case("texture", stripes, """
Texture in one direction and a long jump. Frames 1 and 2 hold layers that vary along y
only, so frame 2's system is singular on every level. Frame 3 shows a scene of soft blobs
and registers against the layers (singular again). Frame 4 shows the same blobs 22 pixels
further down, beyond the ty range, so ty ends clamped at the limit with many samples
masked. Iterations 4/1/1.
""")
    case.config(iter_quarter=4, iter_half=1, iter_full=1, conv_t=8, conv_theta=16,
                feather_log2=3, crop_x=1, crop_y=0)
    probe = Probe(160, 110, 0.0)
    case.frame(probe)
    case.wait(1)
    case.frame(probe.moved(3, 1.5, 0))
    case.wait(2)
    case.world = smooth
    case.frame(probe)
    case.wait(3)
    case.frame(probe.moved(0, 22, 0))
    case.tiles(4, ("footprint", 1))
    return case


def case_notiles():
    case = Case("notiles", speckle_world(707, 320, 200), """
Tile stream faults. Frame 1 ends with an end packet and no tiles. For frame 2 the fabric
sends a packet whose tlast comes on data beat 100, three data beats without a header, a
tile with frame number 1, a tile 70 tiles away from the pose, a packet without tlast on
beat 512 followed by two more beats, and then one good tile. Feather 6 reads as 4.
""")
    case.config(iter_quarter=1, iter_half=1, iter_full=2, conv_t=16, conv_theta=32,
                feather_log2=6, crop_x=0, crop_y=1)
    probe = Probe(120, 100, 0.0)
    case.frame(probe)
    case.wait(1)
    case.frame(probe.moved(-1.4, 0.8, 0.007))
    case.tiles(2, ("early_tlast", 1, 0, 100), ("stray", 3), ("tile", 0, 0, 1), ("far",),
               ("missing_tlast", 1, 0, 2), ("footprint", 1))
    return case


def case_settings():
    case = Case("settings", speckle_world(909, 320, 220), """
Configuration values that the other runs leave alone. No configuration packet comes
before frames 1 and 2, so frame 2 registers and blends with the reset values (iterations
4/4/4, thresholds 8 and 8, singular ratio 12, feather 3, crop 0, 0). Packet P1 skips the
quarter and full levels (iterations 0/3/0, feather 2, crop 1, 1) for frame 3, and P2 skips
every level, so frame 4 keeps the pose of frame 3. Frames 4 and 5 show layers at 45 degrees
over faint speckle, and P3 sets the singular ratio to 2 (iterations 2/2/1), so the first
quarter-level system of frame 5 is singular by the ratio alone, where a ratio of 6 would
accept it. P2 again holds frame 6, which shows sharp horizontal layers with a faint vertical
edge, and P4 (iterations 0/0/2) registers frame 7, moved half a pixel down, against it. Its
first system has a largest sum 30 bits long and an x-gradient sum of only 8 bits, so the
common exponent decides how much of that sum is kept. P2 holds frame 8, a speckle scene, and
P5 (iterations 8/9/10, both thresholds 0) registers frames 9 and 10, one in each set, which
run every iteration, so the high bit of each count is used.
""")
    probe = Probe(150.5, 110.5, 0.0)
    case.frame(probe)
    case.wait(1)
    probe = probe.moved(1.3, -0.6, 0.006)
    case.frame(probe)
    case.tiles(2, ("footprint", 1))
    case.wait(2)

    # Skipped levels
    case.config(iter_quarter=0, iter_half=3, iter_full=0, conv_t=16, conv_theta=32,
                feather_log2=2, crop_x=1, crop_y=1)
    probe = probe.moved(-1.1, 0.8, -0.005)
    case.frame(probe)
    case.tiles(3, ("footprint", 1))
    case.wait(3)
    skip_all = dict(iter_quarter=0, iter_half=0, iter_full=0, conv_t=16, conv_theta=32,
                    singular_log2=12, feather_log2=2, crop_x=1, crop_y=1)
    case.config(**skip_all)
    case.world = slanted_world(919, 320, 220, 30)
    probe = Probe(150.5, 110.5, 0.0)
    case.frame(probe)
    case.wait(4)

    # Singular by the ratio
    case.config(iter_quarter=2, iter_half=2, iter_full=1, conv_t=16, conv_theta=32,
                singular_log2=2, feather_log2=2, crop_x=2, crop_y=0)
    case.frame(probe.moved(-0.9, 0.7, -0.004))
    case.wait(5)

    # Largest sum of 30 bits
    case.config(**skip_all)
    case.world = edge_layers_world(320, 220)
    probe = Probe(150.5, 100.5, 0.0)
    case.frame(probe)
    case.wait(6)
    case.config(iter_quarter=0, iter_half=0, iter_full=2, conv_t=16, conv_theta=32,
                singular_log2=12, feather_log2=3, crop_x=0, crop_y=0)
    case.frame(probe.moved(0, 0.5, 0))
    case.tiles(7, ("footprint", 1))
    case.wait(7)

    # Iteration counts of eight and more, with thresholds of zero
    case.config(**skip_all)
    case.world = speckle_world(929, 320, 220)
    probe = Probe(150.5, 110.5, 0.0)
    case.frame(probe)
    case.wait(8)
    case.config(iter_quarter=8, iter_half=9, iter_full=10, conv_t=0, conv_theta=0,
                singular_log2=12, feather_log2=3, crop_x=0, crop_y=0)
    probe = probe.moved(0.7, -0.4, 0.003)
    case.frame(probe)
    case.wait(9)
    case.frame(probe.moved(-1.3, 0.2, 0.004))
    return case


RESET_SUMMARY = """
Sequence that the bench sends after a core reset (alone or with the others), starting from
the engine's reset state. Configuration comes first: iterations 1/1/1, feather 2, crop 1, 2.
Frame 1, then frame 2 once result 1 is back, one tile each.
"""


def case_resets():
    case = Case("resets", speckle_world(808, 320, 200), RESET_SUMMARY)
    case.config(iter_quarter=1, iter_half=1, iter_full=1, conv_t=16, conv_theta=32,
                feather_log2=2, crop_x=1, crop_y=2)
    probe = Probe(120, 100, 0.0)
    case.frame(probe)
    case.wait(1)
    case.frame(probe.moved(1.2, 0.4, 0.005))
    case.tiles(1, ("footprint", 1))
    case.tiles(2, ("footprint", 1))
    case.probe = probe.moved(1.2, 0.4, 0.005)
    return case


def case_resets_after(base, kind):
    name = "resets_after_" + kind
    case = Case(name, base.world, """
Sequence that the bench sends after a %s reset alone, which leaves the engine's state in
place: configuration first (iterations 1/1/2, feather 3, crop 2, 1), then engine frames 3
and 4, which register against frame 2 of the ``resets`` sequence. Wait lines count the
results of this sequence only.
""" % ("pixel" if kind == "pix" else "fabric"))
    case.mosaic = {key: [list(row) for row in value] for key, value in base.mosaic.items()}
    case.result_offset = len(base.results)
    case.prefix = list(base.frame_events) + [("wait", len(base.results))]
    if kind == "pix":
        partial = base.frame_beats(base.probe.moved(0.5, 0.5, 0.0))[:40 * 18]
        case.prefix += partial + [("pix_reset",)]
        case.history = """
History assumed: the whole ``resets`` sequence has run, result 2 included. A frame then
starts and a pixel reset cuts it inside its window lines (after line 6 and before line 65 of
the ``resets`` crop), which drops it, so every result here reports one dropped window.
"""
    else:
        case.history = """
History assumed: the ``resets`` sequence has run up to result 2, and a fabric reset then
comes during a tile of frame 2, which ends that frame's blending. The rest of its tile
stream, end packet included, is not sent. Nothing is dropped.
"""
    case.config(iter_quarter=1, iter_half=1, iter_full=2, conv_t=16, conv_theta=32,
                feather_log2=3, crop_x=2, crop_y=1)
    probe = base.probe.moved(1.0, -0.5, 0.004)
    case.frame(probe)
    case.wait(1)
    case.frame(probe.moved(1.1, 0.3, -0.006))
    case.tiles(3, ("footprint", 1))
    return case


def all_cases():
    cases = [case_workload(), case_backpressure(), case_drop(), case_config_between()]
    sweep = case_sweep()
    plan_sweep(sweep)
    cases.extend([sweep, case_texture(), case_notiles(), case_settings()])
    resets = case_resets()
    resets.build()
    cases.extend([resets, case_resets_after(resets, "pix"), case_resets_after(resets, "fab")])
    for case in cases:
        if case is not resets:
            case.build()
    return cases


# CHECKS

def replay(case, files):
    """Run the model again from the written lines alone and compare its outputs."""
    frame_events = [model.decode_frame_line(int(line, 16)) for line in files["frame.hex"]]
    tile_events = [model.decode_tile_line(int(line, 16)) for line in files["tile.hex"]]
    _, results = case.run_frames(frame_events)
    outputs = model.TileEngine(results).run(tile_events)
    words = ["%08x" % word for record in results for word in record["words"]]
    out_lines = ["%017x" % model.encode_tile_event(("beat", user, last, data)) for user, last, data in outputs]
    problems = []
    if words != files["result.hex"]:
        problems.append("results differ on replay")
    if out_lines != files["tile_out.hex"]:
        problems.append("tile outputs differ on replay")
    return problems


def blen_margin(out):
    """Bits by which the determinant falls short of the diagonal product in the singular test."""
    return model.blen(out["pd"]) + 23 - model.blen(out["det"]) - out["s2"]


def expectations(case):
    """Outcomes that each run exists to show."""
    results = case.results
    flags = [record["flags"] for record in results]
    problems = []

    def need(condition, text):
        if not condition:
            problems.append(text)

    name = case.name
    if name == "workload":
        need(len(results) == 6 and results[-1]["dropped"] == 0, "six frames, none dropped")
        need(any(flag["converged"] for flag in flags), "a converged frame")
    elif name == "drop":
        need([record["reference"] for record in results] == [None, 1, 2, 3, 4], "references")
        need([record["dropped"] for record in results] == [0, 1, 1, 2, 3], "dropped counts")
    elif name == "config_between":
        need(results[1]["counts"] == [2, 1, 2] or results[1]["flags"]["converged"], "frame 2 keeps P1")
        need(results[1]["cfg"]["feather_log2"] == 3 and results[2]["cfg"]["feather_log2"] == 1, "feather")
        need(results[2]["cfg"]["iter_half"] == 2 and results[2]["cfg"]["crop_x"] == 2, "frame 3 takes P2")
    elif name == "texture":
        need(results[1]["flags"]["singular"] and results[1]["counts"] == [1, 1, 1], "singular frame 2")
        need(results[3]["flags"]["clamped"] and not results[3]["flags"]["singular"], "clamped frame 4")
    elif name == "notiles":
        outcomes = [tile["outcome"] for tile in case.tile_engine.tiles]
        need(outcomes == ["malformed", "other frame", "far", "malformed", "blended"], "tile outcomes")
    elif name == "settings":
        margins = [[blen_margin(entry["out"]) for entry in record["log"]] for record in results]
        need(all(record["cfg"] == model.CFG_RESET for record in results[:2]), "reset configuration")
        need(results[2]["counts"][0] == 0 and results[2]["counts"][1] > 0 and results[2]["counts"][2] == 0,
             "frame 3 at half resolution only")
        need(results[3]["counts"] == [0, 0, 0] and results[3]["pose"] == results[2]["pose"],
             "frame 4 unregistered")
        need(results[4]["flags"]["singular"] and results[4]["log"][0]["out"]["singular"]
             and not results[4]["log"][0]["out"]["det"] <= 0 and 2 < margins[4][0] <= 6,
             "frame 5 singular by the ratio alone")
        need(results[6]["log"][0]["out"]["s1"] == 7 and not results[6]["log"][0]["out"]["singular"]
             and (results[6]["log"][0]["out"]["h"][0] >> 1) == 0,
             "frame 7 with a 30-bit sum and one bit of H11 after the common exponent")
        need(all(record["counts"] == [8, 9, 10] for record in results[8:10]),
             "frames 9 and 10 run every iteration of 8/9/10")
    elif name == "resets_after_pix":
        need(all(record["dropped"] == 1 for record in results), "one dropped window")
        need(results[0]["number"] == 3 and results[0]["reference"] == 2, "continues from frame 2")
    elif name == "resets_after_fab":
        need(all(record["dropped"] == 0 for record in results), "nothing dropped")
        need(results[0]["number"] == 3 and results[0]["reference"] == 2, "continues from frame 2")
    return ["%s: expected %s" % (name, text) for text in problems]


def write_case(directory, files):
    os.makedirs(directory, exist_ok=True)
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def compare_case(directory, files):
    problems = []
    for name, lines in files.items():
        path = os.path.join(directory, name)
        if not os.path.exists(path):
            problems.append("%s is missing" % path)
            continue
        with open(path) as handle:
            on_disk = handle.read().splitlines()
        if on_disk != lines:
            line = next((index for index, (a, b) in enumerate(zip(on_disk, lines)) if a != b),
                        min(len(on_disk), len(lines)))
            problems.append("%s differs from the generator at line %d" % (path, line + 1))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of every run.")
    parser.add_argument("--out", default=CASES, help="folder of the case folders")
    parser.add_argument("--check", action="store_true",
                        help="compare the files in --out with the generator instead of writing them")
    args = parser.parse_args()

    problems = []
    total = 0.0
    for case in all_cases():
        files = case.files()
        case_problems = check_timing(case) + replay(case, files) + expectations(case)
        directory = os.path.join(args.out, case.name)
        if args.check:
            case_problems += compare_case(directory, files)
        else:
            write_case(directory, files)
        estimate = bench_time_us(case)
        total += estimate
        print("%-18s %3d results %5d frame lines %6d tile lines  about %5.0f us simulated%s" % (
            case.name, len(case.results), len(files["frame.hex"]), len(files["tile.hex"]), estimate,
            "" if not case_problems else "  FAIL"))
        problems += case_problems
    print("all runs: about %.0f us simulated" % total)
    for problem in problems:
        print("ERROR " + problem)
    print("CASES %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
