#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")
CELL_SPICE = os.path.join(KIT, "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")
CELL_CDL = os.path.join(KIT, "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
SPICEINIT = os.path.join(KIT, "libs.tech/ngspice/.spiceinit")

# Sign-off corners: model section, supply, temperature
CORNERS = {
    "slow": ("mos_ss", 1.08, 125),
    "typ": ("mos_tt", 1.20, 25),
    "fast": ("mos_ff", 1.32, -40),
}

# Arrangements of kit cells that stand in for one mux cell. Each line is an
# instance: cell, then pin=net. A0, A1, S and X are the mux's own nets.
ARRANGEMENTS = {
    # Two-level AND-OR with its own select inverter, which has the static hazard
    "nand_nand": [
        ("sg13g2_inv_1", {"A": "S", "Y": "select_bar"}),
        ("sg13g2_nand2_1", {"A": "A0", "B": "select_bar", "Y": "term0"}),
        ("sg13g2_nand2_1", {"A": "A1", "B": "S", "Y": "term1"}),
        ("sg13g2_nand2_1", {"A": "term0", "B": "term1", "Y": "X"}),
    ],
}


def read_subckts(path):
    subckts = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].lower() == ".subckt":
                name = words[1]
                subckts[name] = {"pins": words[2:], "lines": [line]}
            elif name:
                subckts[name]["lines"].append(line)
                if words and words[0].lower() == ".ends":
                    name = None
    return subckts


def read_directions(path):
    directions = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0].upper() == ".SUBCKT":
                name = words[1]
            elif name and line.startswith("*.PININFO"):
                directions[name] = dict(word.split(":") for word in words[1:])
    return directions


def instance_line(number, cell, subckts, connections):
    pins = subckts[cell]["pins"]
    missing = [pin for pin in pins if pin not in connections]
    if missing:
        raise SystemExit("FAIL %s: no net for pins %s" % (cell, " ".join(missing)))
    return "x%d %s %s\n" % (number, " ".join(connections[pin] for pin in pins), cell)


def select_wave(edge, widths):
    # A clean edge, then a pulse of each width back to the old level, and the
    # same again from the other level. Each event gets a 2 ns slot.
    level = 0
    points = [(0.0, level)]
    events = []
    slot = 2e-9
    time = 1e-9

    def ramp(at, to):
        points.append((at, points[-1][1]))
        points.append((at + edge, to))

    for _ in range(2):
        new = 1 - level
        events.append(("S %s" % ("rise" if new else "fall"), time))
        ramp(time, new)
        level = new
        time += slot
        for width in widths:
            pulse = "S %s pulse %d ps" % ("low" if level else "high", round(width * 1e12))
            events.append((pulse, time))
            ramp(time, 1 - level)
            ramp(time + width, level)
            time += slot
    return points, events, time


def write_deck(path, design, corner, subckts, directions, arguments):
    model, vdd, temperature = CORNERS[corner]
    points, events, stop = select_wave(arguments.edge * 1e-12, [width * 1e-12 for width in arguments.widths])
    used = set()
    body = []
    if design in ARRANGEMENTS:
        for number, (cell, pins) in enumerate(ARRANGEMENTS[design]):
            connections = dict(pins, VDD="vdd", VSS="0")
            body.append(instance_line(number, cell, subckts, connections))
            used.add(cell)
    else:
        pins = directions.get(design)
        if design not in subckts or pins is None:
            raise SystemExit("FAIL %s is not a cell of the kit's netlist" % design)
        outputs = [pin for pin, kind in pins.items() if kind == "O"]
        inputs = [pin for pin, kind in pins.items() if kind == "I"]
        if len(outputs) != 1 or arguments.select not in inputs:
            raise SystemExit("FAIL %s needs one output and an input %s" % (design, arguments.select))

        # Every input but the select holds its arm high
        connections = {"VDD": "vdd", "VSS": "0", outputs[0]: "X", arguments.select: "S"}
        for pin in inputs:
            connections.setdefault(pin, "vdd")
        body.append(instance_line(0, design, subckts, connections))
        used.add(design)

    # Output load
    load_pins = {pin: "load_out" for pin, kind in directions[arguments.load_cell].items() if kind == "O"}
    load_pins.update({pin: "X" for pin, kind in directions[arguments.load_cell].items() if kind == "I"})
    load_pins.update(VDD="vdd", VSS="0")
    body.append(instance_line(len(body), arguments.load_cell, subckts, load_pins))
    used.add(arguments.load_cell)

    with open(path, "w") as deck:
        deck.write("* %s select glitch with both arms high, %s corner\n" % (design, corner))
        deck.write(".lib cornerMOSlv.lib %s\n" % model)
        deck.write(".temp %g\n" % temperature)
        deck.write(".option reltol=1e-4\n\n")
        for cell in sorted(used):
            deck.writelines(subckts[cell]["lines"])
            deck.write("\n")
        deck.write("vdd vdd 0 %g\n" % vdd)
        deck.write("vs S 0 pwl(%s)\n" % " ".join("%.3fn %g" % (time * 1e9, level * vdd) for time, level in points))
        deck.writelines(body)
        deck.write("cload X 0 %gf\n\n" % arguments.load_fF)
        deck.write(".tran 0.5p %.3fn\n" % (stop * 1e9))
        for number, (label, time) in enumerate(events):
            deck.write(".meas tran low%d min v(X) from=%.3fn to=%.3fn\n" % (number, (time - 0.1e-9) * 1e9,
                                                                        (time + 1.5e-9) * 1e9))
        deck.write(".end\n")
    return events, vdd


def run_deck(folder, deck, log):
    environment = dict(os.environ, PDK_ROOT=PDK_ROOT, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    with open(os.path.join(folder, log), "w") as handle:
        result = subprocess.run(["ngspice", "-b", deck], cwd=folder, env=environment,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=600)
    with open(os.path.join(folder, log)) as handle:
        text = handle.read()
    values = {}
    for match in re.finditer(r"^low(\d+)\s*=\s*([-+0-9.eE]+)", text, re.M):
        values[int(match.group(1))] = float(match.group(2))
    return result.returncode, values


def main():
    parser = argparse.ArgumentParser(description="Simulate a reset bypass cell whose select moves with both arms high.")
    parser.add_argument("designs", nargs="+", help="kit cells or arrangements (%s)" % ", ".join(ARRANGEMENTS))
    parser.add_argument("--out", required=True, help="folder for decks and logs")
    parser.add_argument("--select", default="S")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--widths", nargs="+", type=float, default=[50, 100, 200], help="pulse widths in ps")
    parser.add_argument("--edge", type=float, default=20, help="select ramp in ps")
    parser.add_argument("--load-cell", default="sg13g2_buf_2")
    parser.add_argument("--load-fF", type=float, default=20)
    parser.add_argument("--threshold", type=float, default=0.9, help="lowest output allowed, share of the supply")
    arguments = parser.parse_args()

    if min(arguments.widths) < arguments.edge:
        print("FAIL a pulse must be at least as wide as the select ramp")
        return 1
    if shutil.which("ngspice") is None:
        print("FAIL ngspice is not installed")
        return 1
    subckts = read_subckts(CELL_SPICE)
    directions = read_directions(CELL_CDL)
    os.makedirs(arguments.out, exist_ok=True)
    shutil.copy(SPICEINIT, os.path.join(arguments.out, ".spiceinit"))

    failed = False
    results = {}
    labels = None
    for design in arguments.designs:
        for corner in arguments.corners:
            deck = "%s_%s.cir" % (design, corner)
            events, vdd = write_deck(os.path.join(arguments.out, deck), design, corner, subckts, directions,
                                     arguments)
            labels = [label for label, _ in events]
            status, values = run_deck(arguments.out, deck, "%s_%s.log" % (design, corner))
            if status != 0 or len(values) != len(events):
                print("FAIL %s %s: ngspice gave %d of %d figures (exit %d), see %s"
                      % (design, corner, len(values), len(events), status,
                         os.path.join(arguments.out, "%s_%s.log" % (design, corner))))
                failed = True
                continue
            results[design, corner] = [values[number] / vdd for number in range(len(events))]

    # TABLE
    print("Lowest output as a share of the supply (load: %s input and %g fF, select ramp %g ps)"
          % (arguments.load_cell, arguments.load_fF, arguments.edge))
    for design in arguments.designs:
        print()
        print("%-22s %s" % (design, " ".join("%8s" % corner for corner in arguments.corners)))
        for number, label in enumerate(labels or []):
            row = []
            for corner in arguments.corners:
                shares = results.get((design, corner))
                row.append("%8s" % ("-" if shares is None else "%.4f" % shares[number]))
            print("%-22s %s" % (label, " ".join(row)))
        lowest = [min(shares) for (name, _), shares in results.items() if name == design]
        if len(lowest) != len(arguments.corners):
            failed = True
            continue
        verdict = "PASS" if min(lowest) >= arguments.threshold else "FAIL"
        failed = failed or verdict == "FAIL"
        print("%s %s lowest %.4f of the supply, limit %.2f" % (verdict, design, min(lowest), arguments.threshold))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
