#!/usr/bin/env python3
"""Find the nets that release 3.2's patch reads in a routed netlist of ldet or ldet3.

Nets are found by their function: the script walks the fan-in of a named register and keeps
the net whose logic, over the registers and ports that feed it, equals the RTL term on biased
random vectors. Sign-off's equivalence proves the result afterwards. The answer is written as
a Tcl file of `set eco_net(NAME) VALUE` lines for the ECO stage.
"""

import argparse
import glob
import gzip
import random
import re
import sys

SEQUENTIAL = ("SDFH", "DFFH", "ICG", "fakeregfile", "TIEHI", "TIELO")
VECTORS = 4096


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Netlist

def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    drivers = {}
    loads = {}
    ports = set()
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            declaration = words[1]
            bus = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", declaration)
            if bus:
                high, low, name = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
                    if words[0] == "input":
                        drivers[f"{name}[{bit}]"] = ("port", None)
            else:
                ports.add(declaration.strip())
                if words[0] == "input":
                    drivers[declaration.strip()] = ("port", None)
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                fail(f"unexpected assign in the netlist: {statement[:80]}")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            fail(f"netlist statement not understood: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        instances[name] = (cell, pins)
    return instances, ports, drivers, loads


# Cell functions

def read_functions(lib_dir):
    functions = {}
    files = glob.glob(f"{lib_dir}/*_SS_*.lib*")
    if not files:
        fail(f"no SS Liberty files in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    functions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return functions


def python_expression(function):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = expression.replace("^", " != ")
    return re.sub(r"\b([A-Z][A-Z0-9]*)\b", r"p['\1']", expression)


class Logic:
    def __init__(self, instances, functions):
        self.instances = instances
        self.driver = {}
        self.sinks = {}
        self.compiled = {}
        for name, (cell, pins) in instances.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell.startswith(("SDFH", "DFFH")) and pin == "QN") or \
                        (cell.startswith("ICG") and pin == "GCLK") or (cell.startswith("TIE") and pin in ("H", "L")):
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        for cell, outputs in functions.items():
            for pin, function in outputs.items():
                self.compiled[(cell, pin)] = compile(python_expression(function).strip(), cell, "eval")

    def combinational(self, net):
        if net not in self.driver:
            return None
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        if cell.startswith(SEQUENTIAL) or (cell, pin) not in self.compiled:
            return None
        return name, pin, cell

    def cone(self, net, depth, stops=()):
        """Nets in the fan-in of a net, down to registers, ports and the stop instances."""
        found = {net: 0}
        frontier = [net]
        for level in range(depth):
            following = []
            for current in frontier:
                gate = self.combinational(current)
                if gate is None or gate[0] in stops:
                    continue
                for pin, source in self.instances[gate[0]][1].items():
                    if pin != gate[1] and source not in found and source not in ("", None):
                        found[source] = level + 1
                        following.append(source)
            frontier = following
        return list(found)

    def support(self, net, stops=()):
        result = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = self.combinational(current)
            if gate is None or gate[0] in stops:
                result.add(current)
                continue
            for pin, source in self.instances[gate[0]][1].items():
                if pin != gate[1]:
                    stack.append(source)
        return result

    def evaluate(self, net, values, memo, stops=()):
        if net in memo:
            return memo[net]
        if net in values:
            return values[net]
        gate = self.combinational(net)
        if gate is None or gate[0] in stops:
            raise KeyError(net)
        name, out_pin, cell = gate
        inputs = {pin: self.evaluate(source, values, memo, stops)
                  for pin, source in self.instances[name][1].items() if pin != out_pin}
        result = bool(eval(self.compiled[(cell, out_pin)], {}, {"p": inputs}))
        memo[net] = result
        return result


def biased_vectors(sources, hints, seed):
    """Random vectors, each source mostly at its hint where it has one, so that rare terms occur."""
    generator = random.Random(seed)
    for index in range(VECTORS):
        bias = (0.1, 0.5, 0.9)[index % 3]
        values = {net: generator.random() < bias for net in sources}
        for net, value in hints.items():
            if generator.random() < 0.8:
                values[net] = value
        yield values


def matches(logic, candidates, target, hints, stops, seed):
    """Candidates equal to the target function, or to its complement."""
    sources = set(hints)
    for net in candidates:
        sources |= logic.support(net, stops)
    equal = {net: True for net in candidates}
    complement = {net: True for net in candidates}
    hits = 0
    for values in biased_vectors(sorted(sources), hints, seed):
        memo = {}
        wanted = target(values)
        hits += wanted
        for net in candidates:
            if not (equal[net] or complement[net]):
                continue
            try:
                value = logic.evaluate(net, values, memo, stops)
            except KeyError:
                equal[net] = complement[net] = False
                continue
            if value != wanted:
                equal[net] = False
            if value == wanted:
                complement[net] = False
    if hits < VECTORS // 20 or hits > VECTORS - VECTORS // 20:
        fail(f"the random vectors never set or never cleared the target term ({hits} of {VECTORS})")
    return [net for net in candidates if equal[net]], [net for net in candidates if complement[net]]


# Buffer and inverter trees

def tree(logic, root, polarity):
    """Nets reached from a root through buffers and inverters, with their polarity."""
    result = {root: polarity}
    stack = [root]
    while stack:
        net = stack.pop()
        for name, pin in logic.sinks.get(net, []):
            cell, pins = logic.instances[name]
            if not cell.startswith(("BUF", "INV", "HB", "CKINV")):
                continue
            output = pins.get("Y")
            if output and output not in result:
                result[output] = result[net] ^ cell.startswith(("INV", "CKINV"))
                stack.append(output)
    return result


def register(instances, prefix, pattern):
    found = [name for name in instances if re.fullmatch(re.escape(prefix) + pattern, name)]
    if len(found) != 1:
        fail(f"{len(found)} registers match {prefix}{pattern}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("lib_dir")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="", help="hierarchy prefix of the ldet core (ldet3: u_ldet.)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    instances, ports, _, _ = read_netlist(arguments.netlist)
    logic = Logic(instances, read_functions(arguments.lib_dir))
    prefix = arguments.prefix
    found = {}

    def pin_net(name, pin):
        net = instances[name][1].get(pin)
        if not net:
            fail(f"{name} has no {pin}")
        return net

    # Valid term: QN of the last valid_delay stage, and its functional sinks
    stages = {}
    for name in instances:
        stage = re.fullmatch(re.escape(prefix) + r"u_output\.valid_delay\[(\d+)\]\$\S*", name)
        if stage:
            stages[int(stage.group(1))] = name
    if not stages:
        fail("no valid_delay registers")
    last = stages[max(stages)]
    valid_n = pin_net(last, "QN")
    found["valid_register"] = last
    found["valid_n"] = valid_n

    scan, functional = [], []
    for name, pin in logic.sinks.get(valid_n, []):
        cell = instances[name][0]
        if pin == "SI":
            scan.append(f"{name}/{pin}")
        elif cell.startswith(("BUF", "INV", "HB")):
            reached = tree(logic, instances[name][1]["Y"], False)
            pins = [(n, p) for net in reached for n, p in logic.sinks.get(net, [])
                    if not instances[n][0].startswith(("BUF", "INV", "HB"))]
            if pins and all(p == "SI" for _, p in pins):
                scan.append(f"{name}/{pin}")
            elif any(p == "SI" for _, p in pins):
                fail(f"{name} on the valid net feeds both scan and logic")
            else:
                functional.append(f"{name}/{pin}")
        else:
            functional.append(f"{name}/{pin}")
    if not functional:
        fail("the valid term has no functional sink")
    found["valid_scan_sinks"] = scan
    found["valid_functional_sinks"] = functional

    # Scale-load term: pending_count[0] == 1 or pending_count[1] == 1
    counts = {}
    for name in instances:
        bit = re.fullmatch(re.escape(prefix) + r"u_output\.pending_count\[(\d+)\]\$\S*", name)
        if bit:
            counts[int(bit.group(1))] = pin_net(name, "QN")
    if sorted(counts) != list(range(14)):
        fail(f"pending_count bits found: {sorted(counts)}")

    def count(values, slot):
        return sum((not values[counts[7 * slot + bit]]) << bit for bit in range(7))

    def scale_load(values):
        return count(values, 0) == 1 or count(values, 1) == 1

    candidates = []
    for bit in (0, 1):
        scale = register(instances, prefix, rf"u_output\.scale\[{bit}\]\$\S*")
        candidates += logic.cone(pin_net(scale, "D"), 6)
    candidates = sorted(set(candidates))
    hints = {net: True for net in counts.values()}
    equal, complement = matches(logic, candidates, scale_load, hints, (), arguments.seed)
    if not equal and not complement:
        fail("no net of the scale registers' fan-in is the scale-load term")
    found["scale_load"] = equal
    found["scale_load_n"] = complement

    # Core reset of the output stage: the bypass select's tree, inverted
    bypass = prefix + "u_core_reset.u_bypass"
    if bypass not in instances:
        fail(f"no {bypass}")
    polarity = tree(logic, pin_net(bypass, "Y"), False)
    found["core_reset"] = sorted(net for net, inverted in polarity.items() if inverted)
    if not found["core_reset"]:
        fail("no inverted net in the core reset tree")

    # ID read of bit 8: read enable and the address bits
    rdata = register(instances, prefix, r"u_apb\.apb_rdata\[8\]\$\S*")
    found["rdata8_register"] = rdata
    found["rdata8_d"] = pin_net(rdata, "D")
    port_nets = {}
    for bit in (2, 3, 4, 5):
        port = f"apb_addr[{bit}]"
        if port not in ports:
            fail(f"no port {port}")
        port_nets[bit] = sorted(net for net, inverted in tree(logic, port, False).items() if not inverted and net != port)
        found[f"addr{bit}"] = port_nets[bit]

    apb_bypass = prefix + "u_apb_reset.u_bypass"
    ready = register(instances, prefix, r"u_apb\.apb_ready\$\S*")
    stops = (apb_bypass,)
    address = {bit: f"apb_addr[{bit}]" for bit in range(2, 12)}

    def read_enable(values):
        high = any(values[address[bit]] for bit in range(6, 12))
        low = [values[address[bit]] for bit in range(2, 6)]
        scale_selected = not high and low == [False, False, False, True]
        address_valid = (not high and not low[3]) or scale_selected
        setup = values["apb_sel"] and values[pin_net(ready, "QN")] and values[pin_net(apb_bypass, "Y")]
        return setup and not values["apb_write"] and address_valid

    candidates = sorted(set(logic.cone(found["rdata8_d"], 6, stops)))
    hints = {address[bit]: False for bit in range(2, 12)}
    hints.update({"apb_sel": True, "apb_write": False, pin_net(ready, "QN"): True, pin_net(apb_bypass, "Y"): True})
    equal, complement = matches(logic, candidates, read_enable, hints, stops, arguments.seed)
    if not equal and not complement:
        fail("no net of apb_rdata[8]'s fan-in is the read enable")
    found["read_enable"] = equal
    found["read_enable_n"] = complement

    with open(arguments.output, "w") as out:
        out.write(f"# Nets of release 3.2's patch in {arguments.netlist}, written by scripts/eco_nets.py\n")
        for key in sorted(found):
            value = found[key]
            if isinstance(value, list):
                value = " ".join("{" + item + "}" for item in value)
                out.write(f"set eco_net({key}) [list {value}]\n")
            else:
                out.write(f"set eco_net({key}) {{{value}}}\n")
    for key in sorted(found):
        value = found[key]
        shown = value if isinstance(value, str) else f"{len(value)}: {' '.join(value[:4])}{' ...' if len(value) > 4 else ''}"
        print(f"{key:24} {shown}")


if __name__ == "__main__":
    main()
