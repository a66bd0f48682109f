#!/usr/bin/env python3
# Worst setup and hold paths of a sign-off run

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write the worst setup and hold paths of a sign-off run")
parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with the slack check")
parser.add_argument("--run", required=True, help="run name for the header")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def worst_path(path):
    if not os.path.isfile(path):
        sys.exit(f"final_paths: FAIL, no report at {path}")
    text = open(path).read()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    found = []
    for block in blocks:
        match = re.search(r"(?m)^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            sys.exit(f"final_paths: FAIL, a path in {path} has no slack line")
        found.append((float(match.group(1)), block.rstrip() + "\n"))
    if not found:
        sys.exit(f"final_paths: FAIL, no path in {path}")
    return min(found)


sections = []
for mode in ("func", "shift"):
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        report = os.path.join(args.signoff, "timing", mode, corner, f"{check}.rpt")
        slack, block = worst_path(report)
        print(f"final_paths: {mode} {check} at {corner}, worst slack {slack:.4f} ns")
        sections.append(f"Worst {check} path, {mode} at {corner}, slack {slack:.4f} ns\n\n{block}")

with open(args.out, "w") as out:
    out.write(f"Worst paths of run {args.run}, from sign-off's timing reports\n")
    out.write(f"(timing/MODE/CORNER/setup.rpt and hold.rpt), written by scripts/final_paths.py\n\n")
    out.write("\n".join(sections))
print(f"final_paths: written to {args.out}")
