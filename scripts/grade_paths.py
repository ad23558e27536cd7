#!/usr/bin/env python3
# Failing paths by unit and class

import argparse
import json
import os
import re
import sys

CLASSES = [
    ("sram", "through an SRAM"),
    ("scheduler", "scheduler bus"),
    ("fence", "fence path"),
    ("credit", "credit merge"),
    ("ready", "enqueue ready and free count"),
    ("walker", "purge walker"),
    ("boundary", "across the partition boundary"),
    ("top", "top's own registers"),
    ("partition", "other partition logic"),
]
SESSION_KEYS = ["level", "mode", "corner", "check", "design", "partitions", "period_ps", "setup_worst_ps",
                "setup_total_ps", "hold_worst_ps", "hold_total_ps", "failing", "srams", "groups"]
FENCE_REGISTERS = re.compile(r"^(freeze_mask|live_mask|walk_freeze)\[")


def fail(message):
    print(f"grade: FAIL, {message}")
    sys.exit(1)


def ps(seconds):
    return seconds * 1e12


def without_bit(name):
    return re.sub(r"\[\d+\]$", "", name)


# One timing session's reports, as the timer wrote them
class Session:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"no file {path}")
        try:
            with open(path) as file:
                data = json.load(file)
        except (OSError, ValueError) as error:
            fail(f"{path} is not readable JSON: {error}")
        missing = [key for key in SESSION_KEYS if key not in data]
        if missing:
            fail(f"{path} lacks {', '.join(missing)}")
        if data["level"] not in ("port", "top", "flat"):
            fail(f"{path}: unknown level {data['level']}")
        if data["check"] not in ("setup", "hold"):
            fail(f"{path}: unknown check {data['check']}")
        if "checks" not in data["failing"]:
            fail(f"{path}: the failing paths have no checks")
        self.path = path
        self.level = data["level"]
        self.mode = data["mode"]
        self.corner = data["corner"]
        self.check = data["check"]
        self.partitions = data["partitions"]
        self.period = data["period_ps"]
        self.figures = {key: data[key] for key in SESSION_KEYS if key.endswith("_ps")}
        self.name = f"{self.level} {self.mode} {self.corner} {self.check}"
        self.paths = [Path(self, check) for check in data["failing"]["checks"]]
        for path_item in self.paths:
            if path_item.slack > 0:
                fail(f"{self.name}: the path to {path_item.end} is listed as failing with {path_item.slack:.1f} ps")
        self.paths.sort(key=lambda item: item.slack)
        self.srams = []
        for entry in data["srams"]:
            if not {"macro", "master", "role", "report"} <= entry.keys() or "checks" not in entry["report"]:
                fail(f"{self.name}: an SRAM report lacks its fields")
            checks = entry["report"]["checks"]
            self.srams.append((entry["macro"], entry["role"], Path(self, checks[0]) if checks else None))
        self.groups = []
        for entry in data["groups"]:
            if not {"kind", "group", "direction", "report"} <= entry.keys() or "checks" not in entry["report"]:
                fail(f"{self.name}: a port or pin group's report lacks its fields")
            checks = entry["report"]["checks"]
            self.groups.append((f"{entry['kind']} {entry['group']}", entry["direction"],
                                Path(self, checks[0]) if checks else None))

    # Level of a point (top, a partition or its view) and its name inside that
    def place(self, point):
        instance = point.get("instance", "")
        if self.level == "flat":
            match = re.match(r"^(u_port\d+)/(.*)$", point["pin"])
            if match:
                return match.group(1), match.group(2)
        if self.level == "port":
            return "port", point["pin"]
        if instance and point.get("cell") == "lfu_port":
            return "view", point["pin"]
        return "top", point["pin"]

    # Unit of a start or end: a port, a partition pin, or the first part of a
    # cell's dotted name
    def unit(self, point):
        level, inside = self.place(point)
        if not point.get("instance", ""):
            return f"port {without_bit(inside)}"
        if level == "view":
            instance, pin = inside.split("/", 1)
            return f"{instance}/pin {without_bit(pin)}"
        cell = inside.rsplit("/", 1)[0]
        unit = cell.split(".", 1)[0] if "." in cell else "own"
        if self.level == "flat" and level != "top":
            return f"{level}/{unit}"
        return unit


# A path of the timer's report, with the figures that classify it
class Path:
    def __init__(self, session, check):
        for key in ("startpoint", "endpoint", "slack", "source_path"):
            if key not in check:
                fail(f"{session.name}: a path lacks {key}")
        points = check["source_path"]
        if not points or any("pin" not in point or "arrival" not in point for point in points):
            fail(f"{session.name}: the path to {check['endpoint']} has no usable points")
        self.session = session
        self.start = check["startpoint"].replace("\\", "")
        self.end = check["endpoint"].replace("\\", "")
        self.slack = ps(check["slack"])
        self.points = points
        self.margin = ps(check.get("margin", 0.0))
        self.crpr = ps(check.get("crpr", 0.0))
        self.arrival = ps(check.get("data_arrival_time", points[-1]["arrival"]))
        launch_path = check.get("source_clock_path", [])
        capture_path = check.get("target_clock_path", [])
        self.launch = ps(launch_path[-1]["arrival"]) if launch_path else 0.0
        self.capture = ps(capture_path[-1]["arrival"]) if capture_path else None
        self.start_unit = session.unit(points[0])
        self.end_unit = session.unit(points[-1])
        self.sram = None
        for index in (0, len(points) - 1):
            if points[index].get("cell", "").startswith("fake"):
                macro = points[index]["pin"].rsplit("/", 1)[0]
                self.sram = (macro, "read" if index == 0 else "write")
        self.levels = [session.place(point)[0] for point in points]
        self.across = len(set(self.levels)) > 1 or "view" in self.levels
        self.kind = self.classify()

    def is_port(self, point, pattern):
        return not point.get("instance", "") and re.match(pattern, self.session.place(point)[1]) is not None

    # Take the first class whose rule matches
    def classify(self):
        ends = (self.points[0], self.points[-1])
        units = [unit.split("/")[-1] for unit in (self.start_unit, self.end_unit)]
        pins = [self.session.place(point)[1].split("/")[-1] for point in ends if point.get("cell") == "lfu_port"]
        if self.sram:
            return "sram"
        if any(self.is_port(point, r"sch") for point in ends) or any(pin.startswith("sch") for pin in pins):
            return "scheduler"
        if any(self.is_port(point, r"(link_up|fence_)") for point in ends) or any(pin.startswith("fence_") for pin in pins):
            return "fence"
        if units[1] == "u_fence_sequencer" or any(FENCE_REGISTERS.match(self.session.place(point)[1]) for point in ends):
            return "fence"
        if any(unit.startswith("u_credit") for unit in units) or any(self.is_port(point, r"crd") for point in ends):
            return "credit"
        if any(pin.startswith("crd_") for pin in pins):
            return "credit"
        if "u_free_list" in units or self.is_port(ends[1], r"ing\d*_ready"):
            return "ready"
        if "u_purge" in units:
            return "walker"
        if self.across:
            return "boundary"
        if self.session.level != "port" and self.levels[-1] == "top":
            return "top"
        return "partition"

    # Give each cell stage the delay up to its driving pin
    def stages(self):
        result = []
        for before, point in zip(self.points, self.points[1:]):
            if "capacitance" in point and point.get("instance", ""):
                result.append((ps(point["arrival"] - before["arrival"]), point.get("cell", "")))
        return result

    # Describe the launch, the slowest stages, the crossings and the check
    def describe(self):
        start_arrival = ps(self.points[0]["arrival"])
        first_cell = self.points[0].get("cell", "") if self.points[0].get("instance", "") else "port"
        stages = self.stages()
        slowest = sorted(stages, reverse=True)[:3]
        text = (f"launch {self.launch:.1f}, {first_cell} {start_arrival - self.launch:.1f}, {len(stages)} stages, "
                f"logic and wire {self.arrival - start_arrival:.1f}, slowest "
                + ", ".join(f"{cell} {delay:.1f}" for delay, cell in slowest))
        for before, point in zip(self.points, self.points[1:]):
            was = self.session.place(before)[0]
            now = self.session.place(point)[0]
            if now != was:
                where = f"enters {now}" if now not in ("top", "view") else f"leaves {was}"
                if now == "view":
                    where = f"enters {point['pin']}"
                text += f", {where} at {ps(point['arrival']):.1f}"
        return text + ", " + self.check_text()

    def check_text(self):
        if not self.points[-1].get("instance", ""):
            return f"output budget {self.margin:.1f}"
        capture = f"capture {self.capture:.1f}, " if self.capture is not None else ""
        return f"{capture}{self.session.check} {self.margin:.1f}"

    # List the data path point by point
    def listing(self):
        lines = [f"    {'delay':>7} {'time':>7}  pin (cell)"]
        before = None
        for point in self.points:
            arrival = ps(point["arrival"])
            delay = arrival - before if before is not None else arrival - self.launch
            lines.append(f"    {delay:7.1f} {arrival:7.1f}  {point['pin']} ({point.get('cell', '')})")
            before = arrival
        lines.append(f"    {self.check_text()}, arrival {self.arrival:.1f}, slack {self.slack:.1f}")
        return lines


# Count, worst and total slack of the paths under each key
def tally(paths, key):
    result = {}
    for path in paths:
        count, worst, total = result.get(key(path), (0, 0.0, 0.0))
        result[key(path)] = (count + 1, min(worst, path.slack), total + path.slack)
    return sorted(result.items(), key=lambda item: item[1][1])


# Write one session's report
def report(session, shown):
    paths = session.paths
    count = len(paths)
    lines = [f"level {session.level}, mode {session.mode}, corner {session.corner}, check {session.check}, "
             f"period {session.period:.1f} ps"]
    for name in ("setup", "hold"):
        lines.append(f"worst {name} slack {session.figures[name + '_worst_ps']:.1f} ps, "
                     f"total negative {session.figures[name + '_total_ps']:.1f} ps")
    lines.append(f"failing {session.check} endpoints {count}")
    lines.append("")

    # Tally by level, unit and class
    if session.level == "flat":
        lines.append("by level of the endpoint")
        for level, (number, worst, total) in tally(paths, lambda path: path.levels[-1]):
            lines.append(f"level {level:34} {number:6d} endpoints worst {worst:7.1f} ps total {total:9.1f} ps")
        lines.append("")

    lines.append("by unit of the endpoint")
    for unit, (number, worst, total) in tally(paths, lambda path: path.end_unit):
        lines.append(f"unit {unit:35} {number:6d} endpoints {100.0 * number / count:5.1f}% "
                     f"worst {worst:7.1f} ps total {total:9.1f} ps")
    lines.append("")

    lines.append("by class")
    for kind, title in CLASSES:
        members = [path for path in paths if path.kind == kind]
        if not members:
            lines.append(f"class {kind:12} {0:6d} endpoints ({title})")
            continue
        line = (f"class {kind:12} {len(members):6d} endpoints {100.0 * len(members) / count:5.1f}% "
                f"worst {members[0].slack:7.1f} ps total {sum(path.slack for path in members):9.1f} ps")
        if session.level != "port":
            line += f" across {sum(path.across for path in members)}"
        lines.append(line + f" ({title})")

        def pair(path):
            text = f"{path.start_unit} -> {path.end_unit}"
            return f"{path.sram[0]} {path.sram[1]}, {text}" if path.sram else text
        for key, (number, worst, total) in tally(members, pair):
            lines.append(f"    pair {key:72} {number:5d} worst {worst:7.1f} ps")
    lines.append("")

    # Show the worst paths, the SRAMs and the port and pin groups
    lines.append("worst paths")
    for kind, title in CLASSES:
        for path in [path for path in paths if path.kind == kind][:shown]:
            lines.append(f"path {kind:12} {path.slack:7.1f} ps {path.start} -> {path.end}")
            lines.append(f"    {path.describe()}")
    lines.append("")

    lines.append("sram paths")
    for macro, role, path in session.srams:
        if path is None:
            lines.append(f"sram {macro:40} {role:5} no timed path")
            continue
        start_arrival = ps(path.points[0]["arrival"])
        line = (f"sram {macro:40} {role:5} worst {path.slack:7.1f} ps, "
                f"first stage {start_arrival - path.launch:.1f}, logic and wire {path.arrival - start_arrival:.1f}, "
                f"{path.check_text()}")
        if path.capture is not None:
            line += f", clock {path.capture + path.crpr - path.launch:+.1f} with pessimism removed"
        if session.check == "setup":
            line += f", period needed {session.period - path.slack:.1f} ps"
        lines.append(line)
        lines.append(f"    {path.start} -> {path.end}")
    lines.append("")

    lines.append("port and pin groups, worst path of each")
    for group, direction, path in sorted(session.groups, key=lambda item: item[2].slack if item[2] else 1e9):
        if path is None:
            lines.append(f"group {group:36} {direction:6} no timed path")
            continue
        lines.append(f"group {group:36} {direction:6} {path.slack:8.1f} ps {path.kind:12} {path.start} -> {path.end}")
    lines.append("")

    # List each class's worst path, then every failing endpoint
    for kind, title in CLASSES:
        members = [path for path in paths if path.kind == kind]
        if members:
            lines.append(f"worst path of class {kind}: {members[0].start} -> {members[0].end}")
            lines.extend(members[0].listing())
            lines.append("")

    lines.append("endpoints")
    for path in paths:
        lines.append(f"endpoint {path.slack:7.1f} {path.kind:12} {path.start} -> {path.end}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Classify failing paths by unit and class")
    parser.add_argument("sessions", nargs="+", help="session reports written by scripts/grade_timing.tcl")
    parser.add_argument("--out", required=True, help="folder for one report per session")
    parser.add_argument("--shown", type=int, default=3, help="worst paths shown for each class")
    arguments = parser.parse_args()

    # Read every session before writing, so that a bad one stops the run
    sessions = [(path, Session(path)) for path in arguments.sessions]
    os.makedirs(arguments.out, exist_ok=True)
    for path, session in sessions:
        name = os.path.basename(path).rsplit(".json", 1)[0]
        target = os.path.join(arguments.out, name + ".rpt")
        with open(target, "w") as file:
            file.write("\n".join(report(session, arguments.shown)) + "\n")
        worst = session.figures[session.check + "_worst_ps"]
        print(f"grade: {session.name}, worst {worst:.1f} ps, {len(session.paths)} failing endpoints, in {target}")
        for kind, title in CLASSES:
            members = [item for item in session.paths if item.kind == kind]
            if members:
                print(f"grade:     {kind:12} {len(members):5d} endpoints {100.0 * len(members) / len(session.paths):5.1f}%, "
                      f"worst {members[0].slack:7.1f} ps")


if __name__ == "__main__":
    main()
