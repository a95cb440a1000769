"""Prefix the paths of a patched copy's design description.

The ECO's patched copy of the RTL, model, testbench and cases lives under a
build folder, while the synthesis, the simulator and the sign-off command read
the design description from the project's root. This rewrites the copy's file
lists so that each path names the copy, and leaves the specification, which
stays in doc/, as it is.

    python3 scripts/eco_copy.py COPY_FOLDER
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1].rstrip("/")
    path = os.path.join(folder, "design.json")
    design = json.load(open(path))

    def prefix(name):
        full = os.path.join(folder, name)
        if not os.path.exists(full):
            sys.exit(f"eco_copy: {full} is missing from the patched copy")
        return full

    design["files"] = [prefix(name) for name in design["files"]]
    design["inc"] = [prefix(name) for name in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [prefix(name) for name in bench["files"]]
    bench["inc"] = [prefix(name) for name in bench.get("inc", [])]
    bench["data"] = [prefix(name) for name in bench.get("data", [])]
    design["model"] = prefix(design["model"])
    json.dump(design, open(path, "w"), indent=2)
    open(path, "a").write("\n")
    print(f"eco_copy: {path} names {len(design['files'])} RTL files of the copy")


if __name__ == "__main__":
    main()
