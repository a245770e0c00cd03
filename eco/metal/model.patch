--- a/model/efov_model.py
+++ b/model/efov_model.py
@@ -451,7 +451,8 @@
     iterations = (cfg["iter_quarter"], cfg["iter_half"], cfg["iter_full"])
     params = {"tx": 0, "ty": 0, "th": 0}
     counts = [0, 0, 0]
-    flags = {"singular": False, "converged": False, "clamped": False, "step_clamped": False}
+    flags = {"singular": False, "converged": False, "clamped": False, "step_clamped": False,
+             "level_singular": [False, False, False]}
     nmasked_full = 0
     log = []
     for level in range(3):
@@ -467,6 +468,7 @@
             log.append({"level": level, "acc": acc, "params": dict(params), "out": out})
             if out["singular"]:
                 flags["singular"] = True
+                flags["level_singular"][level] = True
                 break
             params = {"tx": out["tx"], "ty": out["ty"], "th": out["th"]}
             flags["clamped"] = flags["clamped"] or out["clamped"] or out["step_clamped"]
@@ -483,6 +485,9 @@
     flags = record["flags"]
     bits = ((1 if record["first"] else 0) | (2 if flags["singular"] else 0)
             | (4 if flags["converged"] else 0) | (8 if flags["clamped"] else 0))
+    for level, singular in enumerate(flags["level_singular"]):
+        if singular:
+            bits |= 16 << level
     params = record["params"]
     counts = record["counts"]
     pose = record["pose"]
@@ -616,7 +621,7 @@
             record.update({"first": True, "pose": dict(POSE_FIRST),
                            "params": {"tx": 0, "ty": 0, "th": 0}, "counts": [0, 0, 0],
                            "flags": {"singular": False, "converged": False, "clamped": False,
-                                     "step_clamped": False},
+                                     "step_clamped": False, "level_singular": [False, False, False]},
                            "nmasked_full": 0, "log": [], "reference": None})
             self.records.append(record)
             self.assemble(record)
@@ -1030,6 +1035,23 @@
             "remaining error" % (error, gains[0]))
 
 
+def test_level_flags(rng):
+    column = [rng.randrange(40, 216) for _ in range(WINDOW_HEIGHT)]
+    window = [[column[y]] * WINDOW_WIDTH for y in range(WINDOW_HEIGHT)]
+    levels = build_pyramid(window)[::-1]
+    cfg = dict(CFG_RESET, iter_quarter=2, iter_half=0, iter_full=3)
+    outcome = register_frame(levels, levels, cfg)
+    flags = outcome["flags"]
+    check(flags["level_singular"] == [True, False, True] and outcome["counts"] == [1, 0, 1],
+          "levels without an x-gradient end singular, a skipped level does not")
+    record = {"first": False, "flags": flags, "params": outcome["params"],
+              "counts": outcome["counts"], "pose": dict(POSE_FIRST), "number": 2,
+              "nmasked_full": 0, "dropped": 0}
+    word = result_words(record)[0][0]
+    check((word >> 16) & 0xFF == 0x52, "word 0 flags %02x" % ((word >> 16) & 0xFF))
+    return "per-level singular flags in word 0 bits 22:20, bit 17 their OR"
+
+
 def test_pyramid(rng):
     window = [[rng.randrange(256) for _ in range(WINDOW_WIDTH)] for _ in range(WINDOW_HEIGHT)]
     full, half, quarter = build_pyramid(window)
@@ -1104,6 +1126,7 @@
     rng = random.Random(20240611)
     tests = (test_cos_sin, lambda: test_stepping(rng), test_widths, lambda: test_pose(rng),
              lambda: test_solver(rng), lambda: test_registration(rng),
+             lambda: test_level_flags(rng),
              lambda: test_pyramid(rng), lambda: test_blend(rng), lambda: test_streams(rng))
     failed = 0
     for test in tests:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -135,6 +135,23 @@
     return world
 
 
+def diagonal_world(seed, width, height, period, amplitude, noise):
+    """Soft blobs under stripes at 45 degrees of a short period, and optional pixel noise. The
+    2x2 averages of the pyramid flatten stripes of period 4 at half resolution and of period 8
+    at quarter resolution, so the stripes weigh on the finer levels only."""
+    rng = random.Random(seed)
+    blobs = smooth_world(seed, width, height)
+    world = []
+    for y in range(height):
+        row = []
+        for x in range(width):
+            stripe = amplitude if (x + y) % period < period // 2 else -amplitude
+            grain = rng.randrange(-noise, noise + 1) if noise else 0
+            row.append(min(250, max(5, blobs[y][x] + stripe + grain)))
+        world.append(row)
+    return world
+
+
 class Probe:
     """Probe position over a scene: window centre (x, y) in scene pixels and angle phi."""
 
@@ -332,20 +349,23 @@
     if case.history:
         lines.extend([""] + case.history.strip().splitlines())
     lines.extend(["", "Expected results", "----------------", "",
-                  "=======  ======  =====  =======  =========  ========  =======",
-                  "frame    ref     flags  iters    tx         ty        th",
-                  "=======  ======  =====  =======  =========  ========  ======="])
+                  "=======  ======  =====  ========  =======  =========  ========  =======",
+                  "frame    ref     flags  singular  iters    tx         ty        th",
+                  "=======  ======  =====  ========  =======  =========  ========  ======="])
     for record in case.results:
         flags = "".join(letter for letter, name in (("F", "first"), ("S", "singular"),
                                                     ("V", "converged"), ("C", "clamped"))
                         if (record["first"] if name == "first" else record["flags"][name]))
+        levels = "".join(letter for letter, singular in zip("qhf", record["flags"]["level_singular"])
+                         if singular)
         params = record["params"]
-        lines.append(("%-7d  %-6s  %-5s  %-7s  %-9d  %-8d  %-7d" % (
+        lines.append(("%-7d  %-6s  %-5s  %-8s  %-7s  %-9d  %-8d  %-7d" % (
             record["number"], "-" if record["reference"] is None else str(record["reference"]),
-            flags or "-", "/".join(str(count) for count in record["counts"]),
+            flags or "-", levels or "-", "/".join(str(count) for count in record["counts"]),
             params["tx"], params["ty"], params["th"])).rstrip())
-    lines.append("=======  ======  =====  =======  =========  ========  =======")
-    lines.extend(["", "Flags: F first, S singular, V converged, C clamped. Dropped windows in the "
+    lines.append("=======  ======  =====  ========  =======  =========  ========  =======")
+    lines.extend(["", "Flags: F first, S singular, V converged, C clamped. Singular levels: q quarter, "
+                  "h half, f full resolution. Dropped windows in the "
                   "last result: %d. Tile packets out: %d." % (
                       case.results[-1]["dropped"] if case.results else 0,
                       sum(1 for user, last, data in case.tile_outputs if user and not data & model.HEADER_END))])
@@ -668,6 +688,47 @@
     return case
 
 
+def case_singular_levels():
+    case = Case("singular_levels", slanted_world(919, 320, 220, 30), """
+Which levels end on a singular system. Each pair of frames shows one scene, the first frame
+under a packet that skips every level and the second registered with iterations 2/2/2 and a
+singular ratio chosen for that scene. Layers at 45 degrees over faint speckle are singular at
+quarter resolution alone with ratio 3 (frame 2). Stripes at 45 degrees of period 8 over soft
+blobs with strong pixel noise are singular at half resolution alone with ratio 1 (frame 4),
+because the noise is averaged down there while the stripes are not. Stripes of period 4 over
+soft blobs are singular at full resolution alone with ratio 4 (frame 6), and with ratio 1
+at quarter resolution on the second iteration and at full resolution (frame 7, against frame
+6). Stripes of period 8 without noise
+are singular at half and full resolution with ratio 3 (frame 9). A singular level makes no
+update, so the next level starts from the parameters that the level before it left.
+""")
+    move = (-0.9, 0.7, -0.004)
+    skip_all = dict(iter_quarter=0, iter_half=0, iter_full=0, conv_t=16, conv_theta=32,
+                    singular_log2=12, feather_log2=3, crop_x=0, crop_y=0)
+    scenes = ((case.world, 3), (diagonal_world(31, 320, 220, 8, 50, 80), 1),
+              (diagonal_world(3, 320, 220, 4, 20, 0), 4), (None, 1),
+              (diagonal_world(33, 320, 220, 8, 30, 0), 3))
+    probe = Probe(150.5, 110.5, 0.0)
+    results = 0
+    for world, ratio in scenes:
+        if world is not None:
+            if results:
+                case.config(**skip_all)
+            case.world = world
+            probe = Probe(150.5, 110.5, 0.0)
+            case.frame(probe)
+            results += 1
+            case.wait(results)
+        case.config(**dict(skip_all, iter_quarter=2, iter_half=2, iter_full=2, singular_log2=ratio))
+        probe = probe.moved(*move)
+        case.frame(probe)
+        results += 1
+        if results < 9:
+            case.wait(results)
+    case.tiles(9, ("footprint", 1))
+    return case
+
+
 RESET_SUMMARY = """
 Sequence that the bench sends after a core reset (alone or with the others), starting from
 the engine's reset state. Configuration comes first: iterations 1/1/1, feather 2, crop 1, 2.
@@ -728,7 +789,7 @@
     cases = [case_workload(), case_backpressure(), case_drop(), case_config_between()]
     sweep = case_sweep()
     plan_sweep(sweep)
-    cases.extend([sweep, case_texture(), case_notiles(), case_settings()])
+    cases.extend([sweep, case_texture(), case_notiles(), case_settings(), case_singular_levels()])
     resets = case_resets()
     resets.build()
     cases.extend([resets, case_resets_after(resets, "pix"), case_resets_after(resets, "fab")])
@@ -784,6 +845,7 @@
         need(results[2]["cfg"]["iter_half"] == 2 and results[2]["cfg"]["crop_x"] == 2, "frame 3 takes P2")
     elif name == "texture":
         need(results[1]["flags"]["singular"] and results[1]["counts"] == [1, 1, 1], "singular frame 2")
+        need(results[1]["flags"]["level_singular"] == [True, True, True], "frame 2 singular on every level")
         need(results[3]["flags"]["clamped"] and not results[3]["flags"]["singular"], "clamped frame 4")
     elif name == "notiles":
         outcomes = [tile["outcome"] for tile in case.tile_engine.tiles]
@@ -803,6 +865,15 @@
              "frame 7 with a 30-bit sum and one bit of H11 after the common exponent")
         need(all(record["counts"] == [8, 9, 10] for record in results[8:10]),
              "frames 9 and 10 run every iteration of 8/9/10")
+    elif name == "singular_levels":
+        levels = [record["flags"]["level_singular"] for record in results]
+        need(levels[1] == [True, False, False] and levels[3] == [False, True, False]
+             and levels[5] == [False, False, True], "each level singular alone in frames 2, 4 and 6")
+        need(levels[6] == [True, False, True] and levels[8] == [False, True, True],
+             "two levels singular in frames 7 and 9")
+        need(results[6]["counts"][0] == 2 and not results[6]["log"][0]["out"]["singular"],
+             "frame 7 singular on its second quarter-level iteration")
+        need(all(not any(levels[index]) for index in (0, 2, 4, 7)), "skipped frames with no flag")
     elif name == "resets_after_pix":
         need(all(record["dropped"] == 1 for record in results), "one dropped window")
         need(results[0]["number"] == 3 and results[0]["reference"] == 2, "continues from frame 2")
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -85,6 +85,7 @@
 texture                   singular systems and a translation beyond the clamp
 notiles                   an end packet with no tiles, malformed and returned tiles
 settings                  the reset configuration, skipped levels and solver corners
+singular_levels           each level singular alone, and two levels in one frame
 resets                    the sequence after a core reset, from the reset state
 resets_after_pix          the sequence after a pixel reset that cut a window
 resets_after_fab          the sequence after a fabric reset during a tile
