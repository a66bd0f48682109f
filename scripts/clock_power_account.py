#!/usr/bin/env python3
# Clock network power account

import argparse
import csv
import json
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

PARTS = [
    ("a", "root and distribution"),
    ("b", "register-bank clock gates"),
    ("c", "gated branches"),
    ("d", "ungated branch"),
    ("e", "macro clock gates and below"),
    ("f", "hclk network"),
    ("g", "other clock-group cells"),
]

# Sign-off's clock group sum and the parts' sum must agree to this fraction
TOLERANCE = 0.005

HERE = os.path.dirname(os.path.abspath(__file__))


def progress(text):
    print(f"account: {text}", flush=True)


def fail(text):
    print(f"account: FAIL {text}", flush=True)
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


def read_dump(path):
    masters = {}
    nets = {}
    # Drop the database's name escapes, which sign-off's tables leave out
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.rstrip("\n").replace("\\", "").split("\t")
            if fields[0] == "I" and len(fields) == 4:
                masters[fields[1]] = fields[2]
            elif fields[0] == "N" and len(fields) >= 3:
                drivers, loads = [], []
                for token in fields[3:]:
                    inst, pin, direction = token.rsplit("|", 2)
                    if inst == "PORT":
                        # An input port drives its net
                        (drivers if direction == "I" else loads).append((inst, pin))
                    else:
                        (drivers if direction == "O" else loads).append((inst, pin))
                nets[fields[1]] = (drivers, loads)
            else:
                fail(f"{path}:{number}: unparsed line")
    return masters, nets


class ClockNetwork:
    def __init__(self, masters, nets):
        self.masters = masters
        self.nets = nets
        self.outputs = defaultdict(list)
        for net, (drivers, _) in nets.items():
            for inst, pin in drivers:
                if inst != "PORT":
                    self.outputs[inst].append(net)
        self.domain = {}
        self.parent = {}
        self.children = defaultdict(list)
        self.sinks = defaultdict(Counter)
        self.own_sinks = defaultdict(Counter)
        self.gate_sinks = defaultdict(Counter)
        self.order = []

    # Walk from a clock port through buffers, inverters and gates
    def trace(self, port):
        net = None
        for name, (drivers, _) in self.nets.items():
            if ("PORT", port) in drivers:
                net = name
                break
        if net is None:
            fail(f"clock port {port} not found in the database")
        stack = [(net, None)]
        while stack:
            net, parent = stack.pop()
            for inst, pin in self.nets[net][1]:
                if inst == "PORT":
                    continue
                kind = kind_of(self.masters.get(inst, ""))
                if kind == "register" or kind == "macro":
                    self.sinks[parent][(kind, pin)] += 1
                    self.own_sinks[parent][(kind, pin)] += 1
                    continue
                if kind == "gate" and pin != "CLK":
                    continue
                if inst in self.domain:
                    continue
                self.domain[inst] = port
                self.parent[inst] = parent
                self.children[parent].append(inst)
                self.order.append(inst)
                for out_net in self.outputs[inst]:
                    stack.append((out_net, inst))

    # Sum the sinks below each cell, and the gates below it
    def summarise(self):
        for inst in reversed(self.order):
            parent = self.parent[inst]
            if kind_of(self.masters[inst]) == "gate":
                self.gate_sinks[parent]["gate"] += 1
            else:
                for key, count in self.gate_sinks[inst].items():
                    self.gate_sinks[parent][key] += count
            for key, count in self.sinks[inst].items():
                if kind_of(self.masters[inst]) != "gate":
                    self.sinks[parent][key] += count

    def below_gate(self, inst):
        parent = self.parent[inst]
        while parent is not None:
            if kind_of(self.masters[parent]) == "gate":
                return parent
            parent = self.parent[parent]
        return None

    def gate_feeds_macro(self, gate):
        return any(kind == "macro" for kind, _ in self.sinks[gate])

    def drives_nothing(self, inst):
        return all(not self.nets[net][1] for net in self.outputs[inst])

    # Give each cell of the clock network its part
    def classify(self):
        part = {}
        for inst in self.order:
            kind = kind_of(self.masters[inst])
            if self.domain[inst] != "clk":
                part[inst] = "f"
                continue
            gate = self.below_gate(inst)
            if kind == "gate":
                part[inst] = "e" if self.gate_feeds_macro(inst) else "b"
                if gate is not None:
                    progress(f"note: gate {inst} sits below gate {gate}")
            elif gate is not None:
                part[inst] = "e" if self.gate_feeds_macro(gate) else "c"
            elif self.gate_sinks[inst]["gate"] > 0:
                part[inst] = "a"
            elif sum(self.sinks[inst].values()) > 0:
                part[inst] = "d"
            else:
                # A cell with no sink below takes its driver's part
                parent = self.parent[inst]
                part[inst] = part[parent] if parent is not None else "a"
        return part


def read_power(folder):
    table = os.path.join(folder, "power", "instances.tsv")
    clocks = os.path.join(folder, "power", "clocks.log")
    report = os.path.join(folder, "report.json")
    for path in (table, clocks, report):
        if not os.path.isfile(path):
            fail(f"{path} missing")
    group = []
    with open(clocks) as log:
        for line in log:
            if line.startswith("GROUP clock "):
                group.append(line.split(None, 2)[2].strip())
    if not group:
        fail(f"{clocks} lists no clock group")
    power = {}
    columns = ["internal_w", "switching_w", "leakage_w", "total_w"]
    with open(table) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or "instance" not in header or "total_w" not in header:
            fail(f"{table} has no header with instance and total_w")
        present = [c for c in columns if c in header]
        index = {c: header.index(c) for c in present}
        name_index = header.index("instance")
        for number, row in enumerate(reader, 2):
            if len(row) != len(header):
                fail(f"{table}:{number}: unparsed line")
            try:
                power[row[name_index]] = {c: float(row[index[c]]) for c in present}
            except ValueError:
                fail(f"{table}:{number}: unparsed number")
    with open(report) as handle:
        figures = json.load(handle).get("figures", {})
    if "clock_power_mw" not in figures:
        fail(f"{report} has no clock_power_mw figure")
    return group, power, present, float(figures["clock_power_mw"])


def main():
    parser = argparse.ArgumentParser(description="Clock network power by part")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power", nargs="+", required=True,
                        help="sign-off power folders, as NAME=PATH or PATH")
    parser.add_argument("--out", required=True, help="CSV of part by workload")
    parser.add_argument("--report", help="text report of the account")
    parser.add_argument("--dump", help="netlist dump to write or reuse")
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    # Dump the netlist from the database
    dump = args.dump or os.path.splitext(args.out)[0] + "_netlist.tsv"
    if not (args.dump and os.path.isfile(dump)):
        progress(f"dumping {args.odb}")
        env = dict(os.environ, ACCOUNT_ODB=args.odb, ACCOUNT_DUMP=dump)
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", args.threads,
             os.path.join(HERE, "clock_power_account.tcl")],
            env=env, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or not os.path.isfile(dump):
            print(result.stderr, end="")
            fail("netlist dump failed")
    masters, nets = read_dump(dump)
    progress(f"{len(masters)} cells and {len(nets)} nets read")

    # Trace and classify the clock network
    network = ClockNetwork(masters, nets)
    network.trace("clk")
    network.trace("hclk")
    network.summarise()
    part = network.classify()
    progress(f"{len(part)} clock network cells traced from clk and hclk")

    lines = []
    lines.append("Clock network by part")
    lines.append("")
    lines.append(f"{'part':<34} {'cells':>6} {'dummy':>6} {'delay':>6} {'adjust':>7}  masters")
    for key, title in PARTS[:-1]:
        members = [inst for inst, value in part.items() if value == key]
        masters_here = Counter(masters[inst] for inst in members)
        dummies = sum(1 for inst in members if network.drives_nothing(inst))
        delays = sum(1 for inst in members if inst.startswith("delaybuf"))
        adjusts = sum(1 for inst in members if inst.startswith("clkadjust"))
        listing = ", ".join(f"{m} {n}" for m, n in sorted(masters_here.items()))
        lines.append(f"({key}) {title:<30} {len(members):>6} {dummies:>6} {delays:>6} {adjusts:>7}  {listing}")
    lines.append("")
    for port in ("clk", "hclk"):
        ungated = Counter()
        for inst, domain in network.domain.items():
            if domain == port and kind_of(masters[inst]) != "gate" and network.below_gate(inst) is None:
                for (kind, pin), count in network.own_sinks[inst].items():
                    ungated[f"{kind} {pin}"] += count
        listing = ", ".join(f"{key} {count}" for key, count in sorted(ungated.items())) or "none"
        lines.append(f"Sinks on {port} with no clock gate above them: {listing}")

    # Sum sign-off's power by part for each run
    rows = []
    failures = []
    table = defaultdict(dict)
    workloads = []
    for entry in args.power:
        name, _, folder = entry.rpartition("=")
        if not name:
            name = os.path.basename(os.path.normpath(folder)).replace("power-", "")
        workloads.append(name)
        progress(f"reading sign-off power of {name} from {folder}")
        group, power, columns, figure = read_power(folder)
        sums = defaultdict(lambda: defaultdict(float))
        counts = Counter()
        other = []
        missing = []
        for inst in group:
            key = part.get(inst, "g")
            if key == "g":
                other.append(inst)
            if inst not in power:
                missing.append(inst)
                counts[key] += 1
                continue
            for column in columns:
                sums[key][column] += power[inst][column] * 1e3
            counts[key] += 1
        group_set = set(group)
        outside = [inst for inst in part if inst not in group_set]
        total = sum(sums[key]["total_w"] for key, _ in PARTS)
        error = abs(total - figure) / figure if figure else float("inf")
        status = "pass" if error <= TOLERANCE and not missing else "FAIL"
        lines.append("")
        lines.append(f"Run {name} ({folder})")
        lines.append(f"  clock group {len(group)} cells, parts sum {total:.4f} mW, "
                     f"clock_power_mw {figure:.4f} mW, difference {100 * error:.3f}% "
                     f"(limit {100 * TOLERANCE:.1f}%): {status}")
        if missing:
            lines.append(f"  {len(missing)} clock-group cells have no line in instances.tsv, "
                         f"first {', '.join(missing[:5])}")
        lines.append(f"  traced cells outside sign-off's clock group: {len(outside)}"
                     + (f" ({', '.join(sorted(outside)[:10])})" if outside else ""))
        lines.append(f"  other clock-group cells (g): {len(other)}"
                     + (" (" + ", ".join(inst + " " + masters.get(inst, "?") for inst in sorted(other)) + ")"
                        if other else ""))
        if status != "pass":
            failures.append(f"{name}: parts sum {total:.4f} mW against clock_power_mw {figure:.4f} mW"
                            f" ({100 * error:.3f}%), {len(missing)} clock-group cells without power")
        for key, title in PARTS:
            table[key][name] = sums[key]["total_w"]
            row = {"part": key, "title": title, "workload": name, "cells": counts[key]}
            for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
                label = column.replace("_w", "_mw")
                row[label] = f"{sums[key][column]:.6f}" if column in columns else ""
            rows.append(row)
        rows.append({"part": "sum", "title": "parts", "workload": name, "cells": len(group),
                     "internal_mw": "", "switching_mw": "", "leakage_mw": "",
                     "total_mw": f"{total:.6f}"})
        rows.append({"part": "signoff", "title": "clock_power_mw", "workload": name, "cells": "",
                     "internal_mw": "", "switching_mw": "", "leakage_mw": "",
                     "total_mw": f"{figure:.6f}"})
        table["sum"][name] = total
        table["signoff"][name] = figure

    # Print the table
    lines.append("")
    lines.append("Clock power by part (mW)")
    lines.append("")
    lines.append(f"{'part':<34}" + "".join(f"{name:>12}" for name in workloads))
    for key, title in PARTS + [("sum", "sum of parts"), ("signoff", "clock_power_mw")]:
        label = f"({key}) {title}" if len(key) == 1 else title
        lines.append(f"{label:<34}" + "".join(f"{table[key][name]:>12.4f}" for name in workloads))
    text = "\n".join(lines) + "\n"
    print(text, end="")

    # Write the CSV and the report
    with open(args.out, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["part", "title", "workload", "cells", "internal_mw",
                                                    "switching_mw", "leakage_mw", "total_mw"])
        writer.writeheader()
        writer.writerows(rows)
    progress(f"table written to {args.out}")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
        progress(f"report written to {args.report}")

    if failures:
        for failure in failures:
            print(f"account: FAIL {failure}")
        sys.exit(1)
    progress("cross-check against sign-off passed")


if __name__ == "__main__":
    main()
