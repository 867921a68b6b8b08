#!/usr/bin/env python3
"""Points a patched copy's design.json at the copy's own sources, model and cases."""

import json
import os
import sys


def main():
    copy = sys.argv[1].rstrip("/")
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    def moved(name):
        return os.path.join(copy, name)

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["model"] = moved(design["model"])

    # The bench runs from the repository root and reads the cases under +cases.
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{arguments} +cases={moved('tests/cases')}" for arguments in bench["plusargs"]]

    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(name):
            sys.exit(f"design_copy: {name} is missing from the copy")

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
