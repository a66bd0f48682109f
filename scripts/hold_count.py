#!/usr/bin/env python3
# Hold buffer count

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist against a limit")
parser.add_argument("--netlist", required=True)
parser.add_argument("--limit", type=int, required=True)
args = parser.parse_args()

# Hold repair names its buffers hold<N> and takes them from the HB cells
cell = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")
count = 0
instances = 0
try:
    with open(args.netlist) as netlist:
        for line in netlist:
            match = cell.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            instances += 1
            if re.fullmatch(r"hold\d+", match.group(2).lstrip("\\")) and match.group(1).startswith("HB"):
                count += 1
except OSError as error:
    print(f"hold_count: FAIL, cannot read {args.netlist}: {error}")
    sys.exit(1)

if instances == 0:
    print(f"hold_count: FAIL, no cell instance found in {args.netlist}")
    sys.exit(1)
print(f"hold_count: {instances} cell instances read from {args.netlist}")
print(f"FIGURE hold_buffers {count}")
if count > args.limit:
    print(f"hold_count: FAIL {count} hold buffers, more than {args.limit}")
    sys.exit(1)
print(f"hold_count: PASS {count} hold buffers, at most {args.limit}")
