#!/usr/bin/env python3
"""Hand-off timing models against flat timing, by port group."""

import argparse
import os
import re
import sys

# Groups whose constraints bound the path with set_max_delay
# -ignore_clock_latency and cut its hold, which no timing model carries.
# Their figures are tabled and left out of the limit.
EXCEPTIONS = {
    "core reset": "the constraints bound it with set_max_delay -ignore_clock_latency and no hold",
    "APB reset": "the constraints bound its synchronizer path with set_max_delay -ignore_clock_latency and no hold",
    "scan enable to pclk": "the constraints bound the crossing from clk with set_max_delay -ignore_clock_latency and no hold",
}

CHECKS = (("slow", "setup at SS"), ("fast", "hold at FF"))

MODES = {"func": "functional", "shift": "shift"}


class Failure(Exception):
    pass


def read_table(path, role, corner, mode):
    """Read one session's table: header, references, groups and port owners."""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    references = {}
    groups = {}
    owners = {}
    header = None
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if ended:
                raise Failure(f"{where}: line after the end")
            kind = fields[0]
            if kind == "level" and len(fields) in (6, 7):
                header = fields
            elif kind == "port" and len(fields) == 3:
                owners.setdefault(fields[1], []).append(fields[2])
            elif kind == "reference" and len(fields) == 6:
                if fields[3] != "-":
                    references[(fields[1], fields[2])] = (float(fields[4]), float(fields[5]))
            elif kind == "group" and len(fields) == 5 and fields[4] == "none":
                groups[(fields[1], fields[2])] = {"direction": fields[3], "slack": None}
            elif kind == "group" and len(fields) == 14:
                groups[(fields[1], fields[2])] = {
                    "direction": fields[3],
                    "slack": float(fields[4]),
                    "start": fields[5],
                    "start_port": fields[6] == "1",
                    "start_clock": fields[7],
                    "end": fields[8],
                    "end_port": fields[9] == "1",
                    "end_clock": fields[10],
                    "port_arrival": float(fields[11]),
                    "data": None if fields[12] == "-" else float(fields[12]),
                    "insertion": None if fields[13] == "-" else float(fields[13]),
                }
            elif kind == "end" and len(fields) == 1:
                ended = True
            else:
                raise Failure(f"{where}: unreadable line: {line.strip()[:80]}")
    if header is None or header[2] != role or header[3] != corner:
        raise Failure(f"{path}: not a {role} table of the {corner} corner")
    # A functional table names no mode
    found = header[6] if len(header) == 7 else "func"
    if found != mode:
        raise Failure(f"{path}: a table of the {MODES.get(found, found)} mode, not of the {MODES[mode]} mode")
    if not ended:
        raise Failure(f"{path}: cut short, no end line")
    return {"level": header[1], "side": header[4], "design": header[5]}, references, groups, owners


def lef_edges(path):
    """Edge of the outline that each pin of an abstract stands on."""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    width = height = None
    edges = {}
    pin = None
    boxes = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and width is None:
                width, height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                boxes = []
            elif words[0] == "RECT" and pin is not None:
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                boxes.append(numbers[-4:])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if boxes and width is not None:
                    x = sum(box[0] + box[2] for box in boxes) / (2 * len(boxes))
                    y = sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))
                    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
                    edges[pin] = min(gaps, key=gaps.get)
                pin = None
    if width is None:
        raise Failure(f"{path}: no SIZE")
    return edges


def carries_derates(path):
    """Whether a model says that its checks hold the level's derates."""
    if not os.path.isfile(path):
        raise Failure(f"no file {path}")
    with open(path) as file:
        for line in file:
            if line.strip().startswith("comment"):
                return "hold the block's derates" in line
    raise Failure(f"{path}: no comment line")


def cause(row, carried):
    """Name the parts of a difference of 1 ps or more."""
    parts = []
    rest = row["other"]
    flat = row["flat"]
    if row["direction"] == "in" and row["derate"] > 0 and carried:
        # The check arcs hold the level's derate, so what the chip's
        # derates add and the rest of the difference are the model's own
        parts.append(f"check arc holds the level's derate ({row['flat_derate']:.1f} in flat timing)")
        rest = row["difference"]
    elif abs(row["derate"]) >= 1.0:
        if row["direction"] == "in" and row["derate"] > 0 and flat["insertion"] is not None:
            parts.append(f"{row['derate']:+.1f} derate inside the level, missing from the check arc "
                         f"(clock {flat['insertion']:.0f} ps, data {flat['data']:.0f} ps)")
        elif row["derate"] > 0:
            parts.append(f"{row['derate']:+.1f} derate inside the level, missing from the arcs")
        else:
            parts.append(f"{row['derate']:+.1f} clock reconvergence pessimism, taken off in flat timing only")
    if row["drive"] is not None and abs(row["drive"]) >= 1.0:
        parts.append(f"{row['drive']:+.1f} driving cell on the port's wire")
        rest -= row["drive"]
    if abs(rest) >= 1.0:
        parts.append(f"{rest:+.1f} model tables")
    return ", ".join(parts) if parts else "none"


def compare(level, results, views, mode="func"):
    """Compare flat timing with the model, group by group, at both corners."""
    folder = os.path.join(results, level) if mode == "func" else os.path.join(results, level, mode)
    edges = lef_edges(os.path.join(views, level, f"{level}.lef"))
    rows = {}
    owners = None
    design = None
    for corner, _ in CHECKS:
        carried = carries_derates(os.path.join(views, level, f"{level}_{corner}.lib"))
        flat_header, flat_refs, flat, flat_owners = read_table(os.path.join(folder, f"flat_{corner}.tsv"), "flat", corner, mode)
        model_header, _, model, model_owners = read_table(os.path.join(folder, f"model_{corner}.tsv"), "model", corner, mode)
        if flat_header["level"] != level or model_header["level"] != level or flat_header["side"] != model_header["side"]:
            raise Failure(f"{folder}: tables of another level or side")
        if flat_owners != model_owners:
            raise Failure(f"{level} {corner}: the netlist and the model have different ports")
        owners = flat_owners
        design = flat_header["design"]
        side = flat_header["side"]
        derated = {clock: value for (pass_name, clock), value in flat_refs.items() if pass_name == "derated"}
        for group in sorted({group for groups in owners.values() for group in groups}):
            lines = {}
            for table, key in ((flat, "derated"), (flat, "underated"), (model, "derated"), (model, "bare")):
                if (key, group) not in table:
                    raise Failure(f"{level} {corner}: no {key} line for {group}")
            signed, unsigned = flat[("derated", group)], flat[("underated", group)]
            notes, bare = model[("derated", group)], model[("bare", group)]
            row = {"direction": signed["direction"], "flat": signed}
            timed = [path["slack"] is not None for path in (signed, unsigned, notes, bare)]
            if not any(timed):
                row["state"] = "untimed"
            elif not all(timed):
                row["state"] = "flat only" if timed[0] else "model only"
            else:
                drive = None
                if signed["direction"] == "in" and signed["start_port"] and notes["start_port"]:
                    clock = signed["start_clock"]
                    if clock not in derated:
                        raise Failure(f"{level} {corner}: no reference register for clock {clock}")
                    late, early = derated[clock]
                    drive = signed["port_arrival"] - (late if side == "max" else early) - notes["port_arrival"]
                    if side == "min":
                        drive = -drive
                row.update({
                    "state": "timed",
                    "flat_slack": signed["slack"],
                    "model_slack": notes["slack"],
                    "difference": notes["slack"] - signed["slack"],
                    "derate": (unsigned["slack"] - signed["slack"]) - (bare["slack"] - notes["slack"]),
                    "flat_derate": unsigned["slack"] - signed["slack"],
                    "other": bare["slack"] - unsigned["slack"],
                    "drive": drive,
                })
                row["cause"] = cause(row, carried)
            rows[(group, corner)] = row
    group_edges = {}
    for port, groups in owners.items():
        edge = edges.get(port)
        if edge is None:
            raise Failure(f"{level}: port {port} is not in the abstract")
        for group in groups:
            group_edges.setdefault(group, set()).add(edge)
    return rows, group_edges, design


def read_arcs(level, results):
    """Partition model arcs in a top's timing, from the layout's and sign-off's timer."""
    arcs = []
    for role in ("layout", "signoff"):
        path = os.path.join(results, level, f"arcs_{role}.log")
        if not os.path.isfile(path):
            raise Failure(f"no file {path}")
        found = {}
        with open(path) as file:
            for line in file:
                match = re.match(r"arc-derate: (\S+) (\S+), (\S+) clk to (\S+) ([\d.]+) ps with the derates, "
                                 r"([\d.]+) ps without, ratio ([\d.]+)$", line.strip())
                if match:
                    found["arc"] = match.groups()
                match = re.match(r"arc-derate: (\S+) (\S+), (\S+) setup check of (\S+) (-?[\d.]+) ps with the derates, "
                                 r"(-?[\d.]+) ps without$", line.strip())
                if match:
                    found["check"] = match.groups()
        if set(found) != {"arc", "check"}:
            raise Failure(f"{path}: no arc or check line")
        arcs.append((found["arc"][1], found["arc"], found["check"]))
    return arcs


def held(group, row, limit):
    """Why a row breaks the limit, or None."""
    if row["state"] == "flat only":
        return "the model has no path where flat timing has one"
    if row["state"] != "timed" or group in EXCEPTIONS:
        return None
    if row["difference"] > limit:
        return f"model {row['difference']:+.1f} ps from flat timing"
    return None


def table(lines, header, body):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")


def worst(rows, corner):
    """Most optimistic group held to the limit at one corner."""
    found = None
    for (group, row_corner), row in rows.items():
        if row_corner != corner or row["state"] != "timed" or group in EXCEPTIONS:
            continue
        if found is None or row["difference"] > found[1]:
            found = (group, row["difference"])
    return found


def port_view_derates(level, results):
    """Whether the partition view that a top's layout timer read holds its derates, or None."""
    path = os.path.join(results, level, "arcs_layout.log")
    with open(path) as file:
        for line in file:
            match = re.match(r"read (\S+/lfu_port_slow\.lib) ", line)
            if match:
                return carries_derates(match.group(1))
    raise Failure(f"{path}: no partition view read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="most that a model may read above flat, in ps")
    parser.add_argument("--results", required=True, help="folder of the timer sessions' tables, one folder a level")
    parser.add_argument("--views", required=True, help="folder of the hand-off views, one folder a level")
    parser.add_argument("--rst", required=True, help="fragment to write")
    parser.add_argument("--source", default="this build", help="what the timed layouts are, for the fragment")
    parser.add_argument("--before", help="folder of an earlier run's tables, set beside this one")
    parser.add_argument("--modes", default="func",
                        help="modes to table, by commas; a mode other than func has its tables in a folder of that name "
                             "below the level's")
    parser.add_argument("--rule", default="handoff-correlation", help="make rule that writes the fragment")
    parser.add_argument("levels", nargs="+")
    arguments = parser.parse_args()
    modes = arguments.modes.split(",")
    for mode in modes:
        if mode not in MODES:
            parser.error(f"mode {mode} is none of {', '.join(MODES)}")
    # The functional mode alone keeps the fragment as it was before the shift
    # mode was added
    named = modes != ["func"]

    failures = []
    compared = {}
    before = {}
    arcs = {}
    held_views = {}
    for level in arguments.levels:
        for mode in modes:
            name = level if mode == "func" else f"{level} {mode}"
            try:
                compared[(level, mode)] = compare(level, arguments.results, arguments.views, mode)
                if mode == "func" and compared[(level, mode)][2] == "lfu_top":
                    arcs[level] = read_arcs(level, arguments.results)
                    held_views[level] = port_view_derates(level, arguments.results)
                if arguments.before:
                    before[(level, mode)] = compare(level, arguments.before, arguments.views, mode)[0]
            except (Failure, ValueError, KeyError, IndexError) as error:
                failures.append(f"{name}: {error}")
                print(f"correlation: FAIL, {name}: {error}")

    lines = [
        f".. Generated by make {arguments.rule} (scripts/handoff_correlation.py) from the timer sessions of",
        f".. scripts/handoff_correlation.tcl on {arguments.source}. Don't edit: run the rule again.",
        "",
        f"These tables were generated by ``make {arguments.rule}`` from {arguments.source}.",
    ]
    if named:
        where = "in each mode" if len(modes) > 1 else f"in the {MODES[modes[0]]} mode"
        lines += [
            f"Each port group of a level is timed twice {where}, with setup at SS and hold at FF. Flat",
            "timing reads the level's netlist and extracted parasitics, and for a top the partitions' under",
            "each instance, with the level's constraints of the mode and their derates, as sign-off does.",
            "Model timing reads the level's timing model as one instance in a wrapper whose ports reach its",
            "pins without wire, under the same constraints, so that their derates scale the model's delay arcs",
            "as they would any macro's. Both count every budget from the same instant, the clock arrival that",
            "flat timing gives the reference register.",
            "",
            "The model is written with scan enable free and its arcs don't follow a case on it.",
        ]
        if "func" in modes:
            lines += ["In the functional mode the scan groups are therefore timed with scan enable free, and the",
                      "other groups with it held low."]
        if "shift" in modes:
            lines += ["In the shift mode every group is timed with scan enable held high, as the shift constraints",
                      "hold it, except scan enable itself, which is timed free at the shift clock. A top's chain 18",
                      "shifts on ``pclk`` and is tabled apart from the core's chains in the shift mode, as the APB",
                      "scan groups."]
        lines.append("")
    else:
        lines += [
            "Each port group of a level is timed twice, with setup at SS and hold at FF. Flat timing reads the",
            "level's netlist and extracted parasitics, and for a top the partitions' under each instance, with",
            "the level's functional constraints and their derates, as sign-off does. Model timing reads the",
            "level's timing model as one instance in a wrapper whose ports reach its pins without wire, under",
            "the same constraints, so that their derates scale the model's delay arcs as they would any macro's.",
            "Both count every budget from the same instant, the clock arrival that flat timing gives the",
            "reference register. The scan groups are timed with scan enable free, as the models are written,",
            "and the other groups with it held low.",
            "",
        ]
    exempt = ["The reset groups of a", "top are tabled only, since their constraints bound them with"]
    if "shift" in modes:
        exempt = ["The reset groups of a", "top, and its scan enable to pclk group in the shift mode, are tabled only, since their",
                  "constraints bound them with"]
    lines += [
        "A positive difference means that the model reads more slack than flat timing. The rule fails where",
        f"a group's model reads more than {arguments.limit:g} ps above flat timing. {exempt[0]}",
        *exempt[1:],
        "``set_max_delay -ignore_clock_latency`` and cut their hold, which no timing model can carry. The last column",
        "splits the difference: the derates that flat timing applies inside the level, the clock",
        "reconvergence pessimism that flat timing takes off between a launching register and the",
        "reference register, and the rest, which comes from the model's tables.",
        "",
    ]
    summary = []
    sections = []
    for level in arguments.levels:
        cells = [f"``{level}``"]
        earlier_cells = []
        for mode in modes:
            if (level, mode) not in compared:
                cells += ["", ""]
                continue
            name = level if mode == "func" else f"{level} {mode}"
            rows, group_edges, _ = compared[(level, mode)]
            body = []
            for group in sorted({group for group, _ in rows}, key=lambda group: (sorted(group_edges[group]), group)):
                for corner, check in CHECKS:
                    row = rows[(group, corner)]
                    verdict = held(group, row, arguments.limit)
                    if verdict:
                        failures.append(f"{name} {group} {check}: {verdict}")
                        print(f"correlation: FAIL, {name} {group} {check}: {verdict}")
                    edge = " and ".join(sorted(group_edges[group])).capitalize()
                    earlier = before.get((level, mode), {}).get((group, corner))
                    if row["state"] == "timed":
                        note = row["cause"]
                        if group in EXCEPTIONS:
                            note = f"not held to the limit: {EXCEPTIONS[group]}"
                        cells_row = [edge, group, check, f"{row['flat_slack']:.1f}", f"{row['model_slack']:.1f}",
                                     f"{row['difference']:+.1f}"]
                    else:
                        note = {"untimed": "no path in either, hold is cut by the constraints",
                                "model only": "timed by the model only",
                                "flat only": "no path in the model"}[row["state"]]
                        cells_row = [edge, group, check, "" if row["state"] == "model only" else "none",
                                     "" if row["state"] == "flat only" else "none", ""]
                    if arguments.before:
                        cells_row.append(f"{earlier['difference']:+.1f}" if earlier and earlier["state"] == "timed" else "")
                    cells_row.append(note)
                    body.append(cells_row)
            header = ["Edge", "Group", "Check", "Flat (ps)", "Model (ps)", "Model minus flat (ps)"]
            if arguments.before:
                header.append("Released model minus flat (ps)")
            header.append("Parts of the difference (ps)")
            title = f"``{level}``" if not named else f"``{level}``, {MODES[mode]} mode"
            section = [title, "~" * len(title), ""]
            table(section, header, body)
            sections.extend(section)

            found = []
            for corner, _ in CHECKS:
                entry = worst(rows, corner)
                found.append("" if entry is None else f"{entry[1]:+.1f} ({entry[0]})")
            cells += found
            if arguments.before:
                for corner, _ in CHECKS:
                    entry = worst(before.get((level, mode), {}), corner)
                    earlier_cells.append("" if entry is None else f"{entry[1]:+.1f} ({entry[0]})")
            print(f"correlation: {name}, most optimistic group: setup {found[0]}, hold {found[1]}")
        summary.append(cells + earlier_cells)

    if named:
        header = ["Level"]
        for mode in modes:
            header += [f"Setup at SS, {MODES[mode]} mode, most optimistic group (ps)",
                       f"Hold at FF, {MODES[mode]} mode, most optimistic group (ps)"]
    else:
        header = ["Level", "Setup at SS, most optimistic group (ps)", "Hold at FF, most optimistic group (ps)"]
    if arguments.before:
        for mode in modes:
            suffix = f", {MODES[mode]} mode" if named else ""
            header += [f"Setup at SS, released models{suffix} (ps)", f"Hold at FF, released models{suffix} (ps)"]
    table(lines, header, summary)
    lines.extend(sections)

    if arcs:
        body = []
        for level, entries in arcs.items():
            for role, arc, check in entries:
                body.append([f"``{level}``", role,
                             f"{arc[2]}/clk to {arc[3]}", arc[5], arc[4], arc[6], f"{check[2]}/{check[3]}",
                             check[5], check[4]])
        lines += ["Partition models in the top's timing", "~" * 36, "",
                  "A top's layout and sign-off time its partitions as their timing models. The top's derates",
                  "scale a partition model's delay arcs by 1.05 in both timers, and leave its setup and hold"]
        holding = [level for level in arcs if held_views[level]]
        if not holding:
            lines += ["checks as they are, so those checks lack the derate inside the partition. Flat timing of the",
                      "top covers it.", ""]
        elif len(holding) == len(arcs):
            lines += ["checks as they are. The partition views that these tops read hold the partition's own",
                      "derates in those checks, as the views' notes say, so the setup check above includes them.", ""]
        else:
            lines += ["checks as they are. The partition views of " + ", ".join(f"``{level}``" for level in holding),
                      "hold the partition's own derates in those checks. The other tops' views lack them, and flat",
                      "timing of those tops covers it.", ""]
        table(lines, ["Level", "Timer", "Arc", "No derate (ps)", "Top's derates (ps)", "Ratio",
                      "Setup check", "No derate (ps)", "Top's derates (ps)"], body)

    with open(arguments.rst, "w") as file:
        file.write("\n".join(lines))
    print(f"correlation: wrote {arguments.rst}")

    if failures:
        print(f"correlation: FAIL, {len(failures)} findings")
        return 1
    print(f"correlation: PASS, every group within {arguments.limit:.1f} ps of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
