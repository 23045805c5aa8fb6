#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    Design description of a patched copy of the tree
# ----------------------------------------------------------------------------
"""Write the copy's design.json with its paths taken from the project root.

Sign-off reads the design and runs the testbench from the project root, so
every path of the copy's own description is given through the copy, and
each testbench run is told where the copy's cases are.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py TREE OUTPUT", file=sys.stderr)
        return 2
    tree, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(tree, "design.json")) as source:
        design = json.load(source)

    def moved(path):
        full = os.path.join(tree, path)
        if not os.path.exists(full):
            raise SystemExit(f"eco_design: FAIL, {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    cases = bench["data"][0].rstrip("/") + "/"
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(output, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")
    print(f"eco_design: {output} names {len(design['files'])} RTL files and "
          f"{len(bench['plusargs'])} runs of {tree}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
