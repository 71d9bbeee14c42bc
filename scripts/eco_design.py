#!/usr/bin/env python3
"""Design file of the patched copy"""

import json
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: eco_design.py COPY")
    copy = os.path.abspath(sys.argv[1])
    path = os.path.join(copy, "design.json")
    with open(path) as handle:
        design = json.load(handle)

    # Name the copy's files from the project's root, where sign-off runs
    prefix = os.path.relpath(copy, ROOT)
    if prefix.startswith(".."):
        sys.exit(f"eco_design: {copy} is not inside {ROOT}")

    def moved(name):
        moved_name = os.path.join(prefix, name)
        if not os.path.exists(os.path.join(ROOT, moved_name)):
            sys.exit(f"eco_design: {moved_name} is missing")
        return moved_name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]
    design["model"] = moved(design["model"])

    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {os.path.relpath(path, ROOT)} names {len(design['files'])} RTL files under {prefix}")


if __name__ == "__main__":
    main()
