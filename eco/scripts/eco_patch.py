#!/usr/bin/env python3
"""Functional ECO patch by signatures"""

import argparse
import json
import os
import random
import re
import sys
import time

import sim_cell_models
import verilog_netlist

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
MACRO_LIBERTY = {"fakeregfile_128x64": f"{PLATFORM}/lib/NLDM/fakeregfile_128x64.lib"}
CONSTANTS = {"1'b0": 0, "1'b1": -1, "1'h0": 0, "1'h1": -1}
BIASES = ((1, "and"), (2, "and"), (3, "and"), (1, "or"), (2, "or"), (3, "or"), (0, None))
started = time.time()


def say(text):
    print(f"eco_patch: [{time.time() - started:5.1f} s] {text}", flush=True)


def fail(text):
    print(f"eco_patch: FAIL, {text}", flush=True)
    sys.exit(1)


# Cell library
class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.clocks = set()
        self.functions = {}
        self.next_state = None
        self.inverted = False
        self.buffer_of = None


def python_function(text, names):
    expression = sim_cell_models.verilog(text, set(names))
    expression = expression.replace("1'b1", "(-1)").replace("1'b0", "0")
    return eval(f"lambda {', '.join(names) if names else ''}: {expression}")


def read_library():
    cells = {}
    for path in sim_cell_models.liberty_files(["LVT", "SLVT"], "SS"):
        cells.update(sim_cell_models.read_cells(path))
    library = {}
    for name, data in cells.items():
        pins = data["pins"]
        inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
        outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
        if data["icg"]:
            cell = Cell(name, "icg")
        elif data["ff"]:
            cell = Cell(name, "register")
        elif data["latch"]:
            cell = Cell(name, "latch")
        elif not inputs and outputs:
            cell = Cell(name, "tie")
        else:
            cell = Cell(name, "logic")
        cell.inputs, cell.outputs = inputs, outputs
        cell.clocks = {pin for pin, group in pins.items() if group.get("clock") == "true"}
        if cell.kind in ("logic", "tie"):
            for pin in outputs:
                cell.functions[pin] = python_function(pins[pin]["function"], inputs)
            if len(inputs) == 1 and len(outputs) == 1 and re.sub(r"\s", "", pins[outputs[0]]["function"]) == inputs[0]:
                cell.buffer_of = inputs[0]
        elif cell.kind == "register":
            group = data["ff"]
            if "clear" in group or "preset" in group:
                cell.kind = "unknown"
                library[name] = cell
                continue
            data_inputs = [pin for pin in inputs if pin not in cell.clocks and pin != group["clocked_on"].strip()]
            cell.next_state = python_function(group["next_state"], data_inputs)
            cell.data_inputs = data_inputs
            probe = {pin: (-1 if pin == "D" else 0) for pin in data_inputs}
            cell.inverted = cell.next_state(**probe) & 1 == 0
            for pin in outputs:
                text = pins[pin]["function"]
                if group["inverse"]:
                    text = re.sub(rf"\b{group['inverse']}\b", f"!{group['state']}", text)
                cell.functions[pin] = python_function(text, [group["state"]])
        library[name] = cell
    for name, path in MACRO_LIBERTY.items():
        cell = Cell(name, "macro")
        with open(path) as stream:
            text = stream.read()
        for _, pin, body in re.findall(r"\b(pin|bus)\s*\(\s*(\w+)\s*\)\s*\{(.*?direction\s*:\s*\w+\s*;[^}]*)", text, flags=re.S):
            direction = re.search(r"direction\s*:\s*(\w+)", body)[1]
            (cell.inputs if direction == "input" else cell.outputs).append(pin)
            if re.search(r"clock\s*:\s*true", body):
                cell.clocks.add(pin)
        library[name] = cell
    return library


# Netlist with one driver for each net
class Design:
    def __init__(self, path, library, label):
        self.label = label
        netlist = verilog_netlist.read(path, "xbar")
        self.inputs = verilog_netlist.port_bits(netlist, "input")
        self.outputs = verilog_netlist.port_bits(netlist, "output")
        alias = {}
        for left, right in netlist.aliases:
            alias[left] = right

        def resolve(net):
            seen = 0
            while net in alias and seen < 100:
                net = alias[net]
                seen += 1
            return net

        self.output_nets = {port: resolve(port) for port in self.outputs}
        self.instances = {}
        self.physical = []
        self.unknown = []
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            connected = {pin: [resolve(net) for net in nets] for pin, nets in pins.items() if nets}
            if cell is None or cell.kind in ("unknown", "latch"):
                (self.unknown if connected else self.physical).append((name, master))
                continue
            self.instances[name] = (cell, connected)
        self.build()
        say(f"{label}: {len(self.instances)} cells, {len(self.physical)} physical cells, {len(self.inputs)} inputs, {len(self.outputs)} outputs")

    # Index drivers and loads
    def build(self):
        self.driver = {}
        self.loads = {}
        self.multiple = []
        for name, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                output = pin in cell.outputs
                for index, net in enumerate(nets):
                    if output:
                        if net in self.driver:
                            self.multiple.append(net)
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for port in self.inputs:
            self.driver[port] = ("", port, 0)

    def registers(self):
        return sorted(name for name, (cell, _) in self.instances.items() if cell.kind == "register")


# Random vectors, the same for a variable in either netlist
# Each seed gives one set of blocks. After the first blocks, a block either
# gives each variable a bias of its own, so that wide AND and OR conditions
# are met now and then, or holds the high bits of each bus at 0, so that
# decoders of small addresses and counts see their values.
class Vectors:
    def __init__(self, count, seeds):
        self.size = count
        self.seeds = list(seeds)
        self.count = count * len(self.seeds)
        self.block = max(64, count // 16)
        self.mask = (1 << self.count) - 1
        self.cache = {}

    def variable(self, key):
        if key in self.cache:
            return self.cache[key]
        bus = re.fullmatch(r"(.*)\[(\d+)\](.*)", key)
        value = 0
        offset = 0
        for seed in self.seeds:
            generator = random.Random(f"{seed}:{key}")
            for number, start in enumerate(range(0, self.size, self.block)):
                width = min(self.block, self.size - start)
                word = generator.getrandbits(width)
                kind = random.Random(f"{seed}:block{number}").random() if number >= 4 else 0
                if kind > 0.6 and bus:
                    low_bits = random.Random(f"{seed}:{bus[1]}{bus[3]}:block{number}").randrange(8)
                    if int(bus[2]) >= low_bits:
                        word = 0
                elif kind > 0:
                    depth, operation = BIASES[generator.randrange(len(BIASES))]
                    for _ in range(depth):
                        other = generator.getrandbits(width)
                        word = word & other if operation == "and" else word | other
                value |= word << (offset + start)
            offset += self.size
        self.cache[key] = value
        return value


# Evaluate every net
# Register states and macro outputs are variables named by instance, and
# scan_en and the held ports are constant. Each net also gets a taint flag
# when it depends on a clock or a held port, so that it is never taken
# as a cut.
def simulate(design, vectors, held, clocks):
    mask = vectors.mask
    value = {}
    taint = {}
    for port in design.inputs:
        base = port.split("[")[0]
        if port in held or base in held:
            value[port] = (-1 if held.get(port, held.get(base)) else 0)
            taint[port] = True
        else:
            value[port] = vectors.variable(f"port:{port}")
            taint[port] = base in clocks
    for net, number in CONSTANTS.items():
        value[net] = number
        taint[net] = False

    def source(net):
        if net in value:
            return None
        entry = design.driver.get(net)
        if entry is None:
            value[net] = vectors.variable(f"undriven:{design.label}:{net}")
            taint[net] = False
            design.undriven.add(net)
            return None
        name, pin, index = entry
        cell, pins = design.instances[name]
        if cell.kind == "register":
            state = vectors.variable(f"register:{name}")
            stored = ~state if cell.inverted else state
            for output in cell.outputs:
                for out_net in pins.get(output, []):
                    value[out_net] = cell.functions[output](stored) & mask
                    taint[out_net] = False
            return None
        if cell.kind == "macro":
            for output in cell.outputs:
                nets = pins.get(output, [])
                for position, out_net in enumerate(nets):
                    value[out_net] = vectors.variable(f"macro:{name}/{output}[{len(nets) - 1 - position}]")
                    taint[out_net] = False
            return None
        if cell.kind == "icg":
            for out_net in pins.get("GCLK", []):
                value[out_net] = vectors.variable(f"gclk:{design.label}:{name}")
                taint[out_net] = True
            return None
        return name

    design.undriven = set()
    for start in list(design.driver):
        if start in value:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in value:
                stack.pop()
                continue
            name = source(net)
            if name is None:
                stack.pop()
                continue
            cell, pins = design.instances[name]
            waiting = [pins[pin][0] for pin in cell.inputs if pin in pins and pins[pin][0] not in value]
            if waiting:
                if len(stack) > 4 * len(design.instances):
                    fail(f"{design.label}: combinational loop through {name}")
                stack.extend(waiting)
                continue
            arguments = {pin: value[pins[pin][0]] if pin in pins else 0 for pin in cell.inputs}
            tainted = any(taint[pins[pin][0]] for pin in cell.inputs if pin in pins)
            for output in cell.outputs:
                for out_net in pins.get(output, []):
                    value[out_net] = cell.functions[output](**arguments) & mask
                    taint[out_net] = tainted
            stack.pop()
    design.value = value
    design.taint = taint


# Points that must agree: register data, clock gate enables, macro inputs, outputs
def clock_sinks(design, net):
    sinks = []
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin, index in design.loads.get(current, []):
            cell, pins = design.instances[name]
            if cell.kind == "logic" and len(cell.outputs) == 1:
                stack.extend(pins.get(cell.outputs[0], []))
            elif cell.kind in ("register", "macro"):
                sinks.append(f"{name}/{pin}")
    return sorted(sinks)


def compare_points(design, inserted):
    value = design.value
    points = {}
    for name, (cell, pins) in design.instances.items():
        if cell.kind == "register":
            arguments = {pin: value[pins[pin][0]] if pin in pins else 0 for pin in cell.data_inputs}
            state = cell.next_state(**arguments)
            points[f"register {name}"] = (~state if cell.inverted else state)
        elif cell.kind == "icg":
            sinks = clock_sinks(design, pins["GCLK"][0]) if "GCLK" in pins else []
            key = sinks[0] if sinks else f"unloaded {design.label} {name}"
            points[f"clock gate of {key}"] = value[pins["ENA"][0]] | value[pins["SE"][0]]
        elif cell.kind == "macro":
            for pin in cell.inputs:
                if pin in cell.clocks:
                    continue
                nets = pins.get(pin, [])
                for position, net in enumerate(nets):
                    points[f"macro {name}/{pin}[{len(nets) - 1 - position}]"] = value[net]
    for port in design.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in inserted):
            continue
        points[f"output {port}"] = value.get(design.output_nets[port], 0)
    return points


def check(reference, candidate, vectors, label):
    mask = vectors.mask
    problems = []
    for key in sorted(set(reference) | set(candidate)):
        if key not in candidate:
            problems.append(f"{key} is missing in the {label}")
        elif key not in reference:
            problems.append(f"{key} is missing in the new netlist")
        elif (reference[key] ^ candidate[key]) & mask:
            problems.append(f"{key} differs")
    return problems


# Copy the new cones into the start netlist
class Patch:
    def __init__(self, start, new, prefix, mask):
        self.start = start
        self.new = new
        self.prefix = prefix
        self.cells = []
        self.nets = []
        self.map = {}
        self.cuts = {}
        self.inverted = {}
        self.inverter_cell = "INVx1_ASAP7_75t_L"
        self.mask = mask
        self.count = mask.bit_length()
        self.index = self.signature_index()

    # Rank the start netlist's nets by signature
    # A net driven by a gate, a register, a macro or a port comes before one
    # behind a buffer, because hold and repair buffers are the first to be
    # swept or resized by a later round. Names break ties.
    def signature_index(self):
        ranked = {}
        for net, signature in self.start.value.items():
            if self.start.taint.get(net) or net in CONSTANTS:
                continue
            entry = self.start.driver.get(net)
            if entry is None:
                continue
            name = entry[0]
            if self.rare(signature) and not (name and self.start.instances[name][0].kind == "tie"):
                continue
            rank = 0
            if name:
                cell = self.start.instances[name][0]
                if cell.kind == "icg":
                    continue
                if cell.buffer_of:
                    rank = 1
            candidate = (rank, net)
            if signature not in ranked or candidate < ranked[signature]:
                ranked[signature] = candidate
        return {signature: net for signature, (rank, net) in ranked.items()}

    # A net that is almost always 0 or 1 matches too easily, so it is never cut
    def rare(self, signature):
        ones = bin(signature).count("1")
        return min(ones, self.count - ones) < self.count // 512

    # Take the complement of a start net with one inverter
    def inverter(self, start_net):
        if start_net not in self.inverted:
            number = len(self.cells)
            patch_net = f"{self.prefix}_net_{number}"
            self.nets.append(patch_net)
            self.cells.append({"name": f"{self.prefix}_cell_{number}", "master": self.inverter_cell, "from": "",
                               "pins": {"A": start_net, "Y": patch_net}})
            self.inverted[start_net] = patch_net
        return self.inverted[start_net]

    # Walk back from a new net to nets that the start netlist already has
    # A net whose complement exists costs one inverter, which is taken before
    # the walk goes on through the new netlist's gates.
    def net_for(self, new_net):
        stack = [new_net]
        while stack:
            net = stack[-1]
            if net in self.map:
                stack.pop()
                continue
            signature = self.new.value[net]
            if signature in self.index:
                self.map[net] = self.index[signature]
                self.cuts[net] = self.index[signature]
                stack.pop()
                continue
            inverse = signature ^ self.mask
            if inverse in self.index:
                self.map[net] = self.inverter(self.index[inverse])
                self.cuts[net] = self.index[inverse]
                stack.pop()
                continue
            entry = self.new.driver.get(net)
            if entry is None or not entry[0]:
                fail(f"new net {net} has no driver and no equal in the start netlist")
            name = entry[0]
            cell, pins = self.new.instances[name]
            if cell.kind not in ("logic", "tie"):
                fail(f"new net {net} is driven by {cell.kind} {name}, which has no equal in the start netlist")
            if cell.buffer_of:
                inner = pins[cell.buffer_of][0]
                if inner not in self.map:
                    stack.append(inner)
                    continue
                self.map[net] = self.map[inner]
                stack.pop()
                continue
            waiting = [pins[pin][0] for pin in cell.inputs if pin in pins and pins[pin][0] not in self.map]
            if waiting:
                stack.extend(waiting)
                continue
            number = len(self.cells)
            connections = {pin: self.map[pins[pin][0]] for pin in cell.inputs if pin in pins}
            for output in cell.outputs:
                out_nets = pins.get(output, [])
                if out_nets:
                    patch_net = f"{self.prefix}_net_{number}" if len(cell.outputs) == 1 else f"{self.prefix}_net_{number}_{output}"
                    self.nets.append(patch_net)
                    connections[output] = patch_net
                    for out_net in out_nets:
                        self.map[out_net] = patch_net
            self.cells.append({"name": f"{self.prefix}_cell_{number}", "master": cell.name, "from": name, "pins": connections})
            stack.pop()
        return self.map[new_net]


# Apply the patch to a copy of the start netlist and sweep dead gates
# Clock and scan cells are kept even when they drive nothing.
def patched_design(start, patch, rewires, library):
    design = Design.__new__(Design)
    design.label = "patched netlist"
    design.inputs, design.outputs, design.output_nets = start.inputs, start.outputs, start.output_nets
    design.physical, design.unknown = start.physical, start.unknown
    design.instances = {name: (cell, {pin: list(nets) for pin, nets in pins.items()}) for name, (cell, pins) in start.instances.items()}
    for entry in patch.cells:
        cell = library[entry["master"]]
        design.instances[entry["name"]] = (cell, {pin: [net] for pin, net in entry["pins"].items()})
    for register, net in rewires.items():
        design.instances[register][1]["D"] = [net]
    design.build()

    protected = set()
    for name, (cell, pins) in start.instances.items():
        if any(start.taint.get(net) for pin in cell.outputs for net in pins.get(pin, [])):
            protected.add(name)
    output_nets = set(design.output_nets.values())
    removed = []
    candidates = set(design.instances)
    while candidates:
        dead = []
        for name in sorted(candidates):
            if name not in design.instances:
                continue
            cell, pins = design.instances[name]
            if cell.kind not in ("logic", "tie") or name in protected:
                continue
            driven = [net for pin in cell.outputs for net in pins.get(pin, [])]
            if any(design.loads.get(net) or net in output_nets for net in driven):
                continue
            dead.append(name)
        candidates = set()
        for name in dead:
            cell, pins = design.instances.pop(name)
            removed.append((name, cell.name))
            for pin in cell.inputs:
                for net in pins.get(pin, []):
                    design.loads[net] = [load for load in design.loads.get(net, []) if load[0] != name]
                    if net in design.driver and design.driver[net][0]:
                        candidates.add(design.driver[net][0])
            for pin in cell.outputs:
                for net in pins.get(pin, []):
                    design.driver.pop(net, None)
    return design, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--json", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--vectors", type=int, default=32768)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--fresh", type=int, default=4)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"])
    parser.add_argument("--clocks", nargs="*", default=["clk", "hclk"])
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"])
    args = parser.parse_args()
    held = {}
    for entry in args.hold:
        port, _, level = entry.partition("=")
        held[port] = int(level)

    # Read the cells and both netlists
    say("reading Liberty")
    library = read_library()
    say(f"{len(library)} cells in the library")
    for path in (args.start, args.new):
        if not os.path.isfile(path):
            fail(f"no netlist at {path}")
    start = Design(args.start, library, "start netlist")
    new = Design(args.new, library, "new netlist")
    for design in (start, new):
        if design.unknown:
            fail(f"{design.label} has {len(design.unknown)} connected cells without a function, first {design.unknown[0]}")
        if design.multiple:
            fail(f"{design.label} has {len(design.multiple)} nets with several drivers, first {design.multiple[0]}")
    if set(start.inputs) != set(new.inputs) or set(start.outputs) != set(new.outputs):
        fail("the netlists have different ports")

    # Match registers by name
    start_registers, new_registers = start.registers(), new.registers()
    only_start = sorted(set(start_registers) - set(new_registers))
    only_new = sorted(set(new_registers) - set(start_registers))
    if only_start or only_new:
        fail(f"registers unmatched: {len(only_start)} only in the start netlist ({' '.join(only_start[:5])}), "
             f"{len(only_new)} only in the new netlist ({' '.join(only_new[:5])})")
    say(f"{len(start_registers)} registers matched by name")

    # Build the patch, and again with more vectors while fresh ones find a wrong cut
    # A cut is taken where signatures agree, which two functions that differ
    # only on rare inputs can also do. Fresh vector sets check each patch,
    # and a set that finds a difference joins the vectors for the next one.
    seeds = [args.seed]
    clocks = set(args.clocks)
    for attempt in range(1, args.rounds + 1):
        vectors = Vectors(args.vectors, seeds)
        for design in (start, new):
            simulate(design, vectors, held, clocks)
            say(f"{design.label}: {len(design.value)} nets simulated with {vectors.count} vectors, {len(design.undriven)} undriven")
        new_points = compare_points(new, args.inserted)
        differences = check(new_points, compare_points(start, args.inserted), vectors, "start netlist")
        changed = [key[len("register "):-len(" differs")] for key in differences if key.startswith("register ") and key.endswith(" differs")]
        others = [key for key in differences if not (key.startswith("register ") and key.endswith(" differs"))]
        say(f"{len(differences)} points differ, {len(changed)} of them register inputs")
        for key in others[:20]:
            say(f"  not a register input: {key}")
        if not changed:
            fail("no register input changed, so there is nothing to patch")

        patch = Patch(start, new, args.prefix, vectors.mask)
        rewires = {}
        old_nets = {}
        for register in changed:
            if start.instances[register][0].inverted != new.instances[register][0].inverted:
                fail(f"{register} stores D in another polarity in the new netlist")
            rewires[register] = patch.net_for(new.instances[register][1]["D"][0])
            old_nets[register] = start.instances[register][1]["D"][0]
        say(f"patch {attempt}: {len(patch.cells)} cells, {len(set(patch.cuts.values()))} cut nets, {len(changed)} registers rewired")

        # Rewire, sweep and check the result against the new netlist
        patched, removed = patched_design(start, patch, rewires, library)
        simulate(patched, vectors, held, clocks)
        problems = check(new_points, compare_points(patched, args.inserted), vectors, "patched netlist")
        if patched.undriven - start.undriven:
            problems.append(f"undriven nets after the patch: {' '.join(sorted(patched.undriven - start.undriven)[:5])}")
        if problems:
            break
        found = None
        for number in range(args.fresh):
            fresh_seed = f"{args.seed}/fresh{attempt}.{number}"
            fresh = Vectors(args.vectors, [fresh_seed])
            for design in (new, patched):
                simulate(design, fresh, held, clocks)
            found = check(compare_points(new, args.inserted), compare_points(patched, args.inserted), fresh, "patched netlist")
            if found:
                say(f"patch {attempt}: fresh vectors {fresh_seed} find {len(found)} points that differ, first {found[0]}")
                seeds.append(fresh_seed)
                break
        if not found:
            say(f"patch {attempt}: {args.fresh} fresh vector sets agree")
            break
    else:
        problems = [f"fresh vectors still found differences after {args.rounds} patches"]

    # Report
    cell_counts = {}
    for entry in patch.cells:
        cell_counts[entry["master"]] = cell_counts.get(entry["master"], 0) + 1
    removed_counts = {}
    for name, master in removed:
        removed_counts[master] = removed_counts.get(master, 0) + 1
    lines = [f"Functional ECO patch ({args.prefix})", "",
             f"start netlist: {args.start}", f"new netlist: {args.new}",
             f"vectors: {vectors.count} for the cuts (seeds {' '.join(seeds)}), {args.fresh} fresh sets of {args.vectors} for the check",
             f"held: {' '.join(args.hold)}", "",
             f"changed registers: {len(changed)}"]
    lines += [f"  {register}  D {old_nets[register]} -> {rewires[register]}" for register in changed]
    lines += ["", f"cells added: {len(patch.cells)}"]
    lines += [f"  {count:4d} {master}" for master, count in sorted(cell_counts.items())]
    lines += [f"  {entry['name']} {entry['master']} (new netlist {entry['from']}) " +
              " ".join(f"{pin}={net}" for pin, net in sorted(entry["pins"].items())) for entry in patch.cells]
    lines += ["", f"cut nets: {len(set(patch.cuts.values()))}"]
    lines += [f"  {net}" for net in sorted(set(patch.cuts.values()))]
    lines += ["", f"dead cells removed: {len(removed)}"]
    lines += [f"  {count:4d} {master}" for master, count in sorted(removed_counts.items())]
    lines += [f"  {name} {master}" for name, master in sorted(removed)]
    lines += ["", f"other points that differ before the patch: {len(others)}"]
    lines += [f"  {key}" for key in others]
    lines += ["", f"check of the patched netlist: {len(new_points)} points compared, {len(problems)} problems"]
    lines += [f"  {problem}" for problem in problems[:200]]
    verdict = "PASS" if not problems else "FAIL"
    lines += ["", f"eco_patch: {verdict}"]
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if problems:
        fail(f"{len(problems)} points of the patched netlist differ from the new netlist")

    # Write the patch for the layout stage
    os.makedirs(os.path.dirname(os.path.abspath(args.json)) or ".", exist_ok=True)
    record = {"prefix": args.prefix, "start": args.start, "new": args.new, "vectors": vectors.count,
              "registers": [{"name": register, "pin": "D", "old_net": old_nets[register], "net": rewires[register]} for register in changed],
              "cells": patch.cells, "nets": patch.nets, "cut_nets": sorted(set(patch.cuts.values())),
              "removed": [{"name": name, "master": master} for name, master in sorted(removed)]}
    with open(args.json + ".new", "w") as stream:
        json.dump(record, stream, indent=1)
    with open(args.report, "w") as stream:
        stream.write(text)
    os.replace(args.json + ".new", args.json)
    say(f"wrote {args.json} and {args.report}")


if __name__ == "__main__":
    main()
