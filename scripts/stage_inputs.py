#!/usr/bin/env python3
"""Digest of a level's build inputs"""

import argparse
import glob
import hashlib
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

COMMON = ["Makefile", "rtl/common/*.sv", "flow/common/*"]
LEVELS = {
    "rfi_partition": COMMON + [
        "mk/partition.mk",
        "rtl/partition/*.sv",
        "flow/rfi_partition/*",
        "constraints/rfi_partition.*",
    ],
    "gastropod_rfi": COMMON + [
        "mk/top.mk",
        "rtl/top/*.sv",
        "eco/*_rtl.patch",
        "mk/eco.mk",
        "flow/gastropod_rfi/*",
        "constraints/gastropod_rfi.*",
    ],
}

# Views of the partition that the top is laid out on, and the GDS that its own GDS takes
PARTITION_VIEWS = [
    "{views}/rfi_partition.lef",
    "{views}/rfi_partition_slow.lib",
    "{views}/rfi_partition_typ.lib",
    "{views}/rfi_partition_fast.lib",
]
PARTITION_GDS = "{results}/6_final.gds"

TOOLS = [["openroad", "-version"], ["yosys", "-V"]]


def tool_versions():
    lines = []
    for command in TOOLS:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        if result.returncode != 0 or not result.stdout.strip():
            sys.exit(f"stage_inputs: '{' '.join(command)}' gave no version")
        lines.append(result.stdout.strip().splitlines()[0])
    lines.append(os.environ.get("FLOW_HOME", ""))
    lines.append(os.environ.get("PDK_ROOT", ""))
    return lines


def input_files(level, variant, build, views, layout_only):
    files = []
    for pattern in LEVELS[level]:
        matches = sorted(path for path in glob.glob(os.path.join(ROOT, pattern)) if os.path.isfile(path))
        if not matches:
            sys.exit(f"stage_inputs: nothing matches {pattern}")
        files.extend(matches)
    if level == "gastropod_rfi":
        results = os.path.join(build, "rfi_partition", "results", "ihp-sg13g2", "rfi_partition", variant)
        patterns = PARTITION_VIEWS if layout_only else PARTITION_VIEWS + [PARTITION_GDS]
        for pattern in patterns:
            path = pattern.format(views=views, results=results)
            if not os.path.isfile(path):
                sys.exit(f"stage_inputs: the partition view {path} is missing")
            files.append(path)
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--variant", default="base")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "flow"))
    parser.add_argument("--views", default=os.path.join(ROOT, "views", "rfi_partition_1.6"),
                        help="partition views that the top is laid out on")
    parser.add_argument("--layout", action="store_true", help="leave out the partition's GDS")
    parser.add_argument("--list", action="store_true", help="print the files instead of the digest")
    args = parser.parse_args()

    files = input_files(args.level, args.variant, args.build, os.path.abspath(args.views), args.layout)
    if args.list:
        print("\n".join(os.path.relpath(path, ROOT) for path in files))
        return

    # Hash names and contents, never dates
    digest = hashlib.sha256()
    for line in tool_versions():
        digest.update(line.encode() + b"\n")
    for path in files:
        name = os.path.relpath(path, ROOT) if path.startswith(ROOT) else os.path.basename(path)
        digest.update(name.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    print(digest.hexdigest())


if __name__ == "__main__":
    main()
