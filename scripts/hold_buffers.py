#!/usr/bin/env python3
# Hold buffer census

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

STAGES = [
    ("cts_tree", "5_cts_tree.odb", "tree as built"),
    ("cts", "5_cts.odb", "CTS"),
    ("grt", "5_grt.odb", "global route"),
    ("final", "6_final.odb", "ECO"),
]

# Hold repair names its buffers hold<N>
HOLD_NAME = re.compile(r"^hold\d+$")

HERE = os.path.dirname(os.path.abspath(__file__))


def progress(text):
    print(f"hold: {text}", flush=True)


def fail(text):
    print(f"hold: FAIL {text}", flush=True)
    sys.exit(1)


def kind_of(master):
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fakeregfile"):
        return "macro"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master):
        return "register"
    if re.match(r"(BUF|HB|INV|CKINV)", master):
        return "buffer"
    return "logic"


class Netlist:
    def __init__(self, path):
        self.masters = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I" and len(fields) == 4:
                    self.masters[fields[1]] = fields[2]
                elif fields[0] == "N" and len(fields) >= 3:
                    net = fields[1]
                    for token in fields[3:]:
                        inst, pin, direction = token.rsplit("|", 2)
                        driving = direction == "I" if inst == "PORT" else direction == "O"
                        if driving:
                            self.drivers[net] = (inst, pin)
                        else:
                            self.loads[net].append((inst, pin))
                        self.pin_net[(inst, pin)] = net
                else:
                    fail(f"{path}:{number}: unparsed line")
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        for (inst, pin), net in self.pin_net.items():
            if inst == "PORT":
                continue
            if self.drivers.get(net) == (inst, pin):
                self.outputs[inst].append(net)
            else:
                self.inputs[inst].append((pin, net))
        self.gate_cache = {}

    def kind(self, inst):
        if inst == "PORT":
            return "port"
        return kind_of(self.masters.get(inst, ""))

    # Follow a pin up through buffers and inverters to the first other driver
    def source(self, inst, pin):
        net = self.pin_net.get((inst, pin))
        passed = []
        for _ in range(256):
            if net is None or net not in self.drivers:
                return None, passed
            driver = self.drivers[net]
            if self.kind(driver[0]) != "buffer":
                return driver, passed
            passed.append(driver[0])
            net = self.inputs[driver[0]][0][1] if self.inputs[driver[0]] else None
        return None, passed

    # Find the clock gate above a register or macro
    def clock_gate(self, inst):
        if inst in self.gate_cache:
            return self.gate_cache[inst]
        kind = self.kind(inst)
        if kind == "macro":
            gate = "macro"
        elif kind != "register":
            gate = "none"
        else:
            driver, _ = self.source(inst, "CLK")
            if driver is None:
                gate = "unclocked"
            elif driver[0] == "PORT":
                gate = f"ungated {driver[1]}"
            elif self.kind(driver[0]) == "gate":
                gate = driver[0]
            else:
                gate = f"logic {driver[0]}"
        self.gate_cache[inst] = gate
        return gate

    # Follow a net down through buffers and inverters to the first other loads
    def sinks(self, net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if inst != "PORT" and self.kind(inst) == "buffer":
                    stack.extend(self.outputs[inst])
                else:
                    found.append((inst, pin))
        return found

    # Collect the registers that start the logic cone behind a pin
    def launch_registers(self, inst, pin, limit=3000):
        starts = set()
        stack = [(inst, pin)]
        seen = set()
        while stack and len(seen) < limit:
            cell, cell_pin = stack.pop()
            driver, _ = self.source(cell, cell_pin)
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            kind = self.kind(driver[0])
            if kind in ("register", "macro"):
                starts.add(driver[0])
            elif kind == "port":
                starts.add("PORT")
            elif kind == "logic":
                for input_pin, _ in self.inputs[driver[0]]:
                    stack.append((driver[0], input_pin))
        return starts, len(seen) >= limit

    # Collect the register and macro pins that a net reaches through logic
    def capture_pins(self, net, limit=3000):
        found = set()
        stack = [net]
        seen = set()
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                kind = self.kind(inst)
                if kind in ("register", "macro"):
                    found.add((inst, pin))
                elif kind in ("buffer", "logic"):
                    stack.extend(self.outputs[inst])
        return sorted(found), len(seen) >= limit


def gate_of_starts(netlist, starts):
    gates = sorted({netlist.clock_gate(s) if s != "PORT" else "input port" for s in starts})
    if not gates:
        return "none"
    if len(gates) == 1:
        return gates[0]
    return f"mixed ({len(gates)} gates)"


def main():
    parser = argparse.ArgumentParser(description="Hold buffer census by stage, cause and clock gate pair")
    parser.add_argument("--results", help="flow results folder with the stage databases")
    parser.add_argument("--stage", nargs=2, action="append", metavar=("NAME", "ODB"),
                        help="stage name (cts_tree, cts, grt, final) and database")
    parser.add_argument("--dumps", required=True, help="folder for the netlist dumps")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--csv", required=True, help="CSV of every hold buffer")
    parser.add_argument("--reuse", action="store_true", help="reuse existing dumps")
    args = parser.parse_args()

    stages = {}
    for name, odb, _ in STAGES:
        if args.results:
            stages[name] = os.path.join(args.results, odb)
    for name, odb in args.stage or []:
        stages[name] = odb
    missing = [name for name, _, _ in STAGES if name not in stages]
    if missing:
        fail(f"no database for stage {', '.join(missing)}")

    # Dump the stage databases
    os.makedirs(args.dumps, exist_ok=True)
    if not (args.reuse and all(os.path.isfile(os.path.join(args.dumps, f"{n}.tsv")) for n in stages)):
        pairs = " ".join(f"{name} {stages[name]}" for name, _, _ in STAGES)
        env = dict(os.environ, HOLD_DUMPS=args.dumps, HOLD_STAGES=pairs)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 os.path.join(HERE, "hold_buffers.tcl")], env=env)
        if result.returncode != 0:
            fail("stage dump failed")

    netlists = {}
    for name, _, _ in STAGES:
        netlists[name] = Netlist(os.path.join(args.dumps, f"{name}.tsv"))
        progress(f"{name}: {len(netlists[name].masters)} cells read")

    # Attribute every hold buffer to the stage that added it
    final = netlists["final"]
    first_seen = {}
    for name, _, label in STAGES:
        for inst in netlists[name].masters:
            if HOLD_NAME.match(inst) and inst not in first_seen:
                first_seen[inst] = label
    removed = Counter(first_seen[inst] for inst in first_seen if inst not in final.masters)
    buffers = sorted((inst for inst in final.masters if HOLD_NAME.match(inst)),
                     key=lambda name: int(name[4:]))
    masters = Counter(final.masters[inst] for inst in buffers)
    not_buffers = [inst for inst in buffers if final.kind(inst) != "buffer"]
    if not_buffers:
        fail(f"hold-named cells that are not buffers: {', '.join(not_buffers[:10])}")
    progress(f"{len(buffers)} hold buffers in the final database")
    unnamed = [inst for inst, master in final.masters.items() if master.startswith("HB") and not HOLD_NAME.match(inst)]
    if unnamed:
        progress(f"note: {len(unnamed)} hold cells not named hold<N>, not counted: {', '.join(unnamed[:10])}")

    # Sort each hold buffer by cause and clock gate pair
    records = []
    chains_seen = {}
    for inst in buffers:
        driver, passed = final.source(inst, "A")
        top = passed[-1] if passed else inst
        chain = [inst] + passed
        out_net = final.outputs[inst][0] if final.outputs[inst] else None
        endpoints = final.sinks(out_net) if out_net else []
        capture = [(cell, pin) for cell, pin in endpoints if final.kind(cell) in ("register", "macro")]
        other = [(cell, pin) for cell, pin in endpoints if final.kind(cell) not in ("register", "macro")]
        scan = [(cell, pin) for cell, pin in capture
                if pin == "SI" and final.masters[cell].startswith("SDFH")]
        launch_kind = final.kind(driver[0]) if driver else "none"
        if scan and len(scan) == len(endpoints) and launch_kind == "register" and driver[1] in ("Q", "QN"):
            cause = "scan shift"
        elif scan and len(scan) == len(endpoints):
            cause = f"scan shift from {launch_kind}"
        elif scan:
            cause = "scan shift and functional"
        elif capture and not other:
            cause = "functional"
        elif capture:
            cause = "functional, also into logic"
        elif other and all(cell == "PORT" for cell, _ in other):
            cause = "output port"
        elif other:
            cause = "functional, through logic"
            capture, _ = final.capture_pins(out_net)
        else:
            cause = "no load"

        # Find the launch gate, through logic where the driver is a gate
        if driver is None:
            launch = "none"
        elif launch_kind in ("register", "macro"):
            launch = final.clock_gate(driver[0])
        elif launch_kind == "port":
            launch = "input port"
        else:
            starts, capped = final.launch_registers(top, "A")
            launch = gate_of_starts(final, starts) + (" (cone capped)" if capped else "")
        capture_gates = sorted({final.clock_gate(cell) for cell, _ in capture}) or ["none"]
        capture_gate = capture_gates[0] if len(capture_gates) == 1 else f"mixed ({len(capture_gates)} gates)"
        records.append({
            "buffer": inst, "master": final.masters[inst], "stage": first_seen[inst], "cause": cause,
            "launch": f"{driver[0]}/{driver[1]}" if driver else "", "launch_gate": launch,
            "capture": " ".join(f"{c}/{p}" for c, p in endpoints[:4]) + (" ..." if len(endpoints) > 4 else ""),
            "capture_gate": capture_gate, "same_gate": "yes" if launch == capture_gate else "no",
            "chain_length": len(chain),
        })
    progress(f"{len(records)} hold buffers sorted")

    # Count the Q to SI hops of the scan chains
    hops = 0
    crossing = 0
    crossing_pairs = Counter()
    for inst, master in final.masters.items():
        if not master.startswith("SDFH"):
            continue
        driver, _ = final.source(inst, "SI")
        if driver is None or final.kind(driver[0]) != "register" or driver[1] not in ("Q", "QN"):
            continue
        hops += 1
        launch = final.clock_gate(driver[0])
        capture = final.clock_gate(inst)
        if launch != capture:
            crossing += 1
            crossing_pairs[(launch, capture)] += 1

    # Write the tables
    lines = []
    causes = sorted({r["cause"] for r in records})
    labels = [label for _, _, label in STAGES]
    by_stage = Counter((r["stage"], r["cause"]) for r in records)
    lines.append("Hold buffers by stage and cause")
    lines.append("")
    lines.append(f"{'stage':<16}" + "".join(f"{c:>28}" for c in causes) + f"{'all':>8}")
    for label in labels:
        counts = [by_stage[(label, c)] for c in causes]
        if sum(counts) == 0 and label == "tree as built":
            continue
        lines.append(f"{label:<16}" + "".join(f"{n:>28}" for n in counts) + f"{sum(counts):>8}")
    totals = [sum(by_stage[(label, c)] for label in labels) for c in causes]
    lines.append(f"{'all':<16}" + "".join(f"{n:>28}" for n in totals) + f"{sum(totals):>8}")
    lines.append("")
    lines.append("Hold buffer masters: " + ", ".join(f"{m} {n}" for m, n in masters.most_common()))
    lines.append("Hold buffers added and removed again before the final database: "
                 + (", ".join(f"{s} {n}" for s, n in removed.items()) or "none"))
    chained = Counter(r["chain_length"] for r in records)
    lines.append("Buffers and inverters between launch pin and hold buffer output: "
                 + ", ".join(f"{k}: {n}" for k, n in sorted(chained.items())))

    lines.append("")
    lines.append("Most common clock gate pairs (launch gate, capture gate)")
    lines.append("")
    lines.append(f"{'count':>6} {'scan':>6} {'func':>6}  launch -> capture")
    pairs = Counter((r["launch_gate"], r["capture_gate"]) for r in records)
    scan_pairs = Counter((r["launch_gate"], r["capture_gate"]) for r in records if r["cause"].startswith("scan"))
    for (launch, capture), count in pairs.most_common(20):
        lines.append(f"{count:>6} {scan_pairs[(launch, capture)]:>6} {count - scan_pairs[(launch, capture)]:>6}"
                     f"  {launch} -> {capture}")

    lines.append("")
    lines.append("Launch and capture under the same clock gate")
    lines.append("")
    lines.append(f"{'cause':<30}{'same':>8}{'different':>11}")
    for cause in causes:
        same = sum(1 for r in records if r["cause"] == cause and r["same_gate"] == "yes")
        total = sum(1 for r in records if r["cause"] == cause)
        lines.append(f"{cause:<30}{same:>8}{total - same:>11}")

    lines.append("")
    lines.append("Scan chain stitch order")
    lines.append("")
    fraction = 100.0 * crossing / hops if hops else 0.0
    lines.append(f"Q to SI hops {hops}, crossing from one clock gate's group to another {crossing} ({fraction:.1f}%)")
    lines.append("Most common crossings:")
    for (launch, capture), count in crossing_pairs.most_common(10):
        lines.append(f"{count:>6}  {launch} -> {capture}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(records[0].keys()) if records else ["buffer"])
        writer.writeheader()
        writer.writerows(records)
    summary = os.path.splitext(args.csv)[0] + "_summary.csv"
    with open(summary, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["table", "first", "second", "count"])
        for (label, cause), count in sorted(by_stage.items()):
            writer.writerow(["stage_cause", label, cause, count])
        for (launch, capture), count in pairs.most_common(20):
            writer.writerow(["gate_pair", launch, capture, count])
        for cause in causes:
            same = sum(1 for r in records if r["cause"] == cause and r["same_gate"] == "yes")
            total = sum(1 for r in records if r["cause"] == cause)
            writer.writerow(["same_gate", cause, "same", same])
            writer.writerow(["same_gate", cause, "different", total - same])
        writer.writerow(["scan_hops", "all", "", hops])
        writer.writerow(["scan_hops", "crossing gates", "", crossing])
    progress(f"report written to {args.out}, buffers to {args.csv}, tables to {summary}")


if __name__ == "__main__":
    main()
