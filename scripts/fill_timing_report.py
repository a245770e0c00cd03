import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C"]
PROTECTED = ["reset_port", "test_mode", "reset_tree", "reset_tie", "clock_root", "crossing"]
FILL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def fail(message):
    sys.exit(f"fill_timing_report: {message}")


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as text:
        return text.read().splitlines()


# Total capacitance of every net in fF, from a SPEF in 1 PF units.
def spef_totals(path):
    names = {}
    totals = {}
    unit = None
    in_map = False
    for line in read_lines(path):
        if line.startswith("*C_UNIT"):
            words = line.split()
            scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
            if scale is None:
                fail(f"{path}: unknown capacitance unit {words[2]}")
            unit = float(words[1]) * scale
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not line.startswith("*D_NET") and not line.startswith("*PORTS"):
            key, _, name = line.partition(" ")
            names[key] = plain(name)
        elif line.startswith("*D_NET"):
            in_map = False
            _, key, value = line.split()
            totals[names.get(key, plain(key))] = float(value)
    if unit is None or not totals:
        fail(f"{path}: no capacitance unit or no net")
    return {name: value * unit for name, value in totals.items()}


def fill_counts(path):
    counts = {}
    for line in read_lines(path):
        match = re.match(r"fill_shapes (\S+) (\d+)$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "total" not in counts:
        fail(f"{path}: no fill shape count")
    return counts


def classes(path):
    found = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}: unparsed line '{line}'")
        found[plain(words[0])] = words[1]
    missing = [name for name in PROTECTED if name not in found.values()]
    if missing:
        fail(f"{path}: no net of class {', '.join(missing)}")
    return found


def timing(path):
    result = {"worst": {}, "endpoint": {"setup": {}, "hold": {}}, "path": {"setup": [], "hold": []}, "latency": {}}
    ended = False
    current = None
    for line in read_lines(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "worst" and len(words) == 3:
            result["worst"][words[1]] = float(words[2])
        elif words[0] == "endpoint" and len(words) == 4:
            result["endpoint"][words[1]][plain(words[2])] = float(words[3])
        elif words[0] == "path" and len(words) == 7:
            fields = ("endpoint", "slack", "arrival", "required", "skew")
            entry = dict(zip(fields, [plain(words[2])] + [float(word) for word in words[3:]]))
            entry.update(data=None, clock=None)
            result["path"][words[1]].append(entry)
            current = entry
        elif words[0] == "nets" and len(words) >= 2 and words[1] in ("data", "clock") and current is not None:
            current[words[1]] = [plain(name) for name in words[2:]]
        elif words[0] == "latency" and len(words) == 4:
            result["latency"].setdefault(words[1], {})[plain(words[2])] = float(words[3])
        elif words == ["end"]:
            ended = True
        else:
            fail(f"{path}: unparsed line '{line}'")
    if not ended or set(result["worst"]) != {"setup", "hold"} or not result["latency"]:
        fail(f"{path}: incomplete timing dump")
    for check in ("setup", "hold"):
        if not result["endpoint"][check] or not result["path"][check]:
            fail(f"{path}: no {check} endpoint")
        if any(entry["data"] is None or entry["clock"] is None for entry in result["path"][check]):
            fail(f"{path}: a {check} path without its nets")
    return result


def added(name, bare, filled):
    if name not in bare or name not in filled:
        return None
    before = bare[name]
    change = filled[name] - before
    return change, (100.0 * change / before if before > 0 else 0.0)


def summary(values):
    if not values:
        return "n/a"
    femto = [value[0] for value in values]
    percent = [value[1] for value in values]
    return (f"max {max(femto):7.2f} fF {max(percent):6.1f} %   "
            f"mean {sum(femto) / len(femto):6.2f} fF {sum(percent) / len(percent):5.1f} %")


def main():
    parser = argparse.ArgumentParser(description="Timing and capacitance with and without fill.")
    parser.add_argument("work")
    parser.add_argument("--paths", type=int, default=50)
    arguments = parser.parse_args()
    work = arguments.work
    out = []

    counts = fill_counts(os.path.join(work, "fill_def.log"))
    read = None
    for line in read_lines(os.path.join(work, "extract_fill.log")):
        match = re.search(r"fill_read fills (\d+) ground_shapes (\d+)", line)
        if match:
            read = (int(match.group(1)), int(match.group(2)))
    if read is None:
        fail("the filled extraction printed no fill_read line")
    model = read_lines(os.path.join(work, "model.txt"))[0].strip()
    if sum(read) == 0:
        fail("the filled layout was read with no fill shape")

    bare = spef_totals(os.path.join(work, "nofill.spef"))
    filled = spef_totals(os.path.join(work, "fill.spef"))
    common = [name for name in bare if name in filled]
    if len(common) < 0.99 * len(bare):
        fail(f"the two extractions share {len(common)} of {len(bare)} nets")
    changes = {name: added(name, bare, filled) for name in common}
    raised = [name for name, change in changes.items() if abs(change[0]) > 1e-4]
    if not raised:
        fail("no net's capacitance changed with fill")

    net_class = classes(os.path.join(work, "classes.txt"))

    sessions = {}
    for state in ("nofill", "fill"):
        for mode in MODES:
            for corner in CORNERS:
                sessions[state, mode, corner] = timing(os.path.join(work, f"{state}_{mode}_{corner}.txt"))

    # FILL
    out.append(f"fill model          {model}")
    out.append("fill shapes         " + "  ".join(f"{layer} {counts.get(layer, 0)}" for layer in FILL_LAYERS)
               + f"  total {counts['total']}")
    out.append(f"fill as read        {read[0]} fill entries, {read[1]} grounded shapes")
    total_added = sum(change[0] for change in changes.values())
    out.append(f"nets changed        {len(raised)} of {len(common)}, {total_added / 1000.0:.2f} pF added, "
               f"{100.0 * total_added / sum(bare[name] for name in common):.2f} % of the nominal wire and pin load")
    out.append("")

    # WORST SLACK
    out.append("WORST SLACK (ns)")
    out.append(f"{'mode':6} {'corner':16} {'check':6} {'no fill':>8} {'fill':>8} {'change':>8}")
    verdicts = []
    flagged = []
    drops = {}
    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                before = sessions["nofill", mode, corner]["worst"][check]
                after = sessions["fill", mode, corner]["worst"][check]
                out.append(f"{mode:6} {corner:16} {check:6} {before:8.4f} {after:8.4f} {after - before:+8.4f}")
                ends_before = sessions["nofill", mode, corner]["endpoint"][check]
                ends_after = sessions["fill", mode, corner]["endpoint"][check]
                drops[mode, corner, check] = sorted(
                    ((ends_before[pin] - ends_after[pin], pin) for pin in ends_before if pin in ends_after), reverse=True)
                if after < 0:
                    verdicts.append(f"negative   {mode} {corner} {check}: {after:.4f} ns with fill")
                elif before > 0 and after < 0.5 * before:
                    verdicts.append(f"half_slack {mode} {corner} {check}: fill takes {before - after:.4f} of {before:.4f} ns")
                if after < 0 or (before > 0 and after < 0.5 * before):
                    flagged.append((mode, corner, check, 0.5 * before))
    out.append("")

    # LARGEST DROPS
    # The endpoints that lose most, wherever their slack lies.
    out.append("LARGEST SLACK LOSS AT ANY ENDPOINT (ns)")
    out.append(f"{'mode':6} {'corner':16} {'check':6} {'loss':>7} {'no fill':>8} {'fill':>8}  endpoint")
    for (mode, corner, check), ranked in drops.items():
        ends_before = sessions["nofill", mode, corner]["endpoint"][check]
        for loss, pin in ranked[:3]:
            out.append(f"{mode:6} {corner:16} {check:6} {loss:7.4f} {ends_before[pin]:8.4f} "
                       f"{ends_before[pin] - loss:8.4f}  {pin}")
    out.append("")

    # WORST ENDPOINTS
    path_nets = {}
    for mode in MODES:
        for corner, check in ((CORNERS[0], "setup"), (CORNERS[1], "hold")):
            bare_run = sessions["nofill", mode, corner]
            fill_run = sessions["fill", mode, corner]
            paths = bare_run["path"][check][:arguments.paths]
            if len(paths) < arguments.paths:
                fail(f"{mode} {corner} gave {len(paths)} {check} paths of {arguments.paths}")
            out.append(f"{check.upper()} ENDPOINTS, {mode} mode, {corner} (ns)")
            out.append(f"{'no fill':>8} {'fill':>8} {'change':>8}  endpoint")
            for kind in ("data", "clock"):
                path_nets[mode, check, kind] = []
            for entry in paths:
                after = fill_run["endpoint"][check].get(entry["endpoint"])
                if after is None:
                    fail(f"{entry['endpoint']} has no {check} slack with fill in {mode} {corner}")
                out.append(f"{entry['slack']:8.4f} {after:8.4f} {after - entry['slack']:+8.4f}  {entry['endpoint']}")
                for kind in ("data", "clock"):
                    known = path_nets[mode, check, kind]
                    known.extend(name for name in entry[kind] if name not in known)
            out.append("")

    out.append("ADDED CAPACITANCE ON THE WORST PATHS' NETS (nominal extraction)")
    for (mode, check, kind), nets in path_nets.items():
        missing = [name for name in nets if name not in changes]
        if missing:
            fail(f"{len(missing)} path nets have no parasitics, {missing[0]} first")
        largest = max(nets, key=lambda name: changes[name][0])
        out.append(f"{mode:6} {check:6} {kind:6} {len(nets):5} nets  {summary([changes[name] for name in nets])}"
                   f"   largest on {largest}")
    out.append("")

    # PROTECTED NETS
    out.append("ADDED CAPACITANCE ON PROTECTED NETS (nominal extraction)")
    for name in PROTECTED:
        members = [net for net, kind in net_class.items() if kind == name and net in changes]
        if not members:
            fail(f"no extracted net of class {name}")
        largest = max(members, key=lambda net: changes[net][0])
        steepest = max(members, key=lambda net: changes[net][1])
        out.append(f"{name:11} {len(members):5} nets  {summary([changes[net] for net in members])}")
        out.append(f"{'':11} largest {changes[largest][0]:.2f} fF on {largest}; "
                   f"largest share {changes[steepest][1]:.1f} % on {steepest}")
    out.append("")

    # CLOCKS
    out.append("CLOCK INSERTION AT REGISTER CLOCK PINS (ns)")
    out.append(f"{'mode':6} {'corner':16} {'clock':8} {'mean':>7} {'mean fill':>9} {'skew':>7} {'skew fill':>9} {'largest pin shift':>18}")
    for mode in MODES:
        for corner in CORNERS:
            bare_run = sessions["nofill", mode, corner]["latency"]
            fill_run = sessions["fill", mode, corner]["latency"]
            for clock in sorted(bare_run):
                before = bare_run[clock]
                after = fill_run.get(clock, {})
                pins = [pin for pin in before if pin in after]
                if not pins:
                    fail(f"{clock} has no register with fill in {mode} {corner}")
                mean_before = sum(before[pin] for pin in pins) / len(pins)
                mean_after = sum(after[pin] for pin in pins) / len(pins)
                skew_before = max(before[pin] for pin in pins) - min(before[pin] for pin in pins)
                skew_after = max(after[pin] for pin in pins) - min(after[pin] for pin in pins)
                shift = max(abs(after[pin] - before[pin]) for pin in pins)
                out.append(f"{mode:6} {corner:16} {clock:8} {mean_before:7.4f} {mean_after:9.4f} "
                           f"{skew_before:7.4f} {skew_after:9.4f} {shift:18.4f}")
    out.append("")

    # NETS TO KEEP FILL AWAY FROM
    # Where fill takes a slack negative or more than half of the worst, every
    # path that ends below half the worst slack with fill, with the change of
    # its arrival, required time and clock skew, and the nets along it.
    spacing = {}
    for mode, corner, check, limit in flagged:
        out.append(f"PATHS BELOW {limit:.4f} ns WITH FILL, {mode} mode, {corner}, {check} (changes in ns)")
        out.append(f"{'slack':>8} {'arrival':>8} {'required':>8} {'skew':>8}  endpoint")
        before = {entry["endpoint"]: entry for entry in sessions["nofill", mode, corner]["path"][check]}
        for entry in sessions["fill", mode, corner]["path"][check]:
            if entry["slack"] >= limit:
                continue
            old = before.get(entry["endpoint"])
            if old is None:
                out.append(f"{entry['slack']:8.4f} {'':>8} {'':>8} {'':>8}  {entry['endpoint']} (not among the worst without fill)")
            else:
                out.append(f"{entry['slack'] - old['slack']:+8.4f} {entry['arrival'] - old['arrival']:+8.4f} "
                           f"{entry['required'] - old['required']:+8.4f} {entry['skew'] - old['skew']:+8.4f}  {entry['endpoint']}")
            for kind in ("data", "clock"):
                for name in entry[kind]:
                    if name in changes:
                        spacing[name] = (kind, *changes[name])
        out.append("")
    if flagged:
        with open(os.path.join(work, "spacing_nets.txt"), "w") as listing:
            listing.write("".join(f"{name} {spacing[name][0]}\n" for name in sorted(spacing)))
        out.append(f"NETS ON THOSE PATHS ({len(spacing)}, all in spacing_nets.txt), largest added capacitance first")
        for name in sorted(spacing, key=lambda net: spacing[net][1], reverse=True)[:20]:
            kind, femto, percent = spacing[name]
            out.append(f"{femto:7.2f} fF {percent:5.1f} %  {kind:5}  {name}")
        out.append("")

    # VERDICT
    for line in verdicts:
        out.append(line)
    negative = any(line.startswith("negative") for line in verdicts)
    out.append(f"fill_timing: {'not covered' if negative else 'covered'} by the slack")
    print("\n".join(out))
    return 1 if negative else 0


if __name__ == "__main__":
    sys.exit(main())
