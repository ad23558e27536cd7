#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import csv
import gzip
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import Counter, defaultdict

import numpy

TOLERANCE = 0.005

# Whole-run figure of the phase estimate against the power check's
ESTIMATE_TOLERANCE = 0.01

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "period_ns"]

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Units by the first part of a register's name
UNIT_NAMES = {
    "u_table": "VOQ table",
    "u_free_list": "free list",
    "u_enqueue": "enqueue",
    "u_dequeue": "dequeue",
    "u_purge": "purge walker",
    "u_credit": "credit logic",
    "u_fence_sequencer": "fence sequencer",
    "u_credit0": "credit merge",
    "u_credit1": "credit merge",
    "u_credit2": "credit merge",
    "u_credit3": "credit merge",
    "u_purge_counters": "purge counters",
    "u_event_log": "event log",
    "u_apb_regs": "APB registers",
    "u_apb_reset": "APB registers",
    "u_core_regs": "core registers",
    "u_core_reset": "core registers",
}
LEVEL_REGISTERS = "registers of the level itself"
CLOCK_TREE = "clock tree"
ROUTES = "buffers between pins and partitions"
OTHER = "other cells in no unit"

# Cell kinds by the names that the layout flow gives added cells
NAME_KINDS = [
    (r"^(FILLER|TAP_|PHY_EDGE_ROW|DECAP)", "fill, decap and tap"),
    (r"^spare_", "spares"),
    (r"^hold[0-9]+$", "hold buffers"),
    (r"^(rebuffer|load_slew|max_length|max_cap|split)[0-9]+$", "load, slew and repair buffers"),
    (r"^remap[0-9]+$", "gates rebuilt by repair"),
    (r"^(input|output)[0-9]+$|^scan_(in|out)_[0-9]+_buffer$", "port buffers"),
    (r"^scan_en_(trunk|leaf)_", "scan enable tree"),
]
KIND_ORDER = ["clock tree buffers", "register clock gates", "memory clock gates", "gated flops", "ungated flops", "hold buffers",
              "load, slew and repair buffers", "gates rebuilt by repair", "port buffers", "scan enable tree",
              "logic", "tie cells", "spares", "fill, decap and tap", "memories", "partitions"]

# Enable that marks an access for each memory clock pin
MEMORY_ENABLES = {"rclk": "ren_in", "wclk": "wen_in", "clk": "ce_in"}


def fail(message):
    print(f"power-breakdown: FAIL: {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"power-breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    return path


def close(value, reference, tolerance=TOLERANCE):
    if reference == 0:
        return abs(value) < 1e-9
    return abs(value - reference) <= tolerance * abs(reference)


def share(value, total):
    return 100.0 * value / total if total else 0.0


# Sign-off configuration, with its includes

def read_config(path, root):
    macro_mw = {}
    reports = {}
    models = []
    settings = {"design": None, "power": {}}
    seen = set()

    def visit(name):
        full = os.path.join(root, name)
        if full in seen:
            return
        seen.add(full)
        try:
            with open(need(full), "rb") as handle:
                data = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{full}: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            visit(include)
        power = data.get("power", {})
        macro_mw.update(power.get("macro_mw", {}))
        settings["power"].update({key: value for key, value in power.items() if key != "macro_mw"})
        if "design" in data:
            settings["design"] = data["design"]
        for macro in data.get("macro", []):
            if "report" in macro:
                reports[macro["name"]] = macro["report"]
            model = macro.get("model", [])
            models.extend([model] if isinstance(model, str) else model)

    visit(path)
    if not settings["design"]:
        fail(f"{path}: no design file")
    return macro_mw, reports, models, settings


# Liberty: pin directions, clock pins, leakage and clock pin energy

class Liberty:
    def __init__(self):
        self.pins = {}
        self.clocks = {}
        self.leakage = {}
        self.clock_energy = {}
        self.capacitance = {}
        self.voltage = {}

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
        attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
        values = re.compile(r'values\s*\((.*)\)', re.S)
        unit = 1e-15
        voltage = None
        stack = []
        cell = None
        pin = None
        power = None
        pending = ""
        with opener(need(path), "rt") as handle:
            for number, line in enumerate(handle, 1):
                if pending or re.search(r"values\s*\(", line):
                    pending += line
                    if pending.count("(") > pending.count(")"):
                        continue
                    found = values.search(pending)
                    if not found:
                        fail(f"{path}:{number}: unparsed values")
                    if cell and pin and power and pin in self.clocks.get(cell, set()):
                        try:
                            numbers = [float(item) for item in re.findall(r"[^\s,\"\\]+", found.group(1))]
                        except ValueError:
                            fail(f"{path}:{number}: unparsed values")
                        self.clock_energy.setdefault(cell, {}).setdefault(pin, {}).setdefault(power, []).append(
                            [value * unit for value in numbers])
                    pending = ""
                    continue
                text = re.sub(r'"[^"]*"', '""', line)
                opened = group.match(line)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = name
                        self.pins.setdefault(cell, {})
                        if voltage is None:
                            fail(f"{path}:{number}: no nom_voltage ahead of the first cell")
                        self.voltage[cell] = voltage
                    elif kind in ("pin", "bus") and cell and len(stack) == 3:
                        pin = name
                    elif kind in ("rise_power", "fall_power"):
                        power = kind
                else:
                    found = attribute.match(line)
                    if found and cell:
                        key, value = found.group(1), found.group(2).strip()
                        if key == "direction" and pin and len(stack) == 3:
                            self.pins[cell][pin] = value
                        elif key == "clock" and value == "true" and pin and len(stack) == 3:
                            self.clocks.setdefault(cell, set()).add(pin)
                        elif key == "cell_leakage_power" and len(stack) == 2:
                            self.leakage[cell] = float(value)
                        elif key == "capacitance" and pin and len(stack) == 3:
                            self.capacitance.setdefault(cell, {})[pin] = float(value) * unit
                    elif cell is None and found and found.group(1) == "nom_voltage":
                        voltage = float(found.group(2))
                    elif cell is None:
                        found = re.match(r"^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", line)
                        if found:
                            scale = {"ff": 1e-15, "pf": 1e-12}.get(found.group(2).lower())
                            if scale is None:
                                fail(f"{path}:{number}: unknown capacitance unit {found.group(2)}")
                            unit = float(found.group(1)) * scale
                for _ in range(text.count("}")):
                    if not stack:
                        fail(f"{path}:{number}: unbalanced braces")
                    kind = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                    elif kind in ("rise_power", "fall_power"):
                        power = None
        if stack:
            fail(f"{path}: unbalanced braces at its end")

    def direction(self, cell, pin):
        pins = self.pins.get(cell)
        if pins is None:
            fail(f"no Liberty cell {cell}")
        base = pin.split("[")[0]
        if base not in pins:
            fail(f"no pin {pin} on Liberty cell {cell}")
        return pins[base]

    def is_clock(self, cell, pin):
        return pin.split("[")[0] in self.clocks.get(cell, set())

    def energy(self, cell, pin):
        tables = self.clock_energy.get(cell, {}).get(pin, {})
        if "rise_power" not in tables or "fall_power" not in tables:
            fail(f"no rise and fall energy on clock pin {pin} of {cell}")
        rise = [value for table in tables["rise_power"] for value in table]
        fall = [value for table in tables["fall_power"] for value in table]
        if max(rise) - min(rise) > 1e-3 * max(rise) or max(fall) - min(fall) > 1e-3 * max(fall):
            fail(f"clock pin {pin} of {cell} has an energy that varies with slew or state")
        return (sum(rise) / len(rise) + sum(fall) / len(fall)) / 2.0


# Netlist of the final layout

class Netlist:
    token = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(.))")

    def __init__(self, path, liberty):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.cells = {}
        self.ranges = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        text = open(need(path)).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        position = 0
        while position < len(text):
            found = self.token.match(text, position)
            if not found or found.end() == position:
                break
            position = found.end()
            escaped, name, constant, number, other = found.groups()
            if escaped:
                tokens.append(("name", escaped[1:]))
            elif name:
                tokens.append(("name", name))
            elif constant:
                tokens.append(("constant", constant))
            elif number:
                tokens.append(("number", number))
            elif other and not other.isspace():
                tokens.append(("symbol", other))
        statements = []
        current = []
        for token in tokens:
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
            elif token == ("name", "endmodule") and not current:
                statements.append([token])
            else:
                current.append(token)
        if current:
            fail(f"{path}: statement without its semicolon at the end")

        assigns = []
        for statement in statements:
            head = statement[0][1] if statement else ""
            if head == "module":
                continue
            if head == "endmodule":
                continue
            if head in ("input", "output", "inout", "wire"):
                items = statement[1:]
                width = None
                if items and items[0] == ("symbol", "["):
                    if len(items) < 5 or items[2] != ("symbol", ":") or items[4] != ("symbol", "]"):
                        fail(f"{path}: unparsed declaration {self.show(statement)}")
                    width = (int(items[1][1]), int(items[3][1]))
                    items = items[5:]
                for kind, name in items:
                    if kind == "symbol" and name == ",":
                        continue
                    if kind != "name":
                        fail(f"{path}: unparsed declaration {self.show(statement)}")
                    if width:
                        self.ranges[name] = width
                    if head != "wire":
                        self.ports[name] = (head, width)
                continue
            if head == "assign":
                items = statement[1:]
                try:
                    split = items.index(("symbol", "="))
                except ValueError:
                    fail(f"{path}: unparsed assign {self.show(statement)}")
                left = self.references(items[:split], statement)
                right = self.references(items[split + 1:], statement)
                if len(left) != len(right):
                    fail(f"{path}: assign of unequal widths {self.show(statement)}")
                assigns.extend(zip(left, right))
                continue
            if len(statement) >= 3 and statement[0][0] == "name" and statement[1][0] == "name" \
                    and statement[2] == ("symbol", "("):
                cell, instance = statement[0][1], statement[1][1]
                pins = {}
                items = statement[3:]
                if not items or items[-1] != ("symbol", ")"):
                    fail(f"{path}: unparsed instance {instance}")
                items = items[:-1]
                index = 0
                while index < len(items):
                    if items[index] == ("symbol", ","):
                        index += 1
                        continue
                    if items[index] != ("symbol", ".") or items[index + 1][0] != "name" \
                            or items[index + 2] != ("symbol", "("):
                        fail(f"{path}: unparsed connection of {instance}")
                    pin = items[index + 1][1]
                    depth = 1
                    end = index + 3
                    while depth:
                        if end >= len(items):
                            fail(f"{path}: unparsed connection {pin} of {instance}")
                        if items[end] == ("symbol", "("):
                            depth += 1
                        elif items[end] == ("symbol", ")"):
                            depth -= 1
                        end += 1
                    nets = self.references(items[index + 3:end - 1], statement)
                    if len(nets) == 1:
                        pins[pin] = nets[0]
                    elif nets:
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                    index = end
                self.instances[instance] = pins
                self.cells[instance] = cell
                continue
            fail(f"{path}: unparsed statement {self.show(statement)}")

        # Join the nets of each assign, the driven side into the driving one
        for left, right in assigns:
            if right.startswith("'"):
                continue
            a, b = find(left), find(right)
            if a != b:
                parent[a] = b
        self.canonical = find

        # Drivers and sinks of every net
        self.driver = {}
        self.sinks = defaultdict(list)
        for name, (direction, width) in self.ports.items():
            for bit in self.bits(name, width):
                net = find(bit)
                if direction == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.sinks[net].append(("port", bit))
        for instance, pins in self.instances.items():
            cell = self.cells[instance]
            for pin, net in pins.items():
                if net.startswith("'"):
                    continue
                net = find(net)
                direction = liberty.direction(cell, pin)
                if direction == "output":
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.sinks[net].append((instance, pin))

    @staticmethod
    def show(statement):
        return " ".join(value for kind, value in statement[:12])

    @staticmethod
    def bits(name, width):
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def references(self, items, statement):
        if items and items[0] == ("symbol", "{"):
            if items[-1] != ("symbol", "}"):
                fail(f"{self.path}: unparsed concatenation {self.show(statement)}")
            result = []
            part = []
            for item in items[1:-1] + [("symbol", ",")]:
                if item == ("symbol", ","):
                    result.extend(self.references(part, statement))
                    part = []
                else:
                    part.append(item)
            return result
        if not items:
            return []
        if len(items) == 1 and items[0][0] == "constant":
            return ["'" + items[0][1]]
        if items[0][0] != "name":
            fail(f"{self.path}: unparsed net {self.show(statement)}")
        name = items[0][1]
        rest = items[1:]
        if not rest:
            if name in self.ranges:
                return self.bits(name, self.ranges[name])
            return [name]
        if len(rest) == 3 and rest[0] == ("symbol", "[") and rest[2] == ("symbol", "]"):
            return [f"{name}[{rest[1][1]}]"]
        if len(rest) == 5 and rest[0] == ("symbol", "[") and rest[2] == ("symbol", ":") and rest[4] == ("symbol", "]"):
            return self.bits(name, (int(rest[1][1]), int(rest[3][1])))
        fail(f"{self.path}: unparsed net {self.show(statement)}")


# Activity that the power check used

def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("set "):
                found = pattern.match(line)
                if not found:
                    fail(f"{path}:{number}: unparsed activity line")
                try:
                    activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: unparsed activity figures")
            elif line.startswith(("foreach", "    ", "}")) or not line:
                continue
            else:
                fail(f"{path}:{number}: unparsed activity line")
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != INSTANCE_HEADER:
            fail(f"{path}: header is not {' '.join(INSTANCE_HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:])
            except ValueError:
                fail(f"{path}:{number}: unparsed figures")
            if not close(internal + switching + leakage, total, 1e-6) and total > 1e-15:
                fail(f"{path}:{number}: parts do not add up to the total")
            rows[row[0]] = (row[1], internal, switching, leakage)
    return rows


# Workload run of the level's own testbench, with a probe bound into it

def read_design(path, config_power):
    try:
        design = json.load(open(need(path)))
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")
    bench = design.get("bench")
    if not isinstance(bench, dict) or not bench.get("top") or not bench.get("plusargs"):
        fail(f"{path}: no bench with a top and its plusargs")
    clocks = design.get("clocks") or []
    if not clocks or "port" not in clocks[0]:
        fail(f"{path}: no clock")
    if "from_ns" in config_power or "to_ns" in config_power:
        fail("the power run has a window of its own, which the phase estimate does not follow")

    # Pick the workload run: the configured one, else the one named workload, else the first
    runs = bench["plusargs"]
    wanted = config_power.get("workload")
    if wanted:
        chosen = [run for run in runs if run == wanted or run.replace(" ", ",").lstrip("+") == wanted
                  or wanted in run]
    else:
        chosen = [run for run in runs if "workload" in run] or runs[:1]
    if not chosen:
        fail(f"{path}: no bench run {wanted}")
    return design, chosen[0].split()


class Probe:
    def __init__(self, breakdown, scope, clock):
        netlist = breakdown.netlist
        self.scope = scope
        self.clock = clock

        # Register bits of each unit, named as the RTL names them
        self.units = defaultdict(list)
        for name in sorted(breakdown.sequential):
            self.units[breakdown.unit_of_name(name)].append(name.split("$")[0])
        self.unit_names = sorted(self.units)

        # Clock sources: the level's clock ports and every clock gate
        self.sources = sorted({root for root in breakdown.clock_root.values() if root[0] in ("port", "gate")})
        for root in self.sources:
            if root[0] == "port" and "[" in root[1]:
                fail(f"clock port {root[1]} is a bus bit, which the probe does not follow")

        # Memory clock pins with their enables
        self.memory_pins = []
        for name in sorted(breakdown.memories):
            cell = netlist.cells[name]
            for pin in sorted(netlist.instances[name]):
                if breakdown.liberty.is_clock(cell, pin):
                    enable = MEMORY_ENABLES.get(pin)
                    if enable is None or enable not in netlist.instances[name]:
                        fail(f"no enable known for clock pin {pin} of {cell}")
                    self.memory_pins.append((name, pin, enable))

        # Input buses that have a valid
        self.buses = []
        for port, (direction, width) in sorted(netlist.ports.items()):
            valid = port.rsplit("_", 1)[0] + "_valid"
            if direction == "input" and width and valid in netlist.ports and valid != port:
                self.buses.append((port, abs(width[0] - width[1]) + 1, valid))
        self.scan = "scan_en" if "scan_en" in netlist.ports else None

        self.columns = (["cycle", "scan"] + [f"toggles {unit}" for unit in self.unit_names]
                        + [f"edges {kind} {name}" for kind, name in self.sources]
                        + [f"enabled {name}.{enable}" for name, _, enable in self.memory_pins]
                        + [f"bus {bus}" for bus, _, _ in self.buses]
                        + [f"valid {valid}" for _, _, valid in self.buses])

    def reference(self, name):
        return f"{self.scope}.{name}"

    def write(self, path, bench_top, level):
        clock = self.reference(self.clock)
        lines = ["`timescale 1ns / 1ps", "", f"// Power probe of {level}, written by scripts/power_breakdown.py",
                 "", "module power_probe;", "", "  integer file;", "  longint cycle = 0;", "  int scan = 0;"]
        for index, unit in enumerate(self.unit_names):
            width = len(self.units[unit])
            lines += [f"  logic [{width - 1}:0] unit{index}_last;", f"  int toggles{index} = 0;"]
        for index in range(len(self.sources)):
            lines.append(f"  int edges{index} = 0;")
        for index in range(len(self.memory_pins)):
            lines.append(f"  int enabled{index} = 0;")
        for index, (_, width, _) in enumerate(self.buses):
            lines += [f"  logic [{width - 1}:0] bus{index}_last;", f"  int bus_toggles{index} = 0;",
                      f"  int valid{index} = 0;"]
        lines += ["", "  // Open the counts file", "  initial begin", "    string path;",
                  '    if (!$value$plusargs("power_counts=%s", path))', '      path = "power_counts.txt";',
                  '    file = $fopen(path, "w");', "  end", ""]

        lines.append("  // Count the rising edges of each clock source, leaving out edges into an unknown")
        for index, (kind, name) in enumerate(self.sources):
            source = self.reference(name) if kind == "port" else self.reference(f"{name}.GCLK")
            lines.append(f"  always @(posedge {source}) if ({source} === 1'b1) edges{index}++;")
        lines.append("")

        lines += ["  // Sample enables, valids and scan enable at each edge", f"  always @(posedge {clock}) begin",
                  "    cycle++;"]
        if self.scan:
            lines.append(f"    scan += {self.reference(self.scan)} === 1'b1;")
        for index, (name, _, enable) in enumerate(self.memory_pins):
            lines.append(f"    enabled{index} += {self.reference(f'{name}.{enable}')} === 1'b1;")
        for index, (_, _, valid) in enumerate(self.buses):
            lines.append(f"    valid{index} += {self.reference(valid)} === 1'b1;")
        lines += ["  end", ""]

        lines += ["  // Count register and bus toggles once the edge has settled, and write the cycle",
                  f"  always @(negedge {clock}) begin"]
        for index, unit in enumerate(self.unit_names):
            width = len(self.units[unit])
            bits = ",\n      ".join(self.reference(bit) for bit in self.units[unit])
            lines += [f"    begin : sample{index}", f"      logic [{width - 1}:0] now;",
                      f"      now = {{{bits}}};", f"      toggles{index} = $countones(now ^ unit{index}_last);",
                      f"      unit{index}_last = now;", "    end"]
        for index, (bus, width, _) in enumerate(self.buses):
            lines += [f"    bus_toggles{index} = $countones({self.reference(bus)} ^ bus{index}_last);",
                      f"    bus{index}_last = {self.reference(bus)};"]
        values = (["cycle", "scan"] + [f"toggles{index}" for index in range(len(self.unit_names))]
                  + [f"edges{index}" for index in range(len(self.sources))]
                  + [f"enabled{index}" for index in range(len(self.memory_pins))]
                  + [f"bus_toggles{index}" for index in range(len(self.buses))]
                  + [f"valid{index}" for index in range(len(self.buses))])
        lines.append(f'    $fwrite(file, "{" ".join(["%0d"] * len(values))}\\n",')
        lines.append("      " + ",\n      ".join(values) + ");")
        resets = (["scan"] + [f"edges{index}" for index in range(len(self.sources))]
                  + [f"enabled{index}" for index in range(len(self.memory_pins))]
                  + [f"valid{index}" for index in range(len(self.buses))])
        lines.append("    " + " ".join(f"{name} = 0;" for name in resets))
        lines += ["  end", "", "  // Close with the end time",
                  "  final begin", '    $fwrite(file, "end %.4f\\n", $realtime);', "    $fclose(file);", "  end",
                  "", "endmodule", "", f"bind {bench_top} power_probe u_power_probe ();", ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))

    def read(self, path):
        rows = []
        finish = None
        with open(need(path)) as handle:
            for number, line in enumerate(handle, 1):
                items = line.split()
                if items and items[0] == "end" and len(items) == 2:
                    try:
                        finish = float(items[1])
                    except ValueError:
                        fail(f"{path}:{number}: unparsed end time")
                    continue
                if len(items) != len(self.columns):
                    fail(f"{path}:{number}: {len(items)} counts, expected {len(self.columns)}")
                try:
                    rows.append([int(item) for item in items])
                except ValueError:
                    fail(f"{path}:{number}: unparsed counts")
        if finish is None or not rows:
            fail(f"{path}: no counts or no end time")
        return numpy.array(rows, dtype=numpy.int64), finish


def simulation_files(root, design, models, probe_path):
    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    found = sorted(path for path in os.listdir(cells) if "_RVT_" in path and path.endswith(".v")) \
        if os.path.isdir(cells) else []
    if not found:
        fail(f"no cell models in {cells}")
    files = [os.path.join(cells, name) for name in found]
    files += design["files"] + design["bench"]["files"] + models + [probe_path]
    for path in files:
        need(os.path.join(root, path))
    return files


def source_label(root, files):
    def git(*arguments):
        result = subprocess.run(["git", "-C", root] + list(arguments), capture_output=True, text=True)
        return result.stdout.strip() if result.returncode == 0 else None

    commit = git("rev-parse", "--short", "HEAD")
    if not commit:
        return "of the checkout that generated this page"
    inside = [path for path in files if not os.path.isabs(path)]
    changed = git("status", "--porcelain", "--", *inside)
    return f"of commit {commit}" + (" with local changes" if changed else "")


def read_steps(path):
    steps = []
    for line in open(need(path)):
        found = re.match(r"^\[(\d+)\] (\S+): (.*)$", line)
        if not found:
            continue
        cycle = int(found.group(1))
        if steps and steps[-1][0] == cycle:
            steps[-1][1] = found.group(3).strip()
            steps[-1][2] += 1
        else:
            steps.append([cycle, found.group(3).strip(), 1])
    if not steps:
        fail(f"{path}: the bench printed no step lines")
    return steps


# Breakdown of one level

class Breakdown:
    def __init__(self, arguments):
        self.arguments = arguments
        self.folder = arguments.folder
        self.level = arguments.level
        folder = self.folder

        report_path = need(os.path.join(folder, "report.json"))
        try:
            self.report = json.load(open(report_path))
        except json.JSONDecodeError as error:
            fail(f"{report_path}: {error}")
        figures = self.report.get("figures", {})
        for name in FIGURES:
            if not isinstance(figures.get(name), (int, float)):
                fail(f"{report_path}: no figure {name}")
        self.figures = figures
        self.period = figures["period_ns"]
        progress(f"{self.level}: {figures['power_mw']:.3f} mW over {figures['workload_ns']:.1f} ns")

        config = arguments.config or os.path.join("signoff", f"{self.level}.toml")
        self.macro_mw, macro_reports, self.models, settings = read_config(config, arguments.root)
        self.design, self.plusargs = read_design(os.path.join(arguments.root, settings["design"]),
                                                 settings["power"])
        self.bench_top = self.design["bench"]["top"]
        self.partition_mw = {}
        for name, relative in macro_reports.items():
            path = arguments.partition.get(name) or os.path.join(arguments.root, relative)
            recorded = self.report.get("inputs", {}).get(relative)
            data = open(need(path), "rb").read()
            if recorded and hashlib.sha256(data).hexdigest() != recorded:
                fail(f"{path} is not the report that the sign-off run read")
            figure = json.loads(data).get("figures", {}).get("power_mw")
            if not isinstance(figure, (int, float)):
                fail(f"{path}: no figure power_mw")
            self.partition_mw[name] = figure

        self.liberty = Liberty()
        libraries = [need(path) for path in arguments.libs]
        if not libraries:
            fail("no Liberty file given")
        progress(f"reading {len(libraries)} Liberty files")
        for path in libraries:
            self.liberty.read(path)

        self.rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
        progress(f"{len(self.rows)} instances in the power table")
        self.activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
        progress(f"{len(self.activity)} pins and ports with activity")
        self.netlist = Netlist(need(arguments.netlist), self.liberty)
        progress(f"{len(self.netlist.instances)} instances in the netlist")
        missing = set(self.netlist.instances) - set(self.rows)
        if missing:
            fail(f"{len(missing)} instances of the netlist are not in the power table, such as {sorted(missing)[0]}")
        self.physical = set(self.rows) - set(self.netlist.instances)
        stray = [name for name in self.physical if not re.search(NAME_KINDS[0][0], name)]
        if stray:
            fail(f"{len(stray)} instances of the power table are neither in the netlist nor fill cells, "
                 f"such as {sorted(stray)[0]}")

    # Activity of a pin in toggles a second
    def rate(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[0]

    def duty(self, instance, pin):
        return self.activity.get(f"{instance}.{pin}", (0.0, 0.0))[1]

    def check_sums(self):
        figures = self.figures
        total = figures["power_mw"]
        classes = [figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                              "macro_power_mw", "pad_power_mw")]
        if not close(sum(classes), total):
            fail(f"classes add up to {sum(classes):.4f} mW against power_mw {total:.4f} mW")
        internal = sum(row[1] for row in self.rows.values()) * 1e3
        switching = sum(row[2] for row in self.rows.values()) * 1e3
        leakage = sum(row[3] for row in self.rows.values()) * 1e3
        for name, value in (("internal_power_mw", internal), ("switching_power_mw", switching),
                            ("leakage_power_mw", leakage)):
            if not close(value, figures[name]):
                fail(f"instances add up to {value:.4f} mW of {name}, the report gives {figures[name]:.4f} mW")
        self.fixed = {}
        for instance, (cell, *_) in self.rows.items():
            if cell in self.partition_mw:
                self.fixed[instance] = self.partition_mw[cell]
            elif cell in self.macro_mw:
                self.fixed[instance] = self.macro_mw[cell]
        parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"] \
            + sum(self.fixed.values())
        if not close(parts, total):
            fail(f"internal, switching, leakage and fixed macro power add up to {parts:.4f} mW "
                 f"against power_mw {total:.4f} mW")
        self.parts_sum = parts
        progress(f"classes and parts add up to power_mw within {100 * TOLERANCE:.1f}%")

    # Kinds, clock network and gated flops

    def classify(self):
        liberty = self.liberty
        netlist = self.netlist
        self.macros = {name for name, cell in netlist.cells.items()
                       if cell in self.macro_mw or cell in self.partition_mw or not cell.endswith(("_R", "_L", "_SL"))
                       and "_ASAP7_" not in cell}
        self.partitions = {name for name in self.macros if netlist.cells[name] in self.partition_mw}
        self.memories = self.macros - self.partitions
        self.sequential = set()
        self.gates = set()
        for name, cell in netlist.cells.items():
            if name in self.macros:
                continue
            if liberty.clocks.get(cell):
                if cell.startswith("ICG"):
                    self.gates.add(name)
                else:
                    self.sequential.add(name)

        # Trace each clock pin back to its root, marking the tree's buffers
        self.tree = set()
        self.clock_root = {}
        root_cache = {}

        def root_of(net):
            trail = []
            while True:
                if net in root_cache:
                    result = root_cache[net]
                    break
                trail.append(net)
                driver = netlist.driver.get(net)
                if driver is None:
                    result = ("none", net)
                    break
                if driver[0] == "port":
                    result = ("port", driver[1])
                    break
                instance, pin = driver
                if instance in self.gates:
                    result = ("gate", instance)
                    break
                inputs = [(p, n) for p, n in netlist.instances[instance].items()
                          if liberty.direction(netlist.cells[instance], p) != "output" and not n.startswith("'")]
                if len(inputs) != 1:
                    fail(f"clock net {net} is driven by {instance}, which is neither a buffer nor a clock gate")
                self.tree.add(instance)
                net = netlist.canonical(inputs[0][1])
            for item in trail:
                root_cache[item] = result
            return result

        for name in sorted(self.sequential | self.gates | self.memories | self.partitions):
            cell = netlist.cells[name]
            for pin, net in netlist.instances[name].items():
                if liberty.is_clock(cell, pin) and not net.startswith("'"):
                    self.clock_root[(name, pin)] = root_of(netlist.canonical(net))

        # Root of a gated clock: the gate's own clock pin
        def port_of(root):
            while root[0] == "gate":
                root = self.clock_root[(root[1], "CLK")]
            return root[1]

        self.port_of = port_of
        memory_gates = {root[1] for (instance, pin), root in self.clock_root.items()
                        if instance in self.memories and root[0] == "gate"}
        self.root_of = root_of
        self.kinds = {}
        for name, cell in netlist.cells.items():
            kind = None
            for pattern, label in NAME_KINDS:
                if re.search(pattern, name):
                    kind = label
                    break
            if name in self.partitions:
                kind = "partitions"
            elif name in self.memories:
                kind = "memories"
            elif name in self.gates:
                kind = "memory clock gates" if name in memory_gates else "register clock gates"
            elif name in self.sequential:
                roots = [root for (instance, pin), root in self.clock_root.items() if instance == name]
                kind = "gated flops" if any(root[0] == "gate" for root in roots) else "ungated flops"
            elif name in self.tree:
                kind = "clock tree buffers"
            elif kind is None and re.match(r"^(clkbuf_|clkload|cts_)|_clock_delay[0-9]*$", name):
                kind = "clock tree buffers"
            elif kind is None and cell.startswith("TIE"):
                kind = "tie cells"
            elif kind is None:
                kind = "logic"
            self.kinds[name] = kind
        for name in self.physical:
            self.kinds[name] = NAME_KINDS[0][1]

    # End pins of the added buffers, through buffers only

    def buffer_ends(self, kinds):
        netlist = self.netlist
        liberty = self.liberty
        chain = {"hold buffers", "load, slew and repair buffers", "port buffers"}
        ends = {}
        for name, kind in self.kinds.items():
            if kind not in kinds:
                continue
            found = Counter()
            stack = [name]
            seen = set()
            while stack:
                instance = stack.pop()
                if instance in seen:
                    continue
                seen.add(instance)
                cell = netlist.cells[instance]
                for pin, net in netlist.instances[instance].items():
                    if net.startswith("'") or liberty.direction(cell, pin) != "output":
                        continue
                    for sink, sink_pin in netlist.sinks.get(netlist.canonical(net), []):
                        if sink == "port":
                            found["output port"] += 1
                        elif self.kinds[sink] in chain and len(netlist.instances[sink]) == 2:
                            stack.append(sink)
                        elif sink in self.memories:
                            found["memory input"] += 1
                        elif sink in self.partitions:
                            found["partition input"] += 1
                        elif sink in self.sequential:
                            found["scan input" if sink_pin == "SI" else "scan enable" if sink_pin == "SE"
                                  else "register data input"] += 1
                        elif sink in self.gates:
                            found["clock gate enable"] += 1
                        else:
                            found["logic"] += 1
            total = sum(found.values())
            ends[name] = {end: count / total for end, count in found.items()} if total else {"nothing": 1.0}
        return ends

    # Units: registers by name, other cells by what they reach

    def unit_of_name(self, name):
        if name in self.partitions:
            return f"partition {name}"
        if name in self.memories:
            return f"memory {name.removesuffix('.u_macro')}"
        base = name.split("$")[0]
        if "." not in base:
            return LEVEL_REGISTERS
        prefix = base.split(".")[0]
        if f"{prefix}.u_macro" in self.memories:
            return f"memory {prefix}"
        return UNIT_NAMES.get(prefix, prefix)

    def attribute(self):
        netlist = self.netlist
        liberty = self.liberty
        fixed_kinds = {"clock tree buffers": CLOCK_TREE, "scan enable tree": OTHER, "spares": OTHER,
                       "fill, decap and tap": OTHER}
        named = self.sequential | self.gates | self.macros
        self.units = {}
        self.feeders = {}
        outputs = {}
        inputs = {}
        for name, pins in netlist.instances.items():
            cell = netlist.cells[name]
            outputs[name] = [netlist.canonical(net) for pin, net in pins.items()
                             if not net.startswith("'") and liberty.direction(cell, pin) == "output"]
            inputs[name] = [netlist.canonical(net) for pin, net in pins.items()
                            if not net.startswith("'") and liberty.direction(cell, pin) != "output"]

        def merge(parts):
            total = defaultdict(float)
            count = 0
            for part in parts:
                if part:
                    count += 1
                    for unit, weight in part.items():
                        total[unit] += weight
            return {unit: weight / count for unit, weight in total.items()} if count else {}

        # Walk the logic depth first, each node after the nodes it depends on
        def settle(start, done, children, compute, what):
            if start in done:
                return
            stack = [start]
            entered = set()
            while stack:
                node = stack[-1]
                if node in done:
                    stack.pop()
                    continue
                if node in entered:
                    done[node] = compute(node)
                    entered.discard(node)
                    stack.pop()
                    continue
                entered.add(node)
                for child in children(node):
                    if child in entered:
                        fail(f"combinational loop through {what} {child}")
                    if child not in done:
                        stack.append(child)

        def through(instance):
            return instance != "port" and instance not in named and self.kinds[instance] not in fixed_kinds

        # Units of the registers that a net reaches through logic
        forward = {}

        def forward_children(net):
            return [output for instance, _ in netlist.sinks.get(net, []) if through(instance)
                    for output in outputs[instance]]

        def forward_compute(net):
            parts = []
            for instance, _ in netlist.sinks.get(net, []):
                if instance == "port" or instance in self.macros:
                    continue
                if instance in named:
                    parts.append({self.unit_of_name(instance): 1.0})
                elif through(instance):
                    parts.append(merge(forward[output] for output in outputs[instance]))
            return merge(parts)

        # Units of the registers that feed a cell through logic
        backward = {}

        def drivers(instance):
            return [netlist.driver[net][0] for net in inputs[instance] if net in netlist.driver]

        def backward_children(instance):
            return [driver for driver in drivers(instance) if through(driver)]

        def backward_compute(instance):
            parts = []
            for driver in drivers(instance):
                if driver == "port" or driver in self.macros:
                    continue
                if driver in named:
                    parts.append({self.unit_of_name(driver): 1.0})
                elif through(driver):
                    parts.append(backward[driver])
            return merge(parts)

        fallback = ROUTES if self.partitions else OTHER
        for name in self.physical:
            self.units[name] = {OTHER: 1.0}
        for name in netlist.instances:
            kind = self.kinds[name]
            if name in named:
                self.units[name] = {self.unit_of_name(name): 1.0}
            elif kind in fixed_kinds:
                self.units[name] = {fixed_kinds[kind]: 1.0}
            else:
                for net in outputs[name]:
                    settle(net, forward, forward_children, forward_compute, "net")
                result = merge(forward[net] for net in outputs[name])
                settle(name, backward, backward_children, backward_compute, "cell")
                if not result:
                    result = backward[name]
                self.units[name] = result or {fallback: 1.0}
                self.feeders[name] = backward[name] or self.units[name]

    # Clock pin energy of each register cell, fitted on the power table

    def fit_clock_energy(self):
        liberty = self.liberty
        netlist = self.netlist
        samples = defaultdict(list)
        for name in self.sequential | self.gates:
            cell = netlist.cells[name]
            clock = data = other = 0.0
            for pin in netlist.instances[name]:
                value = self.rate(name, pin)
                if liberty.is_clock(cell, pin):
                    clock += value
                elif pin in ("SI", "SE"):
                    other += value
                else:
                    data += value
            _, internal, switching, _ = self.rows[name]
            samples[cell].append((clock, data, other, internal + switching))

        def solve(rows):
            matrix = numpy.array([row[:3] for row in rows])
            power = numpy.array([row[3] for row in rows])
            columns = [0, 1, 2]
            while columns:
                used = [column for column in columns if numpy.any(matrix[:, column] > 0)]
                if 0 not in used:
                    return None
                part = matrix[:, used]
                if numpy.linalg.matrix_rank(part) < len(used):
                    if len(used) == 1:
                        return None
                    columns = [column for column in used if column != used[-1]]
                    continue
                solution = numpy.linalg.lstsq(part, power, rcond=None)[0]
                negative = [column for column, value in zip(used, solution) if value < 0 and column != 0]
                if negative:
                    columns = [column for column in used if column not in negative]
                    continue
                if solution[0] <= 0:
                    return None
                error = float(numpy.abs(part @ solution - power).sum() / max(power.sum(), 1e-30))
                return float(solution[0]), error
            return None

        families = defaultdict(list)
        for cell, rows in samples.items():
            families[re.match(r"^[A-Z]+", cell).group(0)].extend(rows)
        self.clock_energy = {}
        for cell, rows in samples.items():
            found = solve(rows) if len(rows) >= 3 else None
            basis = "cell"
            if found is None:
                found = solve(families[re.match(r"^[A-Z]+", cell).group(0)])
                basis = "family"
            if found is None:
                ratios = [row[3] / row[0] for row in rows if row[0] > 0]
                if not ratios:
                    fail(f"no clocked instance of {cell} to take its clock pin energy from")
                found = (min(ratios), float("nan"))
                basis = "bound"
            self.clock_energy[cell] = (found[0], found[1], basis, len(rows))
        progress(f"clock pin energy fitted for {len(samples)} register cells")

    # Power of an instance's clock pins, at the run's rates or the given ones
    def clock_power(self, name, rates=None):
        cell = self.netlist.cells[name]
        total = 0.0
        for pin in self.netlist.instances[name]:
            if not self.liberty.is_clock(cell, pin):
                continue
            value = rates.get((name, pin), 0.0) if rates is not None else self.rate(name, pin)
            if name in self.memories:
                total += value * self.liberty.energy(cell, pin)
            elif name in self.sequential or name in self.gates:
                total += value * self.clock_energy[cell][0]
        return total

    # Tables

    def totals_by(self, key):
        result = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
        for name, (cell, internal, switching, leakage) in self.rows.items():
            fixed = self.fixed.get(name, 0.0)
            for label, weight in key(name).items():
                entry = result[label]
                entry[0] += weight
                entry[1] += weight * (internal + switching) * 1e3
                entry[2] += weight * leakage * 1e3
                entry[3] += weight * fixed
        return result

    def window_power(self):
        netlist = self.netlist
        liberty = self.liberty
        end = self.figures["workload_ns"]
        period = self.period
        frequency = 1e9 / period

        # Run the workload with the probe
        scope = f"{self.bench_top}.{self.design['bench'].get('instance', 'dut')}"
        probe = Probe(self, scope, self.design["clocks"][0]["port"])
        with tempfile.TemporaryDirectory(prefix="power_workload_") as temporary:
            work = self.arguments.work or temporary
            os.makedirs(work, exist_ok=True)
            probe_path = os.path.join(work, "power_probe.sv")
            probe.write(probe_path, self.bench_top, self.level)
            files = simulation_files(self.arguments.root, self.design, self.models, probe_path)
            listing = os.path.join(work, "files.f")
            with open(listing, "w") as handle:
                handle.write("\n".join(files) + "\n")
            counts_path = os.path.join(work, "counts.txt")
            log = os.path.join(work, "workload.log")
            arguments = [os.path.join(self.arguments.root, "tools", "workload_sim.sh"), listing, self.bench_top] \
                + self.plusargs + [f"+period_ns={period:g}", f"+power_counts={counts_path}"]
            progress(f"running the workload ({' '.join(self.plusargs)}) on the RTL with a probe of "
                     f"{sum(len(bits) for bits in probe.units.values())} register bits, {len(probe.sources)} clock "
                     f"sources and {len(probe.memory_pins)} memory clock pins")
            try:
                with open(log, "w") as output:
                    status = subprocess.run(arguments, cwd=self.arguments.root, stdout=output,
                                            stderr=subprocess.STDOUT, timeout=600).returncode
            except subprocess.TimeoutExpired:
                fail("the workload run timed out after 600 s")
            text = open(log).read()
            lines = [line for line in text.strip().split("\n") if line.strip()]
            if status != 0 or not lines or lines[-1].strip() != "BENCH PASS" and "BENCH PASS" not in lines[-3:] \
                    or "BENCH FAIL" in text:
                fail(f"the workload run failed (exit {status}): {lines[-1] if lines else 'no output'}")
            steps = read_steps(log)
            counts, finish = probe.read(counts_path)
        self.source = source_label(self.arguments.root, files)
        if abs(finish - end) > period:
            fail(f"the workload run ended at {finish:.1f} ns, the power check's at {end:.1f} ns")
        cycles = counts[:, 0]
        if list(cycles) != list(range(1, len(cycles) + 1)):
            fail("the probe's cycle count is not continuous")
        column = {name: index for index, name in enumerate(probe.columns)}
        progress(f"the workload ran {len(cycles)} cycles, {len(steps)} bench steps, ended at {finish:.1f} ns")

        # Reference rates of the sign-off activity, in events a nanosecond
        def edges_reference(root):
            key = root[1] if root[0] == "port" else f"{root[1]}.GCLK"
            if key not in self.activity:
                fail(f"no activity for the clock source {key}")
            return self.activity[key][0] / 2.0 * 1e-9

        unit_reference = {}
        for unit in probe.unit_names:
            toggles = 0.0
            for name in self.sequential:
                if self.unit_of_name(name) != unit:
                    continue
                outputs = [pin for pin in ("Q", "QN") if pin in netlist.instances[name]]
                toggles += sum(self.rate(name, pin) for pin in outputs) / max(1, len(outputs))
            unit_reference[unit] = toggles * 1e-9
        all_reference = sum(unit_reference.values())

        # Root of every clock tree buffer, from its input net
        tree_root = {}
        for name in self.kinds:
            if self.kinds[name] != "clock tree buffers" or name in self.physical:
                continue
            cell = netlist.cells[name]
            inputs = [net for pin, net in netlist.instances[name].items()
                      if liberty.direction(cell, pin) != "output" and not net.startswith("'")]
            tree_root[name] = self.root_of(netlist.canonical(inputs[0])) if inputs else ("none", name)

        # Windows between the bench's step lines
        if steps[0][0] != 0:
            steps.insert(0, [0, "reset and start", 1])
        bounds = [cycle for cycle, _, _ in steps] + [len(cycles)]
        whole = {"edges": {}, "toggles": {}, "access": 0.0}
        self.windows = []
        for number, (cycle, message, repeats) in enumerate(steps):
            first, last = bounds[number], bounds[number + 1]
            rows = counts[first:last]
            length = (last - first) * period if number + 1 < len(steps) else end - first * period
            if length <= 0:
                fail(f"window {number} after cycle {cycle} is empty")
            sums = rows.sum(axis=0)
            window_edges = {root: sums[column[f"edges {root[0]} {root[1]}"]] / length for root in probe.sources}
            window_toggles = {unit: sums[column[f"toggles {unit}"]] / length for unit in probe.unit_names}
            window_all = sum(window_toggles.values())

            def ratio(now, reference):
                return now / reference if reference > 0 else 1.0

            unit_ratio = {unit: ratio(window_toggles[unit], unit_reference[unit]) for unit in probe.unit_names}
            rest_ratio = ratio(window_all, all_reference)

            def root_ratio(root):
                if root not in window_edges:
                    return 1.0
                return ratio(window_edges[root], edges_reference(root))

            # Clock pin toggles of every clocked instance in this window
            rates = {}
            for (instance, pin), root in self.clock_root.items():
                rates[(instance, pin)] = 2.0 * window_edges.get(root, edges_reference(root) if root[0] != "none"
                                                                else 0.0) * 1e9

            # Memory accesses of this window against the whole run
            access = {}
            for index, (name, pin, enable) in enumerate(probe.memory_pins):
                enabled = sums[column[f"enabled {name}.{enable}"]]
                access.setdefault(name, [0.0, 0.0])
                access[name][0] += enabled / (last - first)
                access[name][1] += self.duty(name, enable)
            memory_edges = [sums[column[f"edges {self.clock_root[(name, pin)][0]} {self.clock_root[(name, pin)][1]}"]]
                            for name, pin, _ in probe.memory_pins]
            memory_enabled = [sums[column[f"enabled {name}.{enable}"]] for name, _, enable in probe.memory_pins]

            totals = defaultdict(float)
            unit_data = defaultdict(float)
            for instance, (cell, internal, switching, leakage) in self.rows.items():
                dynamic = internal + switching
                totals["leakage"] += leakage
                if not dynamic:
                    continue
                kind = self.kinds[instance]
                clocked = self.clock_power(instance) if instance in netlist.instances else 0.0
                clocked_now = self.clock_power(instance, rates) if clocked else 0.0
                rest = dynamic - clocked
                if kind == "memories":
                    now, reference = access.get(instance, (0.0, 0.0))
                    totals["memories clock"] += clocked_now
                    totals["memories other"] += rest * ratio(now, reference)
                elif kind == "partitions":
                    totals["partitions"] += dynamic
                elif kind == "clock tree buffers":
                    totals["cells clock"] += dynamic * root_ratio(tree_root.get(instance, ("none", instance)))
                elif instance in self.gates:
                    totals["cells clock"] += clocked_now + rest * root_ratio(("gate", instance))
                else:
                    totals["cells clock"] += clocked_now
                    now = 0.0
                    feeders = self.feeders.get(instance, self.units[instance])
                    scale = sum(weight * unit_ratio.get(unit, rest_ratio) for unit, weight in feeders.items())
                    for unit, weight in self.units[instance].items():
                        value = weight * rest * scale
                        unit_data[unit] += value * 1e3
                        now += value
                    totals["cells other"] += now
            self.windows.append({
                "first": first, "last": last, "message": message, "lines": repeats, "length": length,
                "cells clock": totals["cells clock"] * 1e3, "cells other": totals["cells other"] * 1e3,
                "memories clock": totals["memories clock"] * 1e3, "memories other": totals["memories other"] * 1e3,
                "leakage": totals["leakage"] * 1e3, "partitions": totals["partitions"] * 1e3,
                "fixed": sum(self.fixed.values()),
                "edges": 100.0 * sum(memory_edges) / len(memory_edges) / (last - first) if memory_edges else 0.0,
                "access": 100.0 * sum(memory_enabled) / len(memory_enabled) / (last - first)
                if memory_enabled else 0.0,
                "scan": int(sums[column["scan"]]),
                "units": unit_data,
                "buses": {bus: (sums[column[f"bus {bus}"]] / width / (last - first),
                                sums[column[f"valid {valid}"]] / (last - first)) for bus, width, valid in probe.buses},
            })
            for root in probe.sources:
                whole["edges"][root] = whole["edges"].get(root, 0.0) + window_edges[root] * length
            for unit in probe.unit_names:
                whole["toggles"][unit] = whole["toggles"].get(unit, 0.0) + window_toggles[unit] * length

        for window in self.windows:
            window["total"] = sum(window[key] for key in ("cells clock", "cells other", "memories clock",
                                                           "memories other", "leakage", "partitions", "fixed"))

        # Compare the run's counts and the estimate's whole-run figure with the power check
        for root, count in sorted(whole["edges"].items()):
            progress(f"clock source {root[1]}: {count:.0f} edges, the power check's activity "
                     f"{edges_reference(root) * end:.0f}")
        for unit, count in sorted(whole["toggles"].items()):
            progress(f"{unit}: {count:.0f} register toggles, the power check's activity "
                     f"{unit_reference[unit] * end:.0f}")
        mean = sum(window["total"] * window["length"] for window in self.windows) / end
        self.estimate_mean = mean
        if not close(mean, self.figures["power_mw"], ESTIMATE_TOLERANCE):
            fail(f"the phase estimate averages {mean:.4f} mW over the run against power_mw "
                 f"{self.figures['power_mw']:.4f} mW, more than {100 * ESTIMATE_TOLERANCE:.0f}% apart")
        progress(f"the phase estimate averages {mean:.3f} mW, power_mw {self.figures['power_mw']:.3f} mW")


# reStructuredText output

def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")


def heading(lines, text, mark):
    lines.append(text)
    lines.append(mark * len(text))
    lines.append("")


def write(breakdown, path, run):
    figures = breakdown.figures
    total = figures["power_mw"]
    level = breakdown.level
    netlist = breakdown.netlist
    lines = []
    heading(lines, f"Power of {level}", "~")
    lines.append(f"This page is generated by ``scripts/power_breakdown.py`` from the sign-off run of "
                 f"``signoff/{level}.toml`` ({run}). Do not edit it by hand.")
    lines.append("")
    lines.append(f"The power check gives {total:.2f} mW on the workload test, which runs "
                 f"{figures['workload_ns']:.1f} ns at a clock period of {breakdown.period:.3f} ns. "
                 f"Cell power is taken at the typical corner with extracted parasitics. "
                 f"Macro power adds the fixed figure that the sign-off configuration sets for each memory to "
                 f"what its Liberty view gives" + (", and each partition counts with the figure of its own sign-off run."
                                          if breakdown.partitions else "."))
    lines.append("")

    # By class
    heading(lines, "By class", "^")
    rows = []
    for label, name in (("Clock network", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
                        ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw"),
                        ("Pad", "pad_power_mw")):
        rows.append([label, f"{figures[name]:.3f}", f"{share(figures[name], total):.1f}"])
    classes = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                             "macro_power_mw", "pad_power_mw"))
    rows.append(["Sum of the classes", f"{classes:.3f}", f"{share(classes, total):.2f}"])
    table(lines, ["Class", "mW", "%"], rows, [40, 20, 20])
    fixed_memories = sum(value for name, value in breakdown.fixed.items() if name in breakdown.memories)
    fixed_partitions = sum(value for name, value in breakdown.fixed.items() if name in breakdown.partitions)
    rows = [["Internal", f"{figures['internal_power_mw']:.3f}"],
            ["Switching", f"{figures['switching_power_mw']:.3f}"],
            ["Leakage", f"{figures['leakage_power_mw']:.3f}"],
            ["Fixed memory power, as configured", f"{fixed_memories:.3f}"]]
    if breakdown.partitions:
        rows.append(["Partitions' own sign-off figures", f"{fixed_partitions:.3f}"])
    rows.append(["Sum", f"{breakdown.parts_sum:.3f}"])
    rows.append(["Reported power", f"{total:.3f}"])
    table(lines, ["Part", "mW"], rows, [60, 20])
    lines.append(f"Both sums match the reported power within {100 * TOLERANCE:.1f}%, and the instance table "
                 f"matches the internal, switching and leakage figures within the same margin.")
    lines.append("")

    # By unit
    heading(lines, "By unit", "^")
    units = breakdown.totals_by(lambda name: breakdown.units[name])
    order = sorted(units, key=lambda unit: -(units[unit][1] + units[unit][2] + units[unit][3]))
    rows = []
    added = 0.0
    for unit in order:
        count, dynamic, leakage, fixed = units[unit]
        value = dynamic + leakage + fixed
        added += value
        rows.append([unit, f"{count:.0f}", f"{dynamic:.3f}", f"{leakage:.3f}", f"{fixed:.3f}", f"{value:.3f}",
                     f"{share(value, total):.1f}"])
    if not close(added, breakdown.parts_sum):
        fail(f"units add up to {added:.4f} mW")
    rows.append(["Sum", f"{sum(units[unit][0] for unit in units):.0f}", "", "", "", f"{added:.3f}",
                 f"{share(added, total):.1f}"])
    table(lines, ["Unit", "Cells", "Dynamic mW", "Leakage mW", "Fixed mW", "Total mW", "%"], rows)
    lines.append("Registers, clock gates and memories belong to the unit that their names give. Every other "
                 "cell, hold and repair buffers included, is shared among the units of the registers that its "
                 "output reaches through logic, and a cell that reaches no register goes to the units of the "
                 "registers that feed it, so cell counts can be fractions before rounding. The clock tree, "
                 "scan enable tree, spares and fill cells belong to no unit.")
    lines.append("")

    # By kind
    heading(lines, "By cell kind", "^")
    kinds = breakdown.totals_by(lambda name: {breakdown.kinds[name]: 1.0})
    rows = []
    added = 0.0
    for kind in KIND_ORDER + sorted(set(kinds) - set(KIND_ORDER)):
        if kind not in kinds:
            continue
        count, dynamic, leakage, fixed = kinds[kind]
        value = dynamic + leakage + fixed
        added += value
        rows.append([kind.capitalize(), f"{count:.0f}", f"{dynamic:.3f}", f"{leakage:.3f}", f"{value:.3f}",
                     f"{share(value, total):.1f}"])
    if not close(added, breakdown.parts_sum):
        fail(f"kinds add up to {added:.4f} mW")
    rows.append(["Sum", f"{sum(kinds[kind][0] for kind in kinds):.0f}", "", "", f"{added:.3f}",
                 f"{share(added, total):.1f}"])
    table(lines, ["Kind", "Cells", "Dynamic mW", "Leakage mW", "Total mW", "%"], rows)
    lines.append("Clock tree buffers are the buffers between a clock pin of the level and the clock pins of its "
                 "registers, gates and macros. Hold buffers, repair buffers, port buffers, spares and the scan "
                 "enable tree are known by the names that the layout flow gives them. Memory and partition "
                 "totals include their fixed power.")
    lines.append("")

    # Added buffers
    heading(lines, "Added buffers", "^")
    added_kinds = ["hold buffers", "load, slew and repair buffers", "port buffers"]
    per_unit = defaultdict(lambda: defaultdict(lambda: [0.0, 0.0]))
    for name, kind in breakdown.kinds.items():
        if kind not in added_kinds:
            continue
        value = sum(breakdown.rows[name][1:4]) * 1e3
        for unit, weight in breakdown.units[name].items():
            per_unit[unit][kind][0] += weight
            per_unit[unit][kind][1] += weight * value
    rows = []
    for unit in sorted(per_unit, key=lambda unit: -sum(entry[1] for entry in per_unit[unit].values())):
        row = [unit]
        for kind in added_kinds:
            count, value = per_unit[unit][kind]
            row += [f"{count:.0f}", f"{value:.3f}"]
        rows.append(row)
    row = ["Sum"]
    for kind in added_kinds:
        row += [f"{sum(per_unit[unit][kind][0] for unit in per_unit):.0f}",
                f"{sum(per_unit[unit][kind][1] for unit in per_unit):.3f}"]
    rows.append(row)
    table(lines, ["Unit", "Hold", "Hold mW", "Repair", "Repair mW", "Port", "Port mW"], rows)
    ends = breakdown.buffer_ends({"hold buffers"})
    by_end = defaultdict(lambda: [0.0, 0.0])
    for name, split in ends.items():
        value = sum(breakdown.rows[name][1:4]) * 1e3
        for end, weight in split.items():
            by_end[end][0] += weight
            by_end[end][1] += weight * value
    rows = [[end, f"{count:.0f}", f"{value:.3f}"] for end, (count, value) in
            sorted(by_end.items(), key=lambda item: -item[1][0])]
    table(lines, ["Hold buffers end at", "Buffers", "mW"], rows, [50, 15, 15])
    lines.append("Buffers are shared among units as in the unit table. A hold buffer ends at the pins that its "
                 "chain of added buffers reaches, and is shared among them when it reaches several.")
    lines.append("")

    # Threshold voltages
    heading(lines, "By threshold voltage", "^")
    vts = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in breakdown.rows.items():
        found = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not found or breakdown.kinds[name] in ("fill, decap and tap",):
            continue
        vt = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found.group(1)]
        entry = vts[vt]
        entry[0] += 1
        entry[1] += (internal + switching) * 1e3
        entry[2] += leakage * 1e3
        regular = breakdown.liberty.leakage.get(cell[: found.start()] + "_ASAP7_75t_R")
        own = breakdown.liberty.leakage.get(cell)
        entry[3] += leakage * 1e3 * (regular / own if regular and own else 1.0)
    rows = []
    for vt in ("RVT", "LVT", "SLVT"):
        if vt in vts:
            count, dynamic, leakage, as_regular = vts[vt]
            rows.append([vt, f"{count}", f"{dynamic:.3f}", f"{leakage:.3f}", f"{as_regular:.3f}"])
    table(lines, ["Threshold", "Cells", "Dynamic mW", "Leakage mW", "Leakage as RVT, mW"], rows)
    lines.append("The last column scales each cell's leakage by the ratio of the RVT cell's Liberty leakage to "
                 "its own, so it bounds what a change to RVT would save before timing is considered. Fill, "
                 "decap and tap cells are left out.")
    lines.append("")

    # Clock tree
    heading(lines, "Clock tree", "^")
    leaves = defaultdict(int)
    for (instance, pin), root in breakdown.clock_root.items():
        net = netlist.canonical(netlist.instances[instance][pin])
        driver = netlist.driver.get(net)
        if driver and driver[0] != "port":
            leaves[driver[0]] += 1
    tree_leaves = {name: count for name, count in leaves.items() if breakdown.kinds[name] == "clock tree buffers"}
    gate_sinks = {name: count for name, count in leaves.items() if name in breakdown.gates}
    tree = [name for name, kind in breakdown.kinds.items() if kind == "clock tree buffers"]
    tree_power = sum(sum(breakdown.rows[name][1:4]) for name in tree) * 1e3
    leaf_power = sum(sum(breakdown.rows[name][1:4]) for name in tree_leaves) * 1e3
    leaf_switching = sum(breakdown.rows[name][2] for name in tree_leaves) * 1e3
    sinks = sorted(tree_leaves.values())
    pin_switching = 0.0
    for leaf in tree_leaves:
        cell = netlist.cells[leaf]
        for pin, net in netlist.instances[leaf].items():
            if breakdown.liberty.direction(cell, pin) != "output":
                continue
            voltage = breakdown.liberty.voltage[cell]
            rate = breakdown.rate(leaf, pin)
            for sink, sink_pin in netlist.sinks.get(netlist.canonical(net), []):
                if sink == "port":
                    continue
                sink_cell = netlist.cells[sink]
                capacitance = breakdown.liberty.capacitance.get(sink_cell, {}).get(sink_pin.split("[")[0])
                if capacitance is None:
                    fail(f"no capacitance for pin {sink_pin} of {sink_cell}")
                pin_switching += 0.5 * capacitance * voltage ** 2 * rate * 1e3
    rows = [["Clock tree buffers", f"{len(tree)}", f"{tree_power:.3f}"],
            ["of which drive clock pins", f"{len(tree_leaves)}", f"{leaf_power:.3f}"],
            ["switching power of the nets those drive", "", f"{leaf_switching:.3f}"],
            ["of which charges the clock pins", "", f"{pin_switching:.3f}"],
            ["of which charges the wires", "", f"{leaf_switching - pin_switching:.3f}"],
            ["Clock gates", f"{len(breakdown.gates)}",
             f"{sum(sum(breakdown.rows[name][1:4]) for name in breakdown.gates) * 1e3:.3f}"]]
    table(lines, ["Part", "Cells", "mW"], rows, [50, 15, 15])
    if sinks:
        direct = sum(gate_sinks.values())
        lines.append(f"A buffer that drives clock pins drives {sum(sinks) / len(sinks):.1f} of them on average "
                     f"(fewest {sinks[0]}, most {sinks[-1]})"
                     + (f", and {direct} clock pins hang directly on clock gates. " if direct else ". ")
                     + "The switching power of a net counts with the cell that drives it. The clock pins' share "
                     "takes their Liberty capacitance, and the wires' share is the rest.")
        lines.append("")

    # Memories
    if breakdown.memories:
        heading(lines, "Memories", "^")
        rows = []
        frequency = 1e9 / breakdown.period
        gated = False
        for name in sorted(breakdown.memories):
            cell = netlist.cells[name]
            liberty_mw = sum(breakdown.rows[name][1:4]) * 1e3
            for pin in sorted(netlist.instances[name]):
                if not breakdown.liberty.is_clock(cell, pin):
                    continue
                enable = MEMORY_ENABLES.get(pin)
                if enable is None or enable not in netlist.instances[name]:
                    fail(f"no enable known for clock pin {pin} of {cell}")
                clock_mw = breakdown.rate(name, pin) * breakdown.liberty.energy(cell, pin) * 1e3
                edges = breakdown.rate(name, pin) / 2.0 / frequency
                duty = breakdown.duty(name, enable)
                root = breakdown.clock_root.get((name, pin), ("none", ""))
                gate = "none"
                if root[0] == "gate":
                    gated = True
                    gate_mw = sum(breakdown.rows[root[1]][1:4]) * 1e3
                    gate = f"{netlist.cells[root[1]]}, {gate_mw:.3f} mW"
                idle = clock_mw * max(0.0, 1.0 - duty / edges) if edges else 0.0
                rows.append([name.removesuffix(".u_macro"), cell, f"{breakdown.fixed.get(name, 0.0):.3f}",
                             f"{liberty_mw:.3f}", pin, gate, f"{100 * edges:.1f}", f"{100 * duty:.1f}",
                             f"{clock_mw:.3f}", f"{idle:.3f}"])
        table(lines, ["Memory", "Cell", "Fixed mW", "Liberty mW", "Clock pin", "Clock gate", "Clock edges, % of cycles",
                      "Enabled, % of cycles", "Clock pin mW", "Clock pin mW at edges without access"], rows)
        lines.append("The fixed figure is the configuration's and does not change with activity. The Liberty "
                     "figure is the power check's for the instance, and its clock pins take the same energy on "
                     "every edge, whether the enable is asserted or not. Clock edges and enabled cycles are the "
                     "power check's activity at the pin and at the port's enable, in cycles of the level's clock, "
                     "and the last column is the clock pin power of the edges in excess of the enabled cycles."
                     + (" A gated pin gets an edge only in a cycle whose enable the gate has latched, or while "
                        "scan enable is high, and the gate's own power stands beside it." if gated else ""))
        lines.append("")

    # Flop groups
    heading(lines, "Registers", "^")
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name in breakdown.sequential:
        cell = netlist.cells[name]
        clock_pins = [pin for pin in netlist.instances[name] if breakdown.liberty.is_clock(cell, pin)]
        if not clock_pins:
            continue
        root = breakdown.clock_root[(name, clock_pins[0])]
        port = breakdown.port_of(root)
        frequency = breakdown.activity.get(port, (0.0, 0.0))[0] / 2.0
        if not frequency:
            continue
        clocked = breakdown.rate(name, clock_pins[0]) / 2.0 / frequency
        changed = sum(breakdown.rate(name, pin) for pin in ("Q", "QN") if pin in netlist.instances[name])
        if "Q" in netlist.instances[name] and "QN" in netlist.instances[name]:
            changed /= 2.0
        changed /= frequency
        unit = breakdown.unit_of_name(name)
        key = (unit, breakdown.kinds[name])
        entry = groups[key]
        entry[0] += 1
        entry[1] += clocked
        entry[2] += changed
        clock_mw = breakdown.clock_power(name) * 1e3
        entry[3] += clock_mw
        entry[4] += sum(breakdown.rows[name][1:4]) * 1e3
        entry[5] += clock_mw * max(0.0, 1.0 - changed / clocked) if clocked else 0.0
    rows = []
    for (unit, kind), (count, clocked, changed, clock_mw, flop_mw, idle_mw) in sorted(
            groups.items(), key=lambda item: -item[1][3]):
        rows.append([unit, kind.split()[0], f"{count}", f"{100 * clocked / count:.1f}",
                     f"{100 * changed / count:.2f}", f"{clock_mw:.3f}", f"{flop_mw:.3f}", f"{idle_mw:.3f}"])
    table(lines, ["Unit", "Clock", "Flops", "Clocked, % of cycles", "Changes, % of cycles", "Clock pin mW",
                  "Flop mW", "Clock pin mW while holding"], rows)
    lines.append("A flop is clocked on every edge of its clock pin, and changes when its output toggles. Both "
                 "are means over the group, from the activity that the power check used, in cycles of the "
                 "clock at the level's pin. The clock pin power is the fitted energy below times the clock "
                 "pin's toggles, and the last column is that power times the share of clocked cycles in which "
                 "the flop keeps its value.")
    lines.append("")
    rows = []
    for cell, (energy, error, basis, count) in sorted(breakdown.clock_energy.items()):
        if not isinstance(energy, float):
            continue
        rows.append([cell, f"{count}", f"{energy * 1e15:.3f}", {"cell": "the cell's instances",
                                                               "family": "all cells of its family",
                                                               "bound": "bound from one instance"}[basis],
                     "" if math.isnan(error) else f"{100 * error:.1f}"])
    table(lines, ["Cell", "Instances", "fJ a clock toggle", "Fitted on", "Fit error %"], rows)
    lines.append("The clock pin energy of each register cell is fitted on the instance table, as the dynamic "
                 "power of each instance against the toggles of its clock pin, its other pins and its scan "
                 "pins, so it is an estimate.")
    lines.append("")

    # Workload phases
    heading(lines, "Workload phases", "^")
    end = figures["workload_ns"]
    rows = []
    for window in breakdown.windows:
        rows.append([f"{window['first']} to {window['last']}", window["message"],
                     f"{share(window['length'], end):.1f}", f"{window['edges']:.1f}", f"{window['access']:.1f}",
                     f"{window['memories clock']:.3f}", f"{window['cells clock']:.3f}",
                     f"{window['cells other']:.3f}", f"{window['total']:.3f}",
                     f"{share(window['total'] * window['length'], breakdown.estimate_mean * end):.1f}"])
    table(lines, ["Cycles", "Last bench line before the window", "Time %", "Memory clock edges, % of cycles",
                  "Memory enabled, % of cycles", "Memory clock pins mW", "Clock network mW", "Cell data mW",
                  "Total mW", "Energy %"], rows)
    lines.append(f"This table is an estimate. The windows run between the step lines that the testbench prints, "
                 f"and their counts come from a run of the same workload test on the RTL and testbench "
                 f"{breakdown.source} with the project's simulator, not from the power check's own simulation. "
                 f"A probe bound into the testbench counts, cycle by cycle, the rising edges of the level's clock "
                 f"and of every clock gate, the cycles in which each memory port is enabled, and the toggles of "
                 f"each unit's registers, which it finds by the names of the netlist's flops.")
    lines.append("")
    lines.append("Each window's power is then built from the power check's instance table. "
                 + ("Leakage, the fixed memory power and the partitions' own sign-off figures stay as they are. "
                    if breakdown.partitions else "Leakage and the fixed memory power stay as they are. ")
                 + "The clock pins of memories and registers take their energy a toggle (from Liberty for the "
                 "memories, fitted below for the registers) times the edges of the clock source that drives them "
                 "in the window, and the clock tree and the clock gates follow the edges of their source. The rest "
                 "of a register's dynamic power is scaled by the toggles of its unit's registers, and the rest of "
                 "any other cell's by the toggles of the units whose registers feed it through logic, each against "
                 "the same units' toggles in the power check's activity. The rest of a memory's power follows its "
                 "enabled cycles. The memory columns are means over the memories' clock pins, and the clock "
                 "network column leaves those pins out.")
    lines.append("")
    lines.append(f"Over the whole run the estimate averages {breakdown.estimate_mean:.3f} mW against the power "
                 f"check's {total:.3f} mW, and the script fails when the two are more than "
                 f"{100 * ESTIMATE_TOLERANCE:.0f}% apart. Energy shares are of the estimate's total.")
    lines.append("")
    longest = max(breakdown.windows, key=lambda window: window["length"])
    busiest = max(breakdown.windows, key=lambda window: window["cells other"])
    whole_units = defaultdict(float)
    for window in breakdown.windows:
        for unit, value in window["units"].items():
            whole_units[unit] += value * window["length"] / end
    columns = [longest] if busiest is longest else [longest, busiest]
    rows = []
    for unit in sorted(whole_units, key=lambda unit: -whole_units[unit]):
        if abs(whole_units[unit]) < 5e-4:
            continue
        rows.append([unit, f"{whole_units[unit]:.3f}"]
                    + [f"{window['units'].get(unit, 0.0):.3f}" for window in columns])
    if not rows:
        rows.append(["none above 0.0005 mW", ""] + ["" for window in columns])
    table(lines, ["Unit", "Whole run mW"] + [f"Cycles {window['first']} to {window['last']} mW"
                                             for window in columns], rows)
    lines.append("This is the estimated cell data power of each unit, which leaves out clock pins, clock gates and "
                 "the clock tree, over the whole run, in the longest window and in the window with the most of it.")
    lines.append("")

    # Input buses against their valid
    rows = []
    for bus in sorted(longest["buses"]):
        width = len([port for port in breakdown.activity if port.startswith(bus + "[")]) or 1
        bits = [f"{bus}[{bit}]" for bit in range(width)] if width > 1 else [bus]
        valid = bus.rsplit("_", 1)[0] + "_valid"
        rate = sum(breakdown.activity.get(bit, (0.0, 0.0))[0] for bit in bits) / len(bits)
        duty = breakdown.activity.get(valid, (0.0, 0.0))[1]
        toggles, valid_high = longest["buses"][bus]
        rows.append([bus, f"{len(bits)}", f"{rate * breakdown.period * 1e-9:.3f}", f"{100 * duty:.1f}",
                     f"{toggles:.3f}", f"{100 * valid_high:.1f}"])
    if rows:
        table(lines, ["Input bus", "Bits", "Toggles a cycle per bit", "Valid high %",
                      f"Toggles a cycle per bit, cycles {longest['first']} to {longest['last']}",
                      f"Valid high %, cycles {longest['first']} to {longest['last']}"], rows)
        lines.append("The whole-run columns are the power check's activity and the window's columns the "
                     "probe's counts. The testbench drives random values on a bus while its valid is low, so its "
                     "toggles in cycles without a transfer are the testbench's choice. What the unit does with "
                     "them is the design's.")
        lines.append("")

    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    progress(f"wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a sign-off run")
    parser.add_argument("folder", help="the sign-off run's output folder")
    parser.add_argument("level", help="the configuration's name, such as lfu_port")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--libs", nargs="+", required=True, metavar="LIB",
                        help="Liberty files of the typical corner: cells, macros and the partition's view")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--run", required=True, help="where the sign-off run comes from, for the page")
    parser.add_argument("--config", help="sign-off configuration (default signoff/LEVEL.toml)")
    parser.add_argument("--root", default=".", help="folder that the configuration's paths start from")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="report.json of a hardened partition, in place of the configuration's")
    parser.add_argument("--work", help="folder that keeps the workload run's files (default: a temporary one)")
    arguments = parser.parse_args()
    partitions = {}
    for item in arguments.partition:
        if "=" not in item:
            fail(f"--partition {item}: expected CELL=REPORT")
        cell, path = item.split("=", 1)
        partitions[cell] = path
    arguments.partition = partitions

    # Report a crash on an input that no check foresaw as a failure too
    try:
        breakdown = Breakdown(arguments)
        breakdown.check_sums()
        breakdown.classify()
        breakdown.attribute()
        progress("units and kinds assigned")
        breakdown.fit_clock_energy()
        breakdown.window_power()
        write(breakdown, arguments.output, arguments.run)
    except (ValueError, KeyError, IndexError, ZeroDivisionError, OSError) as error:
        fail(f"{type(error).__name__}: {error}")
    progress("PASS")


if __name__ == "__main__":
    main()
