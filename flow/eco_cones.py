"""Changed register cones between the released layout's netlist and a new synthesized netlist, as
commands for the layout's ECO stage.

Registers are paired by name. Synthesis of the changed RTL rebuilds unchanged logic in other gates, and
the layout flow had already rebuffered and restructured the released netlist, so nets are compared by
function: every net of both netlists is simulated on the same random values of the registers, ports and
macro outputs, and its signature is its value over all patterns. The test inputs take random values too,
so that a new load of a reset joins the net behind the synchronizer's test bypass, not the synchronizer's
own output, which shifts scan data in test mode. A register
whose input pins keep their signatures is unchanged. For a changed or new register, the cells of its
fan-in cone are copied down to nets that the released netlist already has. A signature match is only
likely, not proved: the sign-off's equivalence check of the final netlist against the new netlist
decides.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

CELL = re.compile(r"^(sky130_\w+) (\\\S+|\S+) ?\((.*)\)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df\w+|dl[xr]\w+|s?dlclkp\w*)_\d+$")
MACRO = re.compile(r"sky130_sram_")


BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|dlymetal\w*)_\d+$")


def size_free(master):
    function = re.sub(r"_\d+$", "", master)
    return re.sub(r"__clkinv(lp)?$", "__inv", function)


def database_name(name):
    """An escaped Verilog name keeps its brackets escaped in the database; a bus bit does not."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def bus_bits(net):
    if net.startswith("{"):
        return [database_name(bit.strip()) for bit in net.strip("{} ").split(",")]
    return [net]


def parse_liberty_outputs(path):
    outputs = defaultdict(set)
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)

        # Statements end at semicolons, which no name here contains.
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            found = PORT.match(statement + ";")
            if found:
                bits = [""]
                if found.group(2):
                    high, low = map(int, re.findall(r"\d+", found.group(2)))
                    bits = [f"[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                for name in found.group(3).split(","):
                    for bit in bits:
                        self.ports[name.strip() + bit] = found.group(1)
                continue
            found = CELL.match(statement)
            if found:
                pins = {pin: database_name(net.strip()) for pin, net in PIN.findall(found.group(3))}
                self.cells[database_name(found.group(2))] = (found.group(1), pins)
        self.nets = set()
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                bits = bus_bits(net)
                self.nets.update(bits)
                if pin in outputs.get(master, ()):
                    if len(bits) == 1:
                        self.driver[net] = (name, pin)
                    else:
                        # A bus connection lists its most significant bit first.
                        for index, bit in enumerate(reversed(bits)):
                            self.driver[bit] = (name, f"{pin}[{index}]")
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = (None, name)

    def registers(self):
        return {name for name, (master, _) in self.cells.items()
                if SEQUENTIAL.match(master) or MACRO.match(master)}


class Signatures:
    """The value of every net over PATTERNS random patterns, one bit a pattern."""

    PATTERNS = 8192

    def __init__(self, functions):
        self.functions = functions
        self.mask = (1 << self.PATTERNS) - 1
        self.leaves = {}
        self.support = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = 1 << len(self.leaves)
        self.support[self.current][self.net] = self.leaves[name]
        value = random.Random(name).getrandbits(self.PATTERNS)
        address = re.fullmatch(r"net apb_paddr\[(\d+)\]", name)
        if address:
            # In the lower half of the patterns the register addresses are enumerated, so that every
            # register's decode is often true; the upper half keeps random addresses, so that logic
            # that differs only for other addresses is told apart too.
            bit = int(address.group(1))
            half = self.PATTERNS // 2
            enumerated = sum(1 << pattern for pattern in range(half) if ((pattern % 32) * 4) >> bit & 1)
            value = (value >> half << half) | enumerated
        return value

    def net_values(self, netlist, outputs):
        """Signature and support (the leaves that the net depends on) of every driven net."""
        values = {}
        self.current = netlist
        support = self.support.setdefault(netlist, {})
        registers = netlist.registers()
        for net in sorted(netlist.nets | set(netlist.driver)):
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                driver = netlist.driver.get(top)
                self.net = top
                if driver is None or driver[0] is None:
                    values[top] = self.leaf("net " + top)
                    stack.pop()
                    continue
                cell, pin = driver
                if cell in registers:
                    values[top] = self.leaf(f"register {cell} {pin}")
                    stack.pop()
                    continue
                master, pins = netlist.cells[cell]
                missing = [n for p, n in pins.items() if p not in outputs[master] and n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                inputs = {p: values[n] for p, n in pins.items() if p not in outputs[master]}
                values[top] = eval(self.functions[master][pin], {"MASK": self.mask}, inputs) & self.mask
                support[top] = 0
                for p, n in pins.items():
                    if p not in outputs[master]:
                        support[top] |= support[n]
                stack.pop()
        return values


def parse_liberty_functions(path):
    """Output pin functions of the combinational cells, as Python expressions on integers."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell and pin:
                expression = found.group(1).replace("*", "&").replace("+", "|")
                expression = expression.replace("!", "~")
                expression = re.sub(r"\b1\b", "MASK", expression)
                functions[cell][pin] = expression
    return functions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = parse_liberty_outputs(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    signatures = Signatures(parse_liberty_functions(args.liberty))
    old_values = signatures.net_values(old, outputs)
    new_values = signatures.net_values(new, outputs)
    added = sorted(new.registers() - old.registers())
    added_leaves = 0
    for name, bit in signatures.leaves.items():
        if name.split(" ")[0] == "register" and name.split(" ")[1] in added:
            added_leaves |= bit

    # A net that depends on a new register has no equal in the old netlist. Its signature alone could
    # hide that dependence where the new register's term is rarely active, so the support marks it.
    old_keys = dict(old_values)
    new_keys = {net: (value, signatures.support[new][net] & added_leaves != 0) for net, value in new_values.items()}
    new_keys = {net: value if not depends else ("new", net) for net, (value, depends) in new_keys.items()}

    # Only nets that are often 0 and often 1 are taken from the old netlist by signature. A rare
    # value, such as a wide compare, could match another function that the patterns never tell apart.
    least = Signatures.PATTERNS // 64
    # Buffer outputs are left out, so that new loads join the nets that the buffers take their value from.
    old_by_key = {}
    for net, key in old_keys.items():
        ones = key.bit_count()
        driver = old.driver.get(net)
        if driver and driver[0] and BUFFER.match(old.cells[driver[0]][0]):
            continue
        if least <= ones <= Signatures.PATTERNS - least:
            old_by_key.setdefault(key, net)
    old_register_nets = {}
    for name in old.registers():
        master, pins = old.cells[name]
        for pin, net in pins.items():
            if pin in outputs[master]:
                old_register_nets[(name, pin)] = net

    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(old_registers - new_registers)

    # CHANGED REGISTERS AND OUTPUTS
    # A register changes when one of its input pins, the clock aside, has a new structure.
    changed = []
    def pin_key(keys_of, net):
        if net is None:
            return None
        if net.startswith("{"):
            return tuple(keys_of.get(database_name(bit.strip())) for bit in net.strip("{} ").split(","))
        return keys_of.get(net)

    for name in sorted(new_registers & old_registers):
        master, pins = new.cells[name]
        _, old_pins = old.cells[name]
        for pin, net in pins.items():
            if pin in outputs[master] or pin == "CLK" or pin not in old_pins:
                continue
            if pin_key(new_keys, net) != pin_key(old_keys, old_pins.get(pin)):
                if MACRO.match(master):
                    print(f"macro {name} pin {pin} has a new structure", file=sys.stderr)
                else:
                    changed.append(name)
                break

    # CONE COPY
    copied = {}
    new_nets = {}

    def source(net):
        """The database net that carries this net of the new netlist."""
        key = new_keys[net]
        driver = new.driver.get(net)
        if driver and driver[0] in added:
            return ("new", net)
        if driver is None or driver[0] is None:
            return ("old", net)
        if driver in old_register_nets:
            return ("old", old_register_nets[driver])
        if key in old_by_key:
            return ("old", old_by_key[key])
        cell, _ = driver
        if cell in new_registers:
            raise SystemExit(f"register {cell} changed its outputs")
        copy_cell(cell)
        return ("new", net)

    def copy_cell(cell):
        if cell in copied:
            return
        copied[cell] = None
        master, pins = new.cells[cell]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                connections.append((pin, ("new", net)))
            else:
                connections.append((pin, source(net)))
        copied[cell] = (master, connections)

    register_pins = {}
    for name in added + changed:
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                connections.append((pin, ("clock", net)))
            elif pin in outputs[master]:
                connections.append((pin, ("new", net) if name in added else ("keep", net)))
            else:
                connections.append((pin, source(net)))
        register_pins[name] = (master, connections)

    with open(args.out, "w") as plan:
        plan.write("# generated by flow/eco_cones.py from the released and the new netlist\n")
        plan.write(f"# old {args.old}\n# new {args.new}\n")
        for cell, (master, connections) in copied.items():
            text = " ".join(f"{pin} {{{kind} {{{net}}}}}" for pin, (kind, net) in connections)
            plan.write(f"eco_add_cell {{{args.prefix}{cell}}} {master} {{{text}}}\n")
        for name in added:
            master, connections = register_pins[name]
            text = " ".join(f"{pin} {{{kind} {{{net}}}}}" for pin, (kind, net) in connections)
            plan.write(f"eco_add_register {{{name}}} {master} {{{text}}}\n")
        for name in changed:
            master, connections = register_pins[name]
            text = " ".join(f"{pin} {{{kind} {{{net}}}}}" for pin, (kind, net) in connections if kind != "keep")
            plan.write(f"eco_rewire_register {{{name}}} {{{text}}}\n")

    # Registers that only the released layout has are its clock gate copies and scan lockup latches.
    print(f"registers: {len(added)} added, {len(changed)} changed, {len(removed)} only in the old netlist; "
          f"{len(copied)} cells copied", file=sys.stderr)
    for name in changed:
        print(f"changed {name}", file=sys.stderr)


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
