#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Point the patched copy's design.json at the copy, and write its file list.")
    parser.add_argument("copy", help="folder of the copy, relative to the repository root")
    parser.add_argument("file_list", help="simulator file list to write")
    args = parser.parse_args()

    copy = os.path.normpath(args.copy)
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    if any(name.startswith(copy + "/") for name in design["files"]):
        sys.exit("%s already names the copy's files" % path)

    # Paths of design.json are taken from the repository root, and the bench reads its
    # vectors from the folder it runs in, so every run names the copy's vectors.
    def moved(name):
        return os.path.join(copy, name)

    bench = design["bench"]
    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = ["%s +cases=%s" % (entry, moved("tests/cases")) for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    for name in design["files"] + bench["files"] + bench["data"] + [design["spec"], design["model"]]:
        if not os.path.exists(name):
            sys.exit("%s names %s, which does not exist" % (path, name))
    with open(path, "w") as handle:
        handle.write(json.dumps(design, indent=2) + "\n")

    # Options of the bench's own list (kit models, defines), then the copy's sources
    options = []
    with open(os.path.join(copy, "tb", "efov_tb.f")) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith(("-", "+")) and not line.startswith("-f "):
                options.append(line)
    with open(args.file_list, "w") as handle:
        handle.write("\n".join(options + design["files"] + bench["files"]) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
