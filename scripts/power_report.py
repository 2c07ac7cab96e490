#!/usr/bin/env python3
"""Power of a signed-off layout by unit, Vt class and cell type, from the sign-off run's own tables."""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TABLE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REPORT_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                  "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                  "workload_ns"]

# Units in report order: key, label, group of the summary table
SHARED_UNITS = [
    ("apb", "APB slave and its reset synchronizer", "APB, configuration and sequencer"),
    ("config", "level transfer, configuration copy and level broadcast", "APB, configuration and sequencer"),
    ("sequencer", "sequencer, input register and core reset synchronizer", "APB, configuration and sequencer"),
]
PAIR_UNITS = [
    ("buffer", "sample buffer {index} logic", "sample buffers (logic)"),
    ("sram", "sample buffer {index} SRAM", "sample buffers (SRAM)"),
]
ENGINE_UNITS = [
    ("bmu", "engine {index} branch metric units and level banks", "branch metric units"),
    ("forward", "engine {index} forward recursion", "forward recursions"),
    ("backward", "engine {index} warm-up and backward units", "warm-up and backward units"),
    ("llr", "engine {index} LLR unit and forward-metric read", "LLR units"),
    ("sram", "engine {index} forward-metric SRAM", "forward-metric SRAMs"),
    ("control", "engine {index} control and transport register", "engine control"),
]
LAYOUT_UNITS = [
    ("output", "output stage", "output stage"),
    ("clock_tree", "clock tree (buffers and inverters)", "clock tree"),
    ("spare", "spare cells", "spare cells"),
    ("physical", "fill, decap and tap cells", "fill, decap and tap cells"),
    ("leftover", "leftover (no rule places them)", "leftover"),
]

# Named instances, by their RTL path below the block's top. The first match wins, and {} takes
# the engine or pair index.
NAME_RULES = [
    (r"u_apb(_reset)?\.", "apb"),
    (r"u_(config|broadcast)\.", "config"),
    (r"u_(sequencer|core_reset)\.", "sequencer"),
    (r"g_pair\[(\d+)\]\.u_sample_buffer\.u_ram\.", "pair{}.sram"),
    (r"g_pair\[(\d+)\]\.u_sample_buffer\.", "pair{}.buffer"),
    (r"g_engine\[(\d+)\]\.u_engine\.u_forward_ram\.", "engine{}.sram"),
    (r"g_engine\[(\d+)\]\.u_engine\.(u_forward_bmu\.|g_unit\[\d+\]\.u_bmu\.|bank\[)", "engine{}.bmu"),
    (r"g_engine\[(\d+)\]\.u_engine\.(u_forward_acs\.|u_forward_gate\.|forward_|metric_write_)", "engine{}.forward"),
    (r"g_engine\[(\d+)\]\.u_engine\.g_unit\[\d+\]\.", "engine{}.backward"),
    (r"g_engine\[(\d+)\]\.u_engine\.(u_llr\.|llr_|metric_read)", "engine{}.llr"),
    (r"g_engine\[(\d+)\]\.u_engine\.(step|reset_local|info_|own_|next_tag)", "engine{}.control"),
    (r"g_engine\[(\d+)\]\.(transport_|info_)", "engine{}.control"),
    (r"u_output\.", "output"),
]
NAME_RULES = [(re.compile(pattern), unit) for pattern, unit in NAME_RULES]

# Output ports by the unit that drives them. The scan outputs are left out on purpose: their
# buffers hang off the last flop of each chain, and they go to the leftover row.
PORT_RULES = [
    (re.compile(r"out_(llr|soft|valid)\b"), "output"),
    (re.compile(r"out_accept$"), "sequencer"),
    (re.compile(r"apb_"), "apb"),
]

PHYSICAL_CELL = re.compile(r"^(DECAP|FILLER|FILL|TAPCELL)")
SPARE_NAME = re.compile(r"^spare_")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file():
        fail(f"no {what} at {path}")
    return Path(path)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in TABLE_COLUMNS:
            if column not in header:
                fail(f"{path} has no column {column} (header: {' '.join(header)})")
        position = {column: header.index(column) for column in TABLE_COLUMNS}
        for line_number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path} line {line_number}: {len(fields)} fields, the header has {len(header)}")
            row = {"instance": fields[position["instance"]], "cell": fields[position["cell"]]}
            for column in TABLE_COLUMNS[2:]:
                row[column] = number(fields[position[column]], f"{path} line {line_number}, column {column}")
            parts = row["internal_w"] + row["switching_w"] + row["leakage_w"]
            if abs(parts - row["total_w"]) > 1e-9 + 1e-6 * abs(row["total_w"]):
                fail(f"{path} line {line_number}: total {row['total_w']} W is not the sum of its parts ({parts} W)")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no instance")
    names = collections.Counter(row["instance"] for row in rows)
    repeated = [name for name, count in names.items() if count > 1]
    if repeated:
        fail(f"{path} lists {len(repeated)} instances twice, for example {repeated[0]}")
    return rows


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    for name in REPORT_FIGURES:
        if name not in figures:
            fail(f"{path} has no figure {name}")
        if not isinstance(figures[name], (int, float)):
            fail(f"{path}: figure {name} is not a number ({figures[name]!r})")
    return report


def macro_additions(config_path):
    """Power that sign-off adds to each instance of a macro ([power] macro_mw), through includes."""
    additions = {}
    pending = [Path(config_path)]
    while pending:
        path = need_file(pending.pop(), "sign-off configuration")
        with open(path, "rb") as handle:
            try:
                config = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                fail(f"{path} is not TOML: {error}")
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        additions.update(config.get("power", {}).get("macro_mw", {}))
    return additions


def read_lef(paths):
    """Pin directions and uses of every cell: {cell: {pin: (direction, use)}}, and the block macros."""
    cells = {}
    blocks = set()
    for path in paths:
        cell = pin = None
        for line in open(need_file(path, "LEF")):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                cells[cell] = {}
            elif cell and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(cell)
            elif cell and words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
                cells[cell].setdefault(pin, ["INPUT", "SIGNAL"])
            elif cell and pin and words[0] == "DIRECTION":
                cells[cell][pin][0] = words[1]
            elif cell and pin and words[0] == "USE":
                cells[cell][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == cell:
                    cell = None
    return cells, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def read_netlist(path):
    """Ports and instances of a flat structural netlist: ports {name: direction},
    instances {name: (cell, [(pin, net), ...])} with every bit of a bus connection."""
    text = open(need_file(path, "netlist")).read()
    text = re.sub(r"//[^\n]*", "", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
    ports = {}
    instances = {}
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            fail(f"{path}: expected '{token}' and read '{tokens[position]}' near token {position}")
        position += 1

    def net_reference():
        nonlocal position
        name = tokens[position]
        position += 1
        if tokens[position] == "[" and tokens[position + 2] == "]":
            name += f"[{tokens[position + 1]}]"
            position += 3
        return name

    if "module" not in tokens:
        fail(f"{path} holds no module")
    position = tokens.index("module")
    while tokens[position] != ";":
        position += 1
    position += 1
    modules = 0
    while position < len(tokens):
        word = tokens[position]
        if word == "endmodule":
            modules += 1
            break
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bits = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bits = range(min(high, low), max(high, low) + 1)
                position += 5
            while True:
                name = tokens[position]
                position += 1
                if word != "wire":
                    for bit in (bits if bits is not None else [None]):
                        ports[name if bit is None else f"{name}[{bit}]"] = word
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if word == "assign":
            fail(f"{path}: an assign statement, which this reader does not follow")
        cell, name = word, tokens[position + 1]
        position += 2
        expect("(")
        pins = []
        while tokens[position] != ")":
            expect(".")
            pin = tokens[position]
            position += 1
            expect("(")
            if tokens[position] == "{":
                position += 1
                members = []
                while tokens[position] != "}":
                    members.append(net_reference())
                    if tokens[position] == ",":
                        position += 1
                position += 1
                for bit, net in enumerate(reversed(members)):
                    pins.append((f"{pin}[{bit}]", net))
            elif tokens[position] != ")":
                pins.append((pin, net_reference()))
            expect(")")
            if tokens[position] == ",":
                position += 1
        expect(")")
        expect(";")
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        fail(f"{path}: the module has no endmodule")
    return ports, instances


def read_activity(path):
    """Toggle rate (per second) and duty of each pin or port: {name: (rate, duty)}."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line_number, line in enumerate(open(need_file(path, "activity")), start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line.rstrip("\n"))
        if not match:
            fail(f"{path} line {line_number}: unread activity line")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (number(match.group(2), f"{path} line {line_number}"),
                          number(match.group(3), f"{path} line {line_number}"))
    if not activity:
        fail(f"{path} holds no activity line")
    return activity


def base_cell(cell):
    return VT_SUFFIX.sub("", cell)


def vt_class(cell, blocks):
    if cell in blocks:
        return "SRAM macro"
    match = VT_SUFFIX.search(cell)
    return {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)] if match else None


class Design:
    """Connectivity of the netlist: the driver of every net and the pins of every instance, with their kinds from the LEF."""

    def __init__(self, ports, instances, lef, blocks):
        self.ports = ports
        self.instances = instances
        self.blocks = blocks
        self.driver = {}
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, direction in ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (cell, pins) in instances.items():
            if cell not in lef:
                fail(f"instance {name} is a {cell}, which no LEF describes")
            for pin, net in pins:
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in lef[cell]:
                    fail(f"instance {name}: pin {pin} is not a pin of {cell}")
                direction, use = lef[cell][base]
                if use in ("POWER", "GROUND"):
                    continue
                if direction == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append((pin, net))
                else:
                    clock = use == "CLOCK" or (cell in blocks and base.endswith("clk"))
                    self.inputs[name].append((pin, net, clock))

    def cell(self, name):
        return self.instances[name][0]


def trace_clocks(design):
    """Clock network from every clock pin back to a port. Returns the buffers and inverters of the
    tree, for each clocked instance the clock gate that it sits behind (None if ungated), and the
    buffers that sit behind a gate."""
    tree = set()
    gate_of_net = {}

    def source(net):
        if net in gate_of_net:
            return gate_of_net[net]
        chain = []
        gate = None
        while True:
            if net in gate_of_net:
                gate = gate_of_net[net]
                break
            chain.append(net)
            if net not in design.driver:
                fail(f"clock net {net} has no driver")
            driver, pin = design.driver[net]
            if driver == "port":
                break
            cell = design.cell(driver)
            inputs = design.inputs[driver]
            if CLOCK_GATE_CELL.match(cell):
                gate = driver
                clock_in = [net_in for pin_in, net_in, clock in inputs if clock]
                if len(clock_in) != 1:
                    fail(f"clock gate {driver} has {len(clock_in)} clock inputs")
                source(clock_in[0])
                break
            if BUFFER_CELL.match(cell) and len(inputs) == 1:
                tree.add(driver)
                net = inputs[0][1]
                continue
            fail(f"clock net {net} is driven by {driver} ({cell}), neither a buffer, an inverter, "
                 f"a clock gate nor a port")
        for member in chain:
            gate_of_net[member] = gate
        return gate

    clocked = {}
    for name in design.instances:
        for pin, net, clock in design.inputs[name]:
            if clock:
                clocked[name] = source(net)
    below_gate = {buffer for buffer in tree if gate_of_net.get(design.inputs[buffer][0][1]) is not None}
    return tree, clocked, below_gate


def tree_served(design, tree, unit):
    """Unit that each clock tree buffer serves: the one of most of the clocked instances below it."""
    below = collections.defaultdict(collections.Counter)
    for name in design.instances:
        for pin, net, clock in design.inputs[name]:
            if not clock:
                continue
            while design.driver[net][0] in tree:
                buffer = design.driver[net][0]
                below[buffer][unit[name]] += 1
                net = design.inputs[buffer][0][1]
    return {buffer: max(sorted(below[buffer]), key=lambda key: below[buffer][key]) if below[buffer] else "leftover"
            for buffer in tree}


def place_units(design, table_cells, hier_prefix, tree, clocked):
    """Unit of every instance, and the rule that placed it."""
    unit = {}
    rule = {}
    for name, cell in table_cells.items():
        if name not in design.instances:
            if PHYSICAL_CELL.match(cell):
                unit[name], rule[name] = "physical", "physical cell"
                continue
            fail(f"instance {name} ({cell}) is in the power table but not in the netlist")
    for name in design.instances:
        if name not in table_cells:
            fail(f"instance {name} of the netlist is not in the power table")

    for name in design.instances:
        if name in tree:
            unit[name], rule[name] = "clock_tree", "clock net"
            continue
        if SPARE_NAME.match(name):
            unit[name], rule[name] = "spare", "spare name"
            continue
        path = name[len(hier_prefix):] if hier_prefix and name.startswith(hier_prefix) else name
        if "." in re.sub(r"\[[^\]]*\]", "", path):
            for pattern, key in NAME_RULES:
                match = pattern.match(path)
                if match:
                    unit[name] = key.format(*match.groups()[:1]) if "{}" in key else key
                    rule[name] = "RTL name"
                    break
            else:
                fail(f"no rule places the named instance {name} ({design.cell(name)})")

    # Clock gates that synthesis inferred: the unit of most of the registers behind them
    behind = collections.defaultdict(collections.Counter)
    for name, gate in clocked.items():
        if gate is not None and name in unit:
            behind[gate][unit[name]] += 1
    for gate in sorted(set(clocked.values()) - {None}):
        if gate not in unit:
            if not behind[gate]:
                continue
            unit[gate] = max(sorted(behind[gate]), key=lambda key: behind[gate][key])
            rule[gate] = "registers behind the gate"

    # Everything else goes to the unit whose inputs it reaches first, counted over the nearest
    # loads. Layer 0 is every placed instance and every output port with a unit.
    frontier = [(name, unit[name]) for name in unit if name in design.instances and unit[name] != "clock_tree"]
    for port, direction in design.ports.items():
        if direction == "output":
            for pattern, key in PORT_RULES:
                if pattern.match(port):
                    frontier.append((("port", port), key))
                    break
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for node, key in frontier:
            if isinstance(node, tuple):
                nets = [node[1]]
            else:
                nets = [net for pin, net, clock in design.inputs[node] if not clock]
            for net in nets:
                driver = design.driver.get(net)
                if driver and driver[0] != "port" and driver[0] not in unit:
                    votes[driver[0]][key] += 1
        frontier = []
        for name in sorted(votes):
            key = max(sorted(votes[name]), key=lambda candidate: votes[name][candidate])
            unit[name], rule[name] = key, "nearest loads"
            frontier.append((name, key))

    for name in design.instances:
        if name not in unit:
            unit[name], rule[name] = "leftover", "no load in a unit"
    return unit, rule


def unit_catalogue(engines, pairs):
    catalogue = [(key, label, group) for key, label, group in SHARED_UNITS]
    for index in range(pairs):
        catalogue += [(f"pair{index}.{key}", label.format(index=index), group) for key, label, group in PAIR_UNITS]
    for index in range(engines):
        catalogue += [(f"engine{index}.{key}", label.format(index=index), group) for key, label, group in ENGINE_UNITS]
    catalogue += LAYOUT_UNITS
    return catalogue


def milliwatts(value):
    return value * 1e3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", required=True, help="routed netlist of the signed-off layout")
    parser.add_argument("--config", required=True, help="sign-off configuration of the run (signoff/NAME.toml)")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--table", help="per-instance power table (default: RUN/power/instances.tsv)")
    parser.add_argument("--hier-prefix", default="", help="path of the block below the top (ldet3: u_ldet.)")
    parser.add_argument("--tolerance-mw", type=float, default=0.01,
                        help="largest difference from sign-off's figures, in mW")
    parser.add_argument("--leftover-limit", type=float, default=1.0,
                        help="largest share of the total power in the leftover row, in percent")
    parser.add_argument("--out", required=True, help="folder for power_report.txt and the CSV tables")
    parser.add_argument("--command", default="scripts/power_report.py", help="command named in the outputs")
    args = parser.parse_args()

    run = Path(args.run)
    report_path = need_file(run / "report.json", "sign-off report")
    table_path = need_file(Path(args.table) if args.table else run / "power" / "instances.tsv", "power table")
    activity_path = need_file(run / "activity" / "activity.tcl", "activity")

    report = read_report(report_path)
    figures = report["figures"]
    rows = read_table(table_path)
    additions = macro_additions(args.config)
    lef, blocks = read_lef(args.lef)
    ports, instances = read_netlist(args.netlist)
    activity = read_activity(activity_path)
    design = Design(ports, instances, lef, blocks)

    table_cells = {row["instance"]: row["cell"] for row in rows}
    for name, (cell, pins) in instances.items():
        if name in table_cells and table_cells[name] != cell:
            fail(f"instance {name} is a {cell} in the netlist and a {table_cells[name]} in the power table")

    tree, clocked, below_gate = trace_clocks(design)
    unit, rule = place_units(design, table_cells, args.hier_prefix, tree, clocked)
    served = tree_served(design, tree, unit)

    engines = 1 + max((int(m.group(1)) for key in unit.values() for m in [re.match(r"engine(\d+)\.", key)] if m), default=-1)
    pairs = 1 + max((int(m.group(1)) for key in unit.values() for m in [re.match(r"pair(\d+)\.", key)] if m), default=-1)
    catalogue = unit_catalogue(engines, pairs)
    known = {key for key, label, group in catalogue}
    for name, key in unit.items():
        if key not in known:
            fail(f"instance {name} went to unit {key}, which the report does not list")

    # Sums by unit
    def empty():
        return {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0,
                "flops": 0, "gates": 0, "gated": 0, "duty_sum": 0.0, "duty_count": 0,
                "gate_power": 0.0, "tree": 0.0, "tree_on": 0.0, "ungated": 0.0,
                "gating_bound": 0.0}

    def pin_activity(name):
        if name not in activity:
            fail(f"the activity has no entry for {name}")
        return activity[name]

    sums = {key: empty() for key, label, group in catalogue}
    table_total = empty()
    enable_duty = {gate: pin_activity(f"{gate}.ENA")[1] for gate in sorted(set(clocked.values()) - {None})}
    idle_gates = [name for name in instances if CLOCK_GATE_CELL.match(instances[name][0]) and name not in enable_duty]
    if idle_gates:
        fail(f"{len(idle_gates)} clock gates clock nothing, for example {idle_gates[0]}")

    for row in rows:
        name, cell = row["instance"], row["cell"]
        entry = sums[unit[name]]
        for target in (entry, table_total):
            target["cells"] += 1
            target["internal"] += row["internal_w"]
            target["switching"] += row["switching_w"]
            target["leakage"] += row["leakage_w"]
            target["total"] += row["total_w"]
        if name in tree:
            for target in (sums[served[name]], table_total):
                target["tree"] += row["total_w"]
                if name not in below_gate:
                    target["tree_on"] += row["total_w"]
        if name in instances and CLOCK_GATE_CELL.match(cell):
            entry["gates"] += 1
            entry["gate_power"] += row["total_w"]
        elif name in clocked and cell not in blocks:
            entry["flops"] += 1
            gate = clocked[name]
            if gate is not None:
                entry["gated"] += 1
                entry["duty_sum"] += enable_duty[gate]
                entry["duty_count"] += 1
                continue
            # An ungated register spends its clock pin's power in every cycle. A perfect enable
            # would be high only in the cycles where its output changes, which bounds the saving.
            clock_pin = next(pin for pin, net, clock in design.inputs[name] if clock)
            cycles = pin_activity(f"{name}.{clock_pin}")[0] / 2
            changes = max((pin_activity(f"{name}.{pin}")[0] for pin, net in design.outputs[name]), default=0.0)
            fraction = min(1.0, changes / cycles) if cycles > 0 else 1.0
            for target in (entry, table_total):
                target["ungated"] += row["total_w"]
                target["gating_bound"] += row["internal_w"] * (1 - fraction)

    # Totals against the table and against sign-off's figures
    checks = []
    failures = []

    def check(label, ours, theirs, tolerance):
        difference = ours - theirs
        good = abs(difference) <= tolerance
        checks.append(f"{'pass' if good else 'FAIL'}  {label}: {ours:.4f} mW against {theirs:.4f} mW "
                      f"(difference {difference:+.4f} mW, allowed {tolerance:g} mW)")
        if not good:
            failures.append(label)

    check("sum of the unit rows against the table's total", milliwatts(sum(entry["total"] for entry in sums.values())),
          milliwatts(table_total["total"]), 1e-6)
    macro_count = collections.Counter(cell for cell in table_cells.values() if cell in blocks)
    for cell in macro_count:
        if cell not in additions:
            fail(f"the sign-off configuration gives no [power] macro_mw for {cell}")
    added = sum(additions[cell] * count for cell, count in macro_count.items())
    check("table total plus the macros' fixed power against power_mw", milliwatts(table_total["total"]) + added,
          figures["power_mw"], args.tolerance_mw)
    check("internal power against internal_power_mw", milliwatts(table_total["internal"]),
          figures["internal_power_mw"], args.tolerance_mw)
    check("switching power against switching_power_mw", milliwatts(table_total["switching"]),
          figures["switching_power_mw"], args.tolerance_mw)
    check("leakage power against leakage_power_mw", milliwatts(table_total["leakage"]),
          figures["leakage_power_mw"], args.tolerance_mw)
    table_macro = sum(row["total_w"] for row in rows if row["cell"] in blocks)
    check("macro power plus the fixed power against macro_power_mw", milliwatts(table_macro) + added,
          figures["macro_power_mw"], args.tolerance_mw)
    leftover_share = 100 * sums["leftover"]["total"] / table_total["total"]
    if leftover_share > args.leftover_limit:
        checks.append(f"FAIL  leftover row: {leftover_share:.2f}% of the total, more than {args.leftover_limit}%")
        failures.append("leftover")
    else:
        checks.append(f"pass  leftover row: {leftover_share:.3f}% of the total (at most {args.leftover_limit}%)")

    # Sign-off's classes, rebuilt: clock network (tree and gates), registers, macros, the rest
    classes = collections.Counter()
    for row in rows:
        name, cell = row["instance"], row["cell"]
        if cell in blocks:
            kind = "macro"
        elif name in tree or CLOCK_GATE_CELL.match(cell):
            kind = "clock"
        elif name in clocked:
            kind = "sequential"
        else:
            kind = "combinational"
        classes[kind] += row["total_w"]
    classes["macro"] += added / 1e3

    # Vt classes and cell types
    vt = collections.defaultdict(lambda: {"cells": 0, "leakage": 0.0, "total": 0.0})
    types = collections.defaultdict(lambda: {"cells": 0, "total": 0.0, "leakage": 0.0})
    for row in rows:
        cls = vt_class(row["cell"], blocks)
        if cls is None:
            fail(f"cell {row['cell']} of {row['instance']} has no Vt suffix and is not a macro")
        vt[cls]["cells"] += 1
        vt[cls]["leakage"] += row["leakage_w"]
        vt[cls]["total"] += row["total_w"]
        types[row["cell"]]["cells"] += 1
        types[row["cell"]]["total"] += row["total_w"]
        types[row["cell"]]["leakage"] += row["leakage_w"]

    # Leakage of each LVT and SLVT logic cell if it were RVT, from the mean leakage of each cell
    # type in both flavours where the layout uses both
    mean_leakage = {}
    for cell, entry in types.items():
        mean_leakage[cell] = entry["leakage"] / entry["cells"]
    swap = {"LVT": [0.0, 0.0, 0, 0], "SLVT": [0.0, 0.0, 0, 0]}
    for cell, entry in types.items():
        cls = vt_class(cell, blocks)
        if cls not in swap or PHYSICAL_CELL.match(cell):
            continue
        twin = base_cell(cell) + "_ASAP7_75t_R"
        if twin in mean_leakage and mean_leakage[cell] > 0:
            swap[cls][0] += entry["leakage"]
            swap[cls][1] += entry["leakage"] * mean_leakage[twin] / mean_leakage[cell]
            swap[cls][2] += entry["cells"]
        else:
            swap[cls][3] += entry["cells"]

    # Workload
    workload = {}
    for port in ("in_valid", "out_accept", "out_valid", "core_clk"):
        workload[port] = pin_activity(port)
    core_frequency = workload["core_clk"][0] / 2
    memory_ports = []
    for row in rows:
        if row["cell"] in blocks:
            name = row["instance"]
            memory_ports.append((name, pin_activity(f"{name}.ren_in")[1], pin_activity(f"{name}.wen_in")[1], row))

    # Report
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    source = f"{args.command} on {run}"
    lines = []
    say = lines.append
    say(f"Power by unit of {report.get('name', run.name)}, made by {source}")
    say(f"netlist {args.netlist}, table {table_path}")
    say("")
    say("Sign-off's figures (report.json), mW")
    for name in REPORT_FIGURES[:-1]:
        say(f"  {name:26s} {figures[name]:9.3f}")
    say(f"  {'workload_ns':26s} {figures['workload_ns']:9.2f}")
    say(f"  the table holds {len(rows)} instances, {milliwatts(table_total['total']):.3f} mW; sign-off adds "
        + ", ".join(f"{additions[cell]:g} mW to each of {count} {cell}" for cell, count in sorted(macro_count.items())))
    say("")
    say("Sign-off's classes rebuilt from the table (clock = tree buffers and clock gates), mW")
    for kind in ("clock", "sequential", "combinational", "macro"):
        say(f"  {kind:14s} {milliwatts(classes[kind]):9.3f}   sign-off {figures[kind + '_power_mw']:9.3f}")
    say("")

    header = (f"{'unit':54s} {'cells':>6s} {'int mW':>7s} {'sw mW':>7s} {'leak mW':>7s} {'total mW':>8s} "
              f"{'share':>6s} {'flops':>5s} {'gates':>5s} {'gated':>6s} {'duty':>5s} {'gates':>6s} {'tree':>6s} "
              f"{'tree on':>7s} {'ff on':>6s} {'bound':>6s}")

    def unit_line(label, entry):
        gated = f"{100 * entry['gated'] / entry['flops']:5.1f}%" if entry["flops"] else "    --"
        duty = f"{entry['duty_sum'] / entry['duty_count']:5.3f}" if entry["duty_count"] else "   --"
        return (f"{label:54s} {entry['cells']:6d} {milliwatts(entry['internal']):7.3f} "
                f"{milliwatts(entry['switching']):7.3f} {milliwatts(entry['leakage']):7.3f} "
                f"{milliwatts(entry['total']):8.3f} {100 * entry['total'] / table_total['total']:5.1f}% "
                f"{entry['flops']:5d} {entry['gates']:5d} {gated} {duty} {milliwatts(entry['gate_power']):6.3f} {milliwatts(entry['tree']):6.3f} "
                f"{milliwatts(entry['tree_on']):7.3f} {milliwatts(entry['ungated']):6.3f} "
                f"{milliwatts(entry['gating_bound']):6.3f}")

    def add(target, entry):
        for field in target:
            target[field] += entry[field]

    everything = empty()
    for entry in sums.values():
        add(everything, entry)

    say("Power by unit, summed over engines and pairs (table power, without sign-off's fixed macro power)")
    say(header)
    groups = collections.OrderedDict()
    for key, label, group in catalogue:
        groups.setdefault(group, empty())
        add(groups[group], sums[key])
    for group, entry in groups.items():
        say(unit_line(group, entry))
    say(unit_line("total", everything))
    say("")
    say("Power by unit")
    say(header)
    for key, label, group in catalogue:
        say(unit_line(label, sums[key]))
    say(unit_line("total", everything))
    say("")
    say("Powers in mW. gated: share of the unit's flip-flops whose clock comes from a clock gate. duty: mean")
    say("duty of the enable pin (ENA) of the gate in front of each gated flip-flop, over the workload. The")
    say("second gates column is the power of the unit's clock gates.")
    say("tree: the clock tree buffers that serve the unit (most of the clocked pins below them), which the")
    say("clock tree row already counts. tree on: those of them above every gate, which toggle in every cycle.")
    say("ff on: the unit's flip-flops without a gate. bound: the part of their internal power spent in")
    say("cycles where their output does not change, the most that a gate with a perfect enable could save.")
    tree_below = sum(row["total_w"] for row in rows if row["instance"] in below_gate)
    say(f"Clock tree: {milliwatts(everything['tree']):.3f} mW in {len(tree)} buffers and inverters, "
        f"{milliwatts(tree_below):.3f} mW of it in {len(below_gate)} below a clock gate. Clock gates: "
        f"{milliwatts(sum(row['total_w'] for row in rows if CLOCK_GATE_CELL.match(row['cell']))):.3f} mW.")
    say("")
    say("Clock tree by cell type, with the internal energy per output edge from the table and the activity")
    say(f"  {'cell':28s} {'count':>6s} {'int mW':>8s} {'total mW':>9s} {'fJ/edge':>8s}")
    tree_types = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in rows:
        name = row["instance"]
        if name in tree:
            entry = tree_types[row["cell"]]
            entry[0] += 1
            entry[1] += row["internal_w"]
            entry[2] += row["total_w"]
            entry[3] += pin_activity(f"{name}.{design.outputs[name][0][0]}")[0]
    for cell, (count, internal, total, edges) in sorted(tree_types.items(), key=lambda item: -item[1][2])[:8]:
        energy = f"{internal / edges * 1e15:8.2f}" if edges > 0 else "      --"
        say(f"  {cell:28s} {count:6d} {milliwatts(internal):8.3f} {milliwatts(total):9.3f} {energy}")
    say("")

    placed = collections.Counter(rule.values())
    say("Instances by placing rule: " + ", ".join(f"{name} {count}" for name, count in sorted(placed.items())))
    leftover = sorted((name for name in unit if unit[name] == "leftover"), key=lambda name: name)
    if leftover:
        say(f"Leftover instances ({len(leftover)}): " + " ".join(leftover[:20]) + (" ..." if len(leftover) > 20 else ""))
    say("")

    say("Leakage and cells by Vt class")
    say(f"  {'class':12s} {'cells':>7s} {'leakage mW':>11s} {'share':>7s} {'total mW':>9s}")
    for cls in ("LVT", "RVT", "SLVT", "SRAM macro"):
        entry = vt.get(cls, {"cells": 0, "leakage": 0.0, "total": 0.0})
        say(f"  {cls:12s} {entry['cells']:7d} {milliwatts(entry['leakage']):11.4f} "
            f"{100 * entry['leakage'] / table_total['leakage']:6.1f}% {milliwatts(entry['total']):9.3f}")
    for cls, (now, as_rvt, cells, unmatched) in swap.items():
        say(f"  {cls} logic as RVT: leakage {milliwatts(now):.4f} mW would be {milliwatts(as_rvt):.4f} mW "
            f"({cells} cells with an RVT twin in the layout, {unmatched} without)")
    say("")

    say("The 20 cell types that draw the most power")
    say(f"  {'cell':28s} {'count':>7s} {'total mW':>9s} {'share':>7s} {'leak mW':>8s}")
    ranked = sorted(types.items(), key=lambda item: -item[1]["total"])[:20]
    for cell, entry in ranked:
        say(f"  {cell:28s} {entry['cells']:7d} {milliwatts(entry['total']):9.3f} "
            f"{100 * entry['total'] / table_total['total']:6.1f}% {milliwatts(entry['leakage']):8.4f}")
    say("")

    say("Workload (activity of the sign-off run)")
    say(f"  core clock {core_frequency / 1e6:.1f} MHz over {figures['workload_ns']:.1f} ns "
        f"({figures['workload_ns'] * core_frequency / 1e9:.0f} cycles)")
    for port in ("in_valid", "out_accept", "out_valid"):
        rate, duty = workload[port]
        say(f"  {port:11s} high {100 * duty:5.1f}% of the time, {rate * figures['workload_ns'] * 1e-9:.0f} edges")
    say("  SRAM port enables, share of the time high, and the SRAM's internal power. Its model charges every")
    say("  edge of the read and the write clock alike, so half of that power belongs to each port, and idle")
    say("  is what the edges in the cycles with the port's enable low cost.")
    idle_total = 0.0
    for name, read, write, row in sorted(memory_ports):
        idle = row["internal_w"] / 2 * ((1 - read) + (1 - write))
        idle_total += idle
        say(f"    {name:46s} read {100 * read:5.1f}%  write {100 * write:5.1f}%  internal "
            f"{milliwatts(row['internal_w']):.3f} mW  idle {milliwatts(idle):.3f} mW")
    say(f"    {'all SRAMs':46s} {'':30s} idle {milliwatts(idle_total):.3f} mW")
    say("")
    say("Checks")
    for line in checks:
        say("  " + line)
    say("")
    verdict = "POWER REPORT FAIL: " + ", ".join(failures) if failures else "POWER REPORT PASS"
    say(verdict)

    text = "\n".join(lines) + "\n"
    (out / "power_report.txt").write_text(text)
    with open(out / "units.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([f"# made by {source}"])
        writer.writerow(["unit", "group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                         "flops", "clock_gates", "gated_flops", "mean_enable_duty"])
        for key, label, group in catalogue:
            entry = sums[key]
            duty = f"{entry['duty_sum'] / entry['duty_count']:.4f}" if entry["duty_count"] else ""
            writer.writerow([label, group, entry["cells"], f"{milliwatts(entry['internal']):.4f}",
                             f"{milliwatts(entry['switching']):.4f}", f"{milliwatts(entry['leakage']):.4f}",
                             f"{milliwatts(entry['total']):.4f}", entry["flops"], entry["gates"], entry["gated"], duty])
    with open(out / "instances.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([f"# made by {source}"])
        writer.writerow(["instance", "cell", "unit", "rule", "total_mw"])
        for row in rows:
            writer.writerow([row["instance"], row["cell"], unit[row["instance"]], rule[row["instance"]],
                             f"{milliwatts(row['total_w']):.6f}"])
    print(text, end="")
    if failures:
        for label in failures:
            print(f"FAIL: {label}")
        sys.exit(1)


if __name__ == "__main__":
    main()
