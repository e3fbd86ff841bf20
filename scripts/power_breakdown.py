#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import time


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


# READERS

def read_instances(path):
    power = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path}:1: unexpected header {header!r}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unreadable number in {line.strip()!r}")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path}: no instances")
    return power


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                # The trailing loop that applies the table is Tcl, not data.
                if line.startswith(("foreach", "    ", "}", "#")) or not line.strip():
                    continue
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse {line[:80]!r}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                fail(f"{path}:{number}: unreadable number in {line[:80]!r}")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_liberty(paths):
    cells = {}
    voltage = None
    for path in paths:
        depth = 0
        cell = None
        cell_depth = None
        groups = []
        with open(need(path)) as handle:
            for line in handle:
                text = line.strip()
                if voltage is None and text.startswith("nom_voltage"):
                    voltage = float(text.split(":")[1].strip(" ;"))
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match and cell is None:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "kind": "comb"}
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', text)
                    if match:
                        names = []
                        for name in match.group(2).split(","):
                            name = name.strip()
                            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
                            if bus:
                                high, low = int(bus.group(2)), int(bus.group(3))
                                names += [f"{bus.group(1)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                            else:
                                names.append(name)
                        groups.append((depth, match.group(1), {"direction": None, "clock": False, "cap": 0.0}, names))
                    elif re.match(r"(ff|latch)\s*\(", text):
                        cells[cell]["kind"] = "register"
                    elif text.startswith("clock_gating_integrated_cell"):
                        cells[cell]["kind"] = "gate"
                    elif groups and depth == groups[-1][0] + 1:
                        attribute = re.match(r"(direction|clock|capacitance)\s*:\s*\"?([\w.]+)", text)
                        if attribute:
                            key, value = attribute.groups()
                            entry = groups[-1][2]
                            if key == "direction":
                                entry["direction"] = value
                            elif key == "clock":
                                entry["clock"] = value == "true"
                            elif key == "capacitance":
                                entry["cap"] = float(value)
                depth += line.count("{") - line.count("}")
                while groups and depth <= groups[-1][0]:
                    _, kind, entry, names = groups.pop()
                    inherited = groups[-1][2] if groups else {}
                    for key in ("direction", "clock", "cap"):
                        if not entry[key] and inherited.get(key):
                            entry[key] = inherited[key]
                    # Flops repeat their pins in a test_cell group, so the first definition is kept.
                    for name in names:
                        cells[cell]["pins"].setdefault(name, dict(entry))
                if cell is not None and depth <= cell_depth:
                    cell = None
        if depth != 0:
            fail(f"{path}: unbalanced braces, file truncated?")
    if voltage is None:
        fail("no nom_voltage in the Liberty files")
    for name, cell in cells.items():
        if cell["kind"] == "comb" and any(pin["clock"] for pin in cell["pins"].values()):
            cell["kind"] = "macro"
    return cells, voltage


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bhd][0-9a-fA-FxzXZ_]+)|(\d+)|([(){},.;:\[\]=])")


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, plain, constant, number, mark = match.groups()
        if escaped is not None:
            yield escaped
        elif plain is not None:
            yield plain
        elif number is not None:
            yield number
        elif constant is not None:
            yield "'" + constant
        else:
            yield mark


def read_netlist(path, library):
    text = open(need(path)).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not start:
        fail(f"{path}: no module")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: no endmodule, file truncated?")
    body = text[text.index(";", start.end()) + 1:end]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        words = list(tokens_of(statement))
        if not words:
            continue
        head = words[0]
        if head in ("input", "output", "inout"):
            width = None
            names = []
            index = 1
            if len(words) > 5 and words[1] == "[":
                width = (int(words[2]), int(words[4]))
                index = 6
            for word in words[index:]:
                if word != ",":
                    names.append(word)
            for name in names:
                if width:
                    for bit in range(min(width), max(width) + 1):
                        ports[f"{name}[{bit}]"] = head
                else:
                    ports[name] = head
        elif head == "wire" or head == ")" or head == "module":
            continue
        elif head == "assign":
            if len(words) != 4 or words[2] != "=":
                fail(f"{path}: cannot parse assign {statement.strip()[:80]!r}")
            assigns.append((words[1], words[3]))
        else:
            if head not in library:
                fail(f"{path}: cell {head} is not in the Liberty files")
            if len(words) < 3 or words[2] != "(":
                fail(f"{path}: cannot parse instance {statement.strip()[:80]!r}")
            name = words[1]
            pins = {}
            index = 3
            while index < len(words):
                word = words[index]
                if word == ".":
                    pin = words[index + 1]
                    if words[index + 2] != "(":
                        fail(f"{path}: cannot parse pin {pin} of {name}")
                    index += 3
                    items = []
                    if words[index] == "{":
                        index += 1
                        while words[index] != "}":
                            if words[index] != ",":
                                items.append(words[index])
                            index += 1
                        index += 1
                        for bit, item in enumerate(reversed(items)):
                            if not item.startswith("'"):
                                pins[f"{pin}[{bit}]"] = item
                    elif words[index] != ")":
                        if not words[index].startswith("'"):
                            pins[pin] = words[index]
                        index += 1
                    if words[index] != ")":
                        fail(f"{path}: cannot parse pin {pin} of {name}")
                    index += 1
                else:
                    index += 1
            instances[name] = (head, pins)
    if not instances:
        fail(f"{path}: no instances")
    return ports, instances, assigns


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def_lengths(path):
    lengths = {}
    scale = None
    inside = False
    finished = False
    net = None
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(line.split()[3])
                elif line.startswith("NETS "):
                    inside = True
                continue
            if line.startswith("END NETS"):
                finished = True
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = 0
            if net is None or "RECT" in text or "(" not in text:
                continue
            x = y = None
            for match in POINT.finditer(text):
                new_x, new_y = match.groups()
                new_x = x if new_x == "*" else int(new_x)
                new_y = y if new_y == "*" else int(new_y)
                if x is not None and new_x is not None and new_y is not None:
                    lengths[net] += abs(new_x - x) + abs(new_y - y)
                x, y = new_x, new_y
    if scale is None or not finished:
        fail(f"{path}: no UNITS or no complete NETS section, file truncated?")
    return {net: value / scale for net, value in lengths.items()}


# UNITS OF NAMED CELLS

def unit_of_register(name):
    match = re.match(r"gen_lane\[(\d+)\]\.u_lane_(in|buffer)\.", name)
    if match:
        return f"lane {match.group(1)} " + ("input" if match.group(2) == "in" else "buffer")
    match = re.match(r"u_frame_path\.u_column_(\d+)\.(\w+)", name)
    if match:
        part = "unpack" if match.group(2) in ("u_unpack_xbar", "unpack_select_q", "np16_q") else "octet"
        return f"column {match.group(1)} {part} crossbar"
    for prefix, unit in (("u_frame_path.u_select_gen.", "select generator"),
                         ("u_frame_path.u_sample_out.", "sample output"),
                         ("u_frame_path.u_gap_gen.", "sample output"),
                         ("u_pt_stage_", "pass-through stages"),
                         ("u_lmfc.", "multiframe timer"),
                         ("u_apb_regs.", "register file and crossings"),
                         ("u_cfg_cdc.", "register file and crossings")):
        if name.startswith(prefix):
            return unit
    if re.match(r"u_\w*rst\w*_sync\.", name):
        return "register file and crossings"
    if name.startswith("scan_"):
        return "scan"
    return None


def unit_of_port(port):
    match = re.match(r"lane_data\[(\d+)\]", port)
    if match:
        return f"lane {int(match.group(1)) // 32} input"
    match = re.match(r"lane_(somf|valid)\[(\d+)\]", port)
    if match:
        return f"lane {match.group(2)} input"
    for prefix, unit in (("smp_", "sample output"), ("pt_", "pass-through stages"),
                         ("apb_", "register file and crossings"), ("scan_", "scan"),
                         ("test_mode", "scan"), ("sysref", "multiframe timer"),
                         ("presetn", "register file and crossings"), ("drst_n", "register file and crossings"),
                         ("frst_n", "pass-through stages")):
        if port.startswith(prefix):
            return unit
    return None


# DESIGN GRAPH

class Design:
    def __init__(self, ports, instances, assigns, library):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.port_net = {port: port for port in ports}
        for left, right in assigns:
            self.port_net[left] = right
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            info = library[cell]["pins"]
            for pin, net in pins.items():
                if pin not in info or info[pin]["direction"] is None:
                    fail(f"pin {pin} of {cell} ({name}) has no direction in the Liberty files")
                if info[pin]["direction"] == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append((pin, net))
                else:
                    self.sinks[net].append((name, pin))
                    self.inputs[name].append((pin, net))
        for port, direction in ports.items():
            net = self.port_net[port]
            if direction == "input":
                self.driver.setdefault(net, ("", port))
            else:
                self.sinks[net].append(("", port))

    def kind(self, name):
        return self.library[self.instances[name][0]]["kind"]

    def is_clock_pin(self, name, pin):
        return self.library[self.instances[name][0]]["pins"][pin]["clock"]

    def is_buffer(self, name):
        cell = self.instances[name][0]
        return self.kind(name) == "comb" and len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1 \
            and not cell.endswith(("conb_1",))


def find_clock_cells(design):
    clock = {}
    frontier = []
    for net, sinks in design.sinks.items():
        for name, pin in sinks:
            if name and design.kind(name) in ("register", "macro", "gate") and design.is_clock_pin(name, pin):
                frontier.append(net)
                break
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        name, pin = design.driver.get(net, ("", ""))
        if not name:
            continue
        kind = design.kind(name)
        if kind == "gate":
            clock[name] = "gates"
            frontier += [n for p, n in design.inputs[name] if design.is_clock_pin(name, p)]
        elif kind == "comb":
            clock[name] = "trunk" if name.startswith("clock_trunk") else "tree"
            if design.is_buffer(name):
                frontier += [n for p, n in design.inputs[name]]
    return clock


def assign_units(design, clock):
    unit = {}
    comb = []
    unnamed_registers = 0
    for name, (cell, pins) in design.instances.items():
        kind = design.kind(name)
        if name in clock:
            unit[name] = "clock network"
        elif kind in ("register", "macro"):
            unit[name] = unit_of_register(name)
            if unit[name] is None:
                unit[name] = "other"
                unnamed_registers += 1
        elif kind == "gate":
            unit[name] = "clock network"
        elif not design.outputs[name]:
            unit[name] = "physical"
        else:
            comb.append(name)

    def endpoint_unit(name, pin, scan):
        if not name:
            port_unit = unit_of_port(pin)
            if port_unit == "scan":
                return "scan" if scan else None
            return None if scan else port_unit
        kind = design.kind(name)
        if kind not in ("register", "macro", "gate") or design.is_clock_pin(name, pin):
            return None
        is_scan = pin in ("SCD", "SCE", "TE")
        if scan:
            return "scan" if is_scan else None
        if is_scan or kind == "gate":
            return None
        return unit[name]

    def downstream(scan):
        votes = collections.defaultdict(collections.Counter)
        for name in comb:
            if name in unit:
                continue
            for pin, net in design.outputs[name]:
                for sink, sink_pin in design.sinks[net]:
                    target = endpoint_unit(sink, sink_pin, scan)
                    if target:
                        votes[name][target] += 1
        while votes:
            following = collections.defaultdict(collections.Counter)
            for name, counter in votes.items():
                best = max(sorted(counter), key=lambda key: counter[key])
                unit[name] = best
            for name in votes:
                for pin, net in design.inputs[name]:
                    source = design.driver.get(net, ("", ""))[0]
                    if source and source not in unit and design.kind(source) == "comb":
                        following[source][unit[name]] += 1
            votes = following

    downstream(False)
    downstream(True)

    # Cells that feed no register take the unit of the nearest register or port upstream.
    votes = collections.defaultdict(collections.Counter)
    for name in comb:
        if name in unit:
            continue
        for pin, net in design.inputs[name]:
            source, source_pin = design.driver.get(net, ("", ""))
            source_unit = unit.get(source) if source else unit_of_port(source_pin)
            if source_unit and (not source or design.kind(source) != "comb" or source in unit):
                votes[name][source_unit] += 1
    while votes:
        following = collections.defaultdict(collections.Counter)
        for name, counter in votes.items():
            unit[name] = max(sorted(counter), key=lambda key: counter[key])
        for name in votes:
            for pin, net in design.outputs[name]:
                for sink, sink_pin in design.sinks[net]:
                    if sink and sink not in unit and design.kind(sink) == "comb":
                        following[sink][unit[name]] += 1
        votes = following
    for name in comb:
        unit.setdefault(name, "unassigned")

    # The sample registers capture the unpack crossbars, so their input cones go back to the columns.
    votes = collections.defaultdict(collections.Counter)
    for name in comb:
        if unit[name] != "sample output":
            continue
        for pin, net in design.inputs[name]:
            source = design.driver.get(net, ("", ""))[0]
            if source and design.kind(source) == "register" and unit[source].endswith("unpack crossbar"):
                votes[name][unit[source]] += 1
    moved = set()
    while votes:
        following = collections.defaultdict(collections.Counter)
        for name, counter in votes.items():
            unit[name] = max(sorted(counter), key=lambda key: counter[key])
            moved.add(name)
        for name in votes:
            for pin, net in design.outputs[name]:
                for sink, sink_pin in design.sinks[net]:
                    if sink and sink not in moved and design.kind(sink) == "comb" and unit[sink] == "sample output":
                        following[sink][unit[name]] += 1
        votes = following
    return unit, unnamed_registers


# NET CLASSES

def classify_nets(design, clock, unit):
    net_class = {}
    for net, (name, pin) in design.driver.items():
        if name and name in clock:
            net_class[net] = "clock " + clock[name]

    # SRAM outputs to the read registers
    frontier = [net for name, (cell, pins) in design.instances.items() if design.kind(name) == "macro"
                for pin, net in design.outputs[name]]
    while frontier:
        net = frontier.pop()
        if net in net_class:
            continue
        net_class[net] = "SRAM read bus"
        for sink, pin in design.sinks[net]:
            if sink and design.kind(sink) == "comb":
                frontier += [n for p, n in design.outputs[sink]]

    # read and staging registers through buffers into the octet crossbar
    frontier = [net for name in design.instances if re.search(r"\.u_lane_buffer\.(read|staged)_data\[", name)
                for pin, net in design.outputs[name]]
    while frontier:
        net = frontier.pop()
        if net in net_class:
            continue
        net_class[net] = "crossbar distribution"
        for sink, pin in design.sinks[net]:
            if sink and design.is_buffer(sink):
                frontier += [n for p, n in design.outputs[sink]]

    for net, (name, pin) in design.driver.items():
        if net in net_class:
            continue
        owner = unit.get(name) if name else unit_of_port(pin)
        if owner is None:
            net_class[net] = "control"
        elif owner.endswith("octet crossbar"):
            net_class[net] = "octet crossbar"
        elif owner.endswith("unpack crossbar"):
            net_class[net] = "unpack crossbar"
        elif owner == "pass-through stages":
            net_class[net] = "pass-through bus"
        elif owner.endswith("input"):
            net_class[net] = "lane input and write bus"
        elif owner == "sample output":
            net_class[net] = "sample output"
        elif owner == "scan":
            net_class[net] = "scan"
        else:
            net_class[net] = "control"
    return net_class


def clock_pin_energy(design, power, activity, library):
    # internal = e_clk * CLK + e_d * D + e_q * Q per flop master, in J per toggle
    samples = collections.defaultdict(list)
    for name, (cell, pins) in design.instances.items():
        if design.kind(name) != "register":
            continue
        clock_pins = [pin for pin in pins if library[cell]["pins"][pin]["clock"]]
        if len(clock_pins) != 1:
            continue
        rates = []
        for pin in (clock_pins[0], "D", "Q"):
            value = activity.get(f"{name}.{pin}")
            rates.append(value[0] if value else None)
        if None in rates or rates[0] <= 0:
            continue
        samples[cell].append((rates, power[name][1]))
    energy = {}
    for cell, rows in samples.items():
        columns = [0, 1, 2]
        while columns:
            matrix = [[sum(r[0][i] * r[0][j] for r in rows) for j in columns] for i in columns]
            vector = [sum(r[0][i] * r[1] for r in rows) for i in columns]
            solution = solve(matrix, vector)
            if solution is None:
                columns = columns[:-1]
                continue
            if all(value >= 0 for value in solution):
                break
            columns = [c for c, value in zip(columns, solution) if value >= 0 or c == 0]
            if solution[0] < 0:
                solution = None
                break
        if solution and columns and columns[0] == 0:
            energy[cell] = solution[0]
    return energy


def solve(matrix, vector):
    size = len(vector)
    rows = [row[:] + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-300:
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for other in range(size):
            if other != column:
                factor = rows[other][column] / rows[column][column]
                rows[other] = [a - factor * b for a, b in zip(rows[other], rows[column])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def behind_gate(design, clock, net, known):
    path = []
    result = False
    while True:
        if net in known:
            result = known[net]
            break
        path.append(net)
        name = design.driver.get(net, ("", ""))[0]
        if not name or name not in clock:
            break
        if clock[name] == "gates":
            result = True
            break
        inputs = design.inputs[name]
        if len(inputs) != 1:
            break
        net = inputs[0][1]
    for step in path:
        known[step] = result
    return result


# REPORT

def mw(value):
    return f"{value * 1e3:9.3f}"


def unit_order(name):
    match = re.match(r"(lane|column) (\d+) (.*)", name)
    groups = ["lane", "select generator", "column", "sample output", "pass-through stages", "multiframe timer",
              "register file and crossings", "clock network", "scan", "other", "unassigned", "physical"]
    if match:
        return (groups.index(match.group(1)), int(match.group(2)), match.group(3))
    return (groups.index(name) if name in groups else len(groups), 0, name)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a kilgore_jtl sign-off.")
    parser.add_argument("signoff", help="sign-off folder with power/ and activity/")
    parser.add_argument("def_file", metavar="def", help="final layout DEF")
    parser.add_argument("netlist", help="final netlist (Verilog)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file (repeat); by default the list in power/power.tcl")
    parser.add_argument("--top", type=int, default=25, help="number of nets listed by switching power")
    parser.add_argument("--quiet-threshold", type=float, default=0.05,
                        help="Q toggles per clock cycle under which a flop counts as holding its data")
    arguments = parser.parse_args()
    started = time.time()

    power_folder = os.path.join(arguments.signoff, "power")
    liberty = arguments.liberty
    if not liberty:
        script = open(need(os.path.join(power_folder, "power.tcl"))).read()
        match = re.search(r"set ::so::libs \[list ([^\]]+)\]", script)
        if not match:
            fail("power/power.tcl: no ::so::libs list")
        liberty = re.findall(r'"([^"]+)"', match.group(1))
    liberty = [path if os.path.isabs(path) else os.path.join(power_folder, path) for path in liberty]

    power = read_instances(os.path.join(power_folder, "instances.tsv"))
    activity = read_activity(os.path.join(arguments.signoff, "activity", "activity.tcl"))
    library, voltage = read_liberty(liberty)
    ports, instances, assigns = read_netlist(arguments.netlist, library)
    lengths = read_def_lengths(arguments.def_file)

    for name, (cell, pins) in instances.items():
        if name not in power:
            fail(f"instance {name} of the netlist is not in instances.tsv")
        if power[name][0] != cell:
            fail(f"instance {name} is {cell} in the netlist and {power[name][0]} in instances.tsv")
    for name, row in power.items():
        if name not in instances and any(pin["direction"] == "output"
                                         for pin in library.get(row[0], {"pins": {}})["pins"].values()):
            fail(f"instance {name} ({row[0]}) of instances.tsv is not in the netlist")

    design = Design(ports, instances, assigns, library)
    clock = find_clock_cells(design)
    unit, unnamed_registers = assign_units(design, clock)
    net_class = classify_nets(design, clock, unit)
    energy = clock_pin_energy(design, power, activity, library)

    internal_total = sum(row[1] for row in power.values())
    switching_total = sum(row[2] for row in power.values())
    leakage_total = sum(row[3] for row in power.values())
    total = internal_total + switching_total + leakage_total
    out = []
    say = out.append

    say("Power breakdown of kilgore_jtl")
    say(f"sign-off folder  {os.path.abspath(arguments.signoff)}")
    say(f"instances.tsv    {len(power)} instances, {len(instances)} in the netlist with signal pins")
    say(f"total            {total * 1e3:.3f} mW = internal {internal_total * 1e3:.3f} + switching "
        f"{switching_total * 1e3:.3f} + leakage {leakage_total * 1e3:.3f}")
    report = os.path.join(arguments.signoff, "report.json")
    if os.path.isfile(report):
        figures = json.load(open(report)).get("figures", {})
        if "power_mw" in figures:
            say(f"report.json      {figures['power_mw']:.3f} mW; the difference of "
                f"{figures['power_mw'] - total * 1e3:.3f} mW is the SRAM allowance, not in instances.tsv")
    say("")

    # BY UNIT
    say("1. By unit (mW)")
    say("Registers and SRAMs take the unit of their hierarchical name, clock gates and the cells found by")
    say("tracing back from every clock pin through buffers and gates form the clock network. Every other")
    say("cell takes the unit that holds most of the nearest registers (or SRAMs, or output ports) that its")
    say("output reaches through combinational cells, counted at the first level where any is reached.")
    say("Scan pins (SCD, SCE, TE) and clock gate enables do not count there, so the scan enable tree")
    say("becomes scan and gate enable logic falls to the last rule: a cell that reaches no register takes")
    say("the unit of the nearest register or input port that feeds it.")
    rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, row in power.items():
        owner = unit.get(name, "physical")
        entry = rows[owner]
        entry[0] += 1
        if name in instances and design.kind(name) in ("register", "macro"):
            entry[1] += 1
        entry[2] += row[1]
        entry[3] += row[2]
        entry[4] += row[3]
    say(f"{'unit':34} {'cells':>7} {'regs':>6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}")
    for owner in sorted(rows, key=unit_order):
        cells, registers, internal, switching, leakage = rows[owner]
        say(f"{owner:34} {cells:7d} {registers:6d} {mw(internal)} {mw(switching)} {mw(leakage)} "
            f"{mw(internal + switching + leakage)}")
    if unnamed_registers:
        say(f"{unnamed_registers} registers have a name that no unit matches (listed as other)")
    say("")

    # BY NET CLASS
    say("2. By net class (mW; switching counted on the driver, internal of the driving cells)")
    net_switching = {}
    toggles = {}
    for name, outputs in design.outputs.items():
        row = power[name]
        if len(outputs) == 1:
            net_switching[outputs[0][1]] = row[2]
            continue
        weights = []
        for pin, net in outputs:
            rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
            weights.append(rate * (lengths.get(net, 0.0) + 10.0 * len(design.sinks[net])))
        whole = sum(weights)
        for (pin, net), weight in zip(outputs, weights):
            net_switching[net] = row[2] * weight / whole if whole > 0 else row[2] / len(outputs)
    for net, (name, pin) in design.driver.items():
        value = activity.get(f"{name}.{pin}" if name else pin)
        toggles[net] = value[0] if value else None

    register_clock = 0.0
    register_count = 0
    register_fitted = 0
    class_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0])
    for name, (cell, pins) in instances.items():
        row = power[name]
        kind = design.kind(name)
        internal = row[1]
        if kind == "register":
            register_count += 1
            clock_pin = next(pin for pin in pins if library[cell]["pins"][pin]["clock"])
            rate = activity.get(f"{name}.{clock_pin}")
            if cell in energy and rate:
                share = min(internal, energy[cell] * rate[0])
                register_clock += share
                internal -= share
                register_fitted += 1
        if kind == "macro":
            class_rows["SRAM clock pins"][4] += internal
            internal = 0.0
        outputs = design.outputs[name]
        for pin, net in outputs:
            entry = class_rows[net_class[net]]
            entry[4] += internal / len(outputs)
    for net, cls in net_class.items():
        name = design.driver[net][0]
        if not name:
            continue
        entry = class_rows[cls]
        entry[0] += 1
        entry[1] += net_switching.get(net, 0.0)
        if net in lengths:
            entry[2] += lengths[net]
        elif design.sinks[net]:
            entry[3] += 1
    order = ["clock trunk", "clock tree", "clock gates", "SRAM clock pins", "SRAM read bus",
             "crossbar distribution", "octet crossbar", "unpack crossbar", "pass-through bus",
             "lane input and write bus", "sample output", "control", "scan"]
    say(f"{'class':26} {'nets':>7} {'switching':>9} {'internal':>9} {'wire mm':>9}")
    for cls in order + sorted(set(class_rows) - set(order)):
        if cls not in class_rows:
            continue
        nets, switching, length, unrouted, internal = class_rows[cls]
        note = f"  ({unrouted} nets with no route in the DEF)" if unrouted else ""
        say(f"{cls:26} {nets:7d} {mw(switching)} {mw(internal)} {length / 1e3:9.1f}{note}")
    say(f"{'register clock pins':26} {register_count:7d} {'':9} {mw(register_clock)} {'':9}  "
        f"(registers; fitted for {register_fitted} of {register_count})")
    say("Register clock pins are estimated per flop master by a least-squares fit of its internal power")
    say("against the toggle rates of its clock, D and Q pins, so each flop's clock share is the fitted")
    say("energy per clock toggle times its clock toggle rate. The rest of a flop's internal power stays")
    say("with the class of its Q net.")
    say("")

    # TOP NETS
    say(f"3. Top {arguments.top} nets by switching power")
    ranked = sorted(net_switching, key=lambda net: -net_switching[net])
    say(f"{'net':44} {'class':22} {'driver cell':26} {'fan':>4} {'length um':>9} {'Mtog/s':>7} {'uW':>7}")
    for net in ranked[:arguments.top]:
        name, pin = design.driver[net]
        cell = instances[name][0].replace("sky130_fd_sc_hd__", "") if name else "port"
        length = f"{lengths[net]:9.0f}" if net in lengths else f"{'n/a':>9}"
        rate = f"{toggles[net] / 1e6:7.1f}" if toggles[net] is not None else f"{'n/a':>7}"
        say(f"{net[:44]:44} {net_class[net][:22]:22} {cell[:26]:26} {len(design.sinks[net]):4d} {length} "
            f"{rate} {net_switching[net] * 1e6:7.1f}")
    say("")
    say(f"Top {arguments.top} nets outside the clock network")
    say(f"{'net':44} {'class':22} {'driver cell':26} {'fan':>4} {'length um':>9} {'Mtog/s':>7} {'uW':>7}")
    for net in [n for n in ranked if not net_class[n].startswith("clock")][:arguments.top]:
        name, pin = design.driver[net]
        cell = instances[name][0].replace("sky130_fd_sc_hd__", "") if name else "port"
        length = f"{lengths[net]:9.0f}" if net in lengths else f"{'n/a':>9}"
        rate = f"{toggles[net] / 1e6:7.1f}" if toggles[net] is not None else f"{'n/a':>7}"
        say(f"{net[:44]:44} {net_class[net][:22]:22} {cell[:26]:26} {len(design.sinks[net]):4d} {length} "
            f"{rate} {net_switching[net] * 1e6:7.1f}")
    say(f"driver instances of the clock nets above: "
        + ", ".join(design.driver[net][0] for net in ranked[:min(arguments.top, 10)]))
    say("")
    say("Switching share of the routed nets, by class")
    buckets = [(1, 1), (2, 4), (5, 16), (17, 64), (65, 10 ** 9)]
    say(f"{'class':26} {'nets':>7} {'switching':>9} {'wire mm':>9} {'uW per mm':>9} {'mean um':>8}")
    for cls in order + sorted(set(class_rows) - set(order)):
        if cls not in class_rows or cls == "SRAM clock pins":
            continue
        nets, switching, length = class_rows[cls][:3]
        if nets:
            say(f"{cls:26} {nets:7d} {mw(switching)} {length / 1e3:9.1f} "
                f"{switching * 1e6 / (length / 1e3) if length else 0:9.2f} {length / nets:8.0f}")
    say("")

    repair = [net for net in net_switching if design.driver[net][0].startswith("rebuffer")]
    repair_switching = sum(net_switching[net] for net in repair)
    repair_internal = sum(power[name][1] for name in instances if name.startswith("rebuffer"))
    repair_cells = sum(1 for name in instances if name.startswith("rebuffer"))
    say(f"Repair buffers: {repair_cells} rebuffer cells drive {len(repair)} nets with "
        f"{repair_switching * 1e3:.3f} mW of switching ({100 * repair_switching / switching_total:.1f}% of all "
        f"switching) and draw {repair_internal * 1e3:.3f} mW internal")
    inverters = sum(1 for name in instances if name.startswith("rebuffer") and "inv" in instances[name][0])
    say(f"{inverters} of them are inverters, {repair_cells - inverters} buffers")
    say(f"{'class':26} {'nets':>7} {'switching':>9} {'wire mm':>9} " +
        " ".join(f"{'fo' + str(low) + ('-' + str(high) if high != low and high < 10 ** 9 else ('+' if high >= 10 ** 9 else '')):>7}"
                 for low, high in buckets))
    groups = collections.defaultdict(list)
    for net in repair:
        groups[net_class[net]].append(net)
    for cls in sorted(groups, key=lambda key: -sum(net_switching[n] for n in groups[key])):
        nets = groups[cls]
        counts = [sum(1 for n in nets if low <= len(design.sinks[n]) <= high) for low, high in buckets]
        say(f"{cls:26} {len(nets):7d} {mw(sum(net_switching[n] for n in nets))} "
            f"{sum(lengths.get(n, 0.0) for n in nets) / 1e3:9.1f} " + " ".join(f"{c:7d}" for c in counts))
    say("")

    # REGISTERS THAT HOLD THEIR DATA
    threshold = arguments.quiet_threshold
    say(f"4. Flops whose Q toggles in under {threshold:.0%} of their clock cycles (from activity.tcl)")
    quiet = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0])
    missing = 0
    stopped = 0
    gated_nets = {}
    for name, (cell, pins) in instances.items():
        if design.kind(name) != "register":
            continue
        clock_pin = next(pin for pin in pins if library[cell]["pins"][pin]["clock"])
        clock_rate = activity.get(f"{name}.{clock_pin}")
        q_pin = "Q" if "Q" in pins else next((pin for pin, net in design.outputs[name]), None)
        q_rate = activity.get(f"{name}.{q_pin}") if q_pin else None
        entry = quiet[unit[name]]
        entry[0] += 1
        if clock_rate is None or q_rate is None:
            missing += 1
            continue
        if clock_rate[0] <= 0:
            stopped += 1
            continue
        cycles = clock_rate[0] / 2
        if q_rate[0] / cycles < threshold:
            entry[1] += 1
            entry[2] += power[name][1]
            if cell in energy:
                entry[3] += min(power[name][1], energy[cell] * clock_rate[0])
            entry[4] += 0 if behind_gate(design, clock, pins[clock_pin], gated_nets) else 1
            entry[5] += library[cell]["pins"][clock_pin]["cap"] * 1e-12 * voltage ** 2 * cycles
    say(f"{'unit':34} {'flops':>6} {'quiet':>6} {'internal':>9} {'clock pin':>9} {'pin load':>9} {'ungated':>7}")
    sums = [0, 0, 0.0, 0.0, 0, 0.0]
    for owner in sorted(quiet, key=unit_order):
        entry = quiet[owner]
        sums = [a + b for a, b in zip(sums, entry)]
        say(f"{owner:34} {entry[0]:6d} {entry[1]:6d} {mw(entry[2])} {mw(entry[3])} {mw(entry[5])} {entry[4]:7d}")
    say(f"{'all':34} {sums[0]:6d} {sums[1]:6d} {mw(sums[2])} {mw(sums[3])} {mw(sums[5])} {sums[4]:7d}")
    say("internal is the whole internal power of the quiet flops, clock pin its fitted clock share, pin load")
    say("the switching of their clock pin capacitance on the clock nets, ungated the quiet flops with no")
    say("clock gate between them and the clock root.")
    if missing:
        say(f"{missing} flops have no activity on their clock or Q pin and are left out")
    if stopped:
        say(f"{stopped} flops have a clock that never toggles and are left out")
    say("")
    say(f"run time {time.time() - started:.0f} s")
    print("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
