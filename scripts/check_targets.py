#!/usr/bin/env python3
# Floorplan and scan target checks

import argparse
import fnmatch
import re
import sys

# Targets of the statement of work
PORT_UTIL_PCT = 56.0
CHANNEL_MAX_UM = 8.0
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE = 0.005
SLVT_MAX_PCT = 25.0
TOP_LAYER = {"lfu_port": 6, "lfu_top": 7}
FLUSH_UM = 0.1

# Targets of the ECO revision
ECO_BUDGET_PS = {"INPUT": 645.0, "OUTPUT": 590.0}
ECO_CELL_LIMIT = 1500
LEVEL_SKEW_PS = 30.0
CLOCK_PORTS = ("clk", "pclk")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PIN_SIDES = {
    "lfu_port": [("sch_*", "north"), ("*", "south")],
    "lfu_top": [("ing*", "west"), ("crd*", "west"), ("sch*", "north"),
                ("link_up*", "south"), ("apb_*", "south"), ("clk", "south"),
                ("rst_n", "south"), ("pclk", "south"), ("presetn", "south"),
                ("scan_*", "south")],
}

# Targets of release 1.1 for the top's final layout. The specification's
# Sizes section derives the floor of the top's load, slew and timing repair
# buffers from the base's routes, and the final layout may hold 1.2 times as
# many.
TOP_REPAIR_FLOOR = 375
TOP_REPAIR_MARGIN = 1.2
REPAIR_KINDS = ("load_slew", "repair")
BUFFER_KINDS = ("port", "load_slew", "repair", "hold", "clock", "scan_enable", "rebuilt")

# Bars of release 1.2 for the new base: release 1.1's figures, which the new
# base must not exceed while the targets above stay listed misses
OVERFLOW_BAR_1_2 = 46
REPAIR_BAR_1_2 = 1039

# Spare gates and their tie cells of the new base, counted apart from the
# top's own cells
SPARE_PREFIX = "spare_"

# Listed misses, keyed targets.LEVEL.CHECK with the check's spaces as
# underscores
PENDING = "signoff/pending"


class InputError(Exception):
    pass


results = []
pending = {}
level_name = "unknown"


def report(name, figure, ok, measured=True):
    # A measured miss that signoff/pending lists is open. A check that could
    # not measure fails whether listed or not.
    key = pending_key(name)
    outcome = "PASS" if ok else "OPEN" if measured and key in pending else "FAIL"
    results.append((name, outcome))
    listed = f"; listed as {key}" if outcome == "OPEN" else ""
    print(f"{outcome}  {name}: {figure}{listed}", flush=True)


def pending_key(name):
    return f"targets.{level_name}.{name.replace(' ', '_')}"


def read_pending(path):
    rows = {}
    for number, line in enumerate(open(path), 1):
        words = line.split(None, 1)
        if not words or words[0].startswith("#"):
            continue
        if len(words) < 2:
            raise InputError(f"{path} line {number} has no reason: {line.strip()}")
        rows[words[0]] = words[1].strip()
    return rows


def is_spare(name):
    return bare(name).startswith(SPARE_PREFIX)


def bare(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    if not match:
        raise InputError(f"unknown routing layer {layer}")
    return int(match.group(1))


# LEF: sites, masters, pins

def read_lef(paths):
    sites, masters = {}, {}
    for path in paths:
        macro = pin = site = layer = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = key != "END"
            elif key == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                masters[words[1]] = macro
            elif key == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and macro is not None and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "PIN" and macro is not None:
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER" and pin is not None:
                layer = words[1]
            elif key == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif key == "OBS":
                pin = None
            elif key == "END" and len(words) > 1:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    macro = None
                elif words[1] == site:
                    site = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return sites, masters


# DEF: die, rows, components, pins, nets, blockages

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS",
            "PROPERTYDEFINITIONS", "SCANCHAINS", "REGIONS", "GROUPS",
            "NONDEFAULTRULES", "FILLS", "STYLES", "PINPROPERTIES")
WIRE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "POLYGON")


def read_def(path, sites):
    text = open(path).read()
    tokens = []
    for token in re.findall(r'"[^"]*"|\S+', text):
        if token.endswith(";") and token != ";" and not token.endswith("\\;"):
            tokens += [token[:-1], ";"]
        else:
            tokens.append(token)
    design = {"units": None, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "wire_layers": set(), "blockages": [],
              "sections": set()}

    i = 0
    while i < len(tokens):
        key = tokens[i]
        if key in SECTIONS:
            if "scale" not in design:
                raise InputError(f"DEF has {key} before UNITS")
            design["sections"].add(key)
            i = i + 1 if key == "PROPERTYDEFINITIONS" else tokens.index(";", i) + 1
            body = []
            while not (tokens[i] == "END" and tokens[i + 1] == key):
                j = tokens.index(";", i)
                body.append(tokens[i:j])
                i = j + 1
            i += 2
            reader = SECTION_READERS.get(key)
            if reader:
                for statement in body:
                    reader(design, statement)
            continue
        if key == "END":
            break
        j = tokens.index(";", i)
        statement = tokens[i:j]
        i = j + 1
        if key == "DESIGN":
            design["name"] = statement[1]
        elif key == "UNITS":
            design["units"] = float(statement[3])
            design["scale"] = 1.0 / design["units"]
        elif key == "DIEAREA":
            points = numbers_in(statement)
            xs, ys = points[0::2], points[1::2]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif key == "ROW":
            design["rows"].append(statement)

    if not design["units"]:
        raise InputError("DEF has no UNITS")
    scale = design["scale"]
    if design["die"] is None:
        raise InputError("DEF has no DIEAREA")
    design["die"] = tuple(v * scale for v in design["die"])
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in design["sections"]:
            raise InputError(f"DEF has no {section} section")
    if not design["rows"]:
        raise InputError("DEF has no ROW")
    boxes = []
    for row in design["rows"]:
        site, x, y = row[2], float(row[3]) * scale, float(row[4]) * scale
        if site not in sites:
            raise InputError(f"row site {site} is in no LEF")
        width, height = sites[site]
        count_x = int(row[7]) if len(row) > 8 and row[6] == "DO" else 1
        count_y = int(row[9]) if len(row) > 8 and row[6] == "DO" else 1
        boxes.append((x, y, x + count_x * width, y + count_y * height))
    design["row_boxes"] = boxes
    design["core"] = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                      max(b[2] for b in boxes), max(b[3] for b in boxes))
    return design


def numbers_in(statement):
    return [float(t) for t in statement if re.fullmatch(r"-?\d+(\.\d+)?", t)]


def after(statement, keys):
    for index, token in enumerate(statement[:-1]):
        if token in keys:
            yield index, token


def read_component(design, statement):
    name, master = statement[1], statement[2]
    component = {"master": master, "location": None, "orient": None, "halo": None}
    for index, token in after(statement, ("PLACED", "FIXED", "COVER", "HALO")):
        if token == "HALO":
            values = statement[index + 1:index + 6]
            if values[0] == "SOFT":
                values = values[1:]
            component["halo"] = tuple(float(v) * design["scale"] for v in values[:4])
        elif statement[index - 1] == "+":
            x, y = float(statement[index + 2]), float(statement[index + 3])
            component["location"] = (x * design["scale"], y * design["scale"])
            component["orient"] = statement[index + 5]
    design["components"][name] = component


def read_pin(design, statement):
    pin = {"net": None, "direction": "INPUT", "use": "SIGNAL", "location": None,
           "layers": [], "shape": None}
    for index, token in after(statement, ("NET", "DIRECTION", "USE", "LAYER",
                                          "PLACED", "FIXED", "COVER")):
        if statement[index - 1] != "+":
            continue
        value = statement[index + 1]
        if token == "NET":
            pin["net"] = value
        elif token == "DIRECTION":
            pin["direction"] = value
        elif token == "USE":
            pin["use"] = value
        elif token == "LAYER":
            pin["layers"].append(value)
            if pin["shape"] is None:
                pin["shape"] = [float(v) * design["scale"] for v in numbers_in(statement[index:index + 12])[:4]]
        elif pin["location"] is None:
            x, y = float(statement[index + 2]), float(statement[index + 3])
            pin["location"] = (x * design["scale"], y * design["scale"])
            pin["orient"] = statement[index + 5]
    if pin["location"] and pin["shape"]:
        x0, y0, x1, y1 = pin["shape"]
        corners = [turn(x, y, pin["orient"]) for x, y in ((x0, y0), (x1, y1))]
        xs = [pin["location"][0] + x for x, _ in corners]
        ys = [pin["location"][1] + y for _, y in corners]
        pin["shape"] = (min(xs), min(ys), max(xs), max(ys))
    elif pin["location"]:
        pin["shape"] = pin["location"] * 2
    design["pins"][statement[1]] = pin


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y),
            "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}[orient]


def read_net(design, statement):
    connections = []
    i = 2
    while i < len(statement) and statement[i] == "(":
        close = statement.index(")", i)
        inst, pin = statement[i + 1], statement[i + 2]
        connections.append((None if inst == "PIN" else inst, pin))
        i = close + 1
    design["nets"][statement[1]] = connections
    wiring = [index for index, token in after(statement[i:], ("ROUTED", "FIXED", "COVER", "NOSHIELD"))
              if statement[i + index - 1] == "+"]
    design.setdefault("routes", {})[statement[1]] = tuple(statement[i + wiring[0]:]) if wiring else ()
    read_wires(design, statement[i:])


def read_wires(design, statement):
    for index, token in after(statement, WIRE_KEYS):
        if token == "NEW" or statement[index - 1] == "+":
            design["wire_layers"].add(statement[index + 1])


def read_blockage(design, statement):
    if statement[1] != "PLACEMENT" or "PARTIAL" in statement:
        return
    for index, _ in after(statement, ("RECT",)):
        values = [float(v) * design["scale"] for v in numbers_in(statement[index:index + 9])]
        x0, y0, x1, y1 = values[:4]
        design["blockages"].append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


SECTION_READERS = {
    "COMPONENTS": read_component,
    "PINS": read_pin,
    "NETS": read_net,
    "SPECIALNETS": read_wires,
    "BLOCKAGES": read_blockage,
}


# Flow settings: plain make assignments

def read_config(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*([:?+]?)=\s*(.*?)\s*(#.*)?$", line)
            if not match:
                continue
            name, kind, value = match.group(1), match.group(2), match.group(3)
            if kind == "?" and name in settings:
                continue
            settings[name] = f"{settings.get(name, '')} {value}".strip() if kind == "+" else value
    return settings


# Geometry

def box(component, masters):
    x, y = component["location"]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def covered(target, rects):
    # Round to well below a database unit, or sums of sizes leave false slivers
    x0, y0, x1, y1 = target = [round(v, 6) for v in target]
    rects = [[round(v, 6) for v in r] for r in rects]
    if x1 - x0 <= 0 or y1 - y0 <= 0:
        return True
    xs = sorted({x0, x1} | {min(max(r[c], x0), x1) for r in rects for c in (0, 2)})
    ys = sorted({y0, y1} | {min(max(r[c], y0), y1) for r in rects for c in (1, 3)})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            xm, ym = (xa + xb) / 2, (ya + yb) / 2
            if not any(r[0] <= xm <= r[2] and r[1] <= ym <= r[3] for r in rects):
                return False
    return True


def pin_point(px, py, width, height, orient):
    return {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py),
            "FS": (px, height - py), "W": (height - py, px), "E": (py, width - px),
            "FW": (py, px), "FE": (height - py, width - px)}[orient]


def edge_of(shape, die):
    distances = {"west": shape[0] - die[0], "east": die[2] - shape[2],
                 "south": shape[1] - die[1], "north": die[3] - shape[3]}
    side = min(distances, key=distances.get)
    return side, distances[side]


def perimeter_position(location, side, die):
    x, y = location[0] - die[0], location[1] - die[1]
    width, height = die[2] - die[0], die[3] - die[1]
    return {"west": y, "north": height + x, "east": height + width + (height - y),
            "south": 2 * height + width + (width - x)}[side]


# Checks

def check_utilization(design, masters, minimum):
    cells = spares = macros = 0.0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"].startswith("BLOCK"):
            macros += width * height
        elif master["class"].startswith("CORE") and "SPACER" not in master["class"]:
            if is_spare(name):
                spares += width * height
            else:
                cells += width * height
    core = design["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    percent = 100.0 * (cells + spares + macros) / core_area
    spare_area = f"spare cells {spares:.0f} um2, " if spares else ""
    figure = (f"{percent:.2f}% (cells {cells:.0f} um2, {spare_area}macros {macros:.0f} um2, "
              f"core {core_area:.0f} um2)")
    if minimum is None:
        report("utilization", figure + ", no bar at this level", True)
    else:
        report("utilization", f"{figure}, bar {minimum:g}%", percent >= minimum)


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def meets(a, b):
    x0, y0, x1, y1 = overlap(a, b)
    return x1 > x0 and y1 > y0


def check_keepouts(design, masters, settings):
    # Rows cut around a macro, halos and placement blockages all keep cells out
    halos_x, halos_y = [], []
    for name in ("MACRO_PLACE_HALO", "MACRO_BLOCKAGE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        values = [float(v) for v in settings.get(name, "").split()]
        if values and not name.endswith("_Y"):
            halos_x.append(values[0])
        if values and not name.endswith("_X"):
            halos_y.append(values[-1])
    if not halos_x or not halos_y:
        report("keepouts", "flow settings give no macro halo in x and y", False)
        return
    halo_x, halo_y = max(halos_x), max(halos_y)
    macros = {name: box(c, masters) for name, c in design["components"].items()
              if masters[c["master"]]["class"].startswith("BLOCK")}
    guards = list(design["blockages"]) + list(macros.values())
    for name, c in design["components"].items():
        if name in macros and c["halo"]:
            x0, y0, x1, y1 = macros[name]
            left, bottom, right, top = c["halo"]
            guards.append((x0 - left, y0 - bottom, x1 + right, y1 + top))
    missing = []
    for name, (x0, y0, x1, y1) in sorted(macros.items()):
        zone = overlap((x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y), design["core"])
        pieces = [overlap(zone, row) for row in design["row_boxes"] if meets(zone, row)]
        near = [guard for guard in guards if meets(zone, guard)]
        if not all(covered(piece, near) for piece in pieces):
            missing.append(bare(name))
    figure = f"{len(macros)} macros, halo {halo_x:g} x {halo_y:g} um from the flow settings"
    if missing:
        figure += ", cells may be placed beside " + ", ".join(missing[:5])
    report("keepouts", figure, bool(macros) and not missing)


def check_pin_sides(design, level, eco):
    rules = list(PIN_SIDES[level])
    if eco:
        rules = [("sch*", "east") if rule[0] == "sch*" else rule for rule in rules]
    die = design["die"]
    wrong = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        count += 1
        want = next((side for pattern, side in rules if fnmatch.fnmatchcase(bare(name), pattern)), None)
        if pin["location"] is None:
            wrong.append(f"{bare(name)} unplaced")
            continue
        side, distance = edge_of(pin["shape"], die)
        if want is None or side != want or distance > FLUSH_UM:
            wrong.append(f"{bare(name)} on {side}" + (f" (wants {want})" if want else ""))
    figure = f"{count} signal pins"
    if wrong:
        figure += f", {len(wrong)} misplaced: " + ", ".join(wrong[:6])
    report("pin sides", figure, count > 0 and not wrong)


def check_macros_port(design, masters):
    core = design["core"]
    east, west, wrong = [], [], []
    for name, c in sorted(design["components"].items()):
        if not masters[c["master"]]["class"].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = box(c, masters)
        if c["master"] != "fakeregfile_128x64":
            wrong.append(f"{name} is a {c['master']}")
        elif abs(core[2] - x1) <= FLUSH_UM and c["orient"] == "N":
            east.append(name)
        elif abs(x0 - core[0]) <= FLUSH_UM and c["orient"] == "FN":
            west.append(name)
        else:
            wrong.append(f"{name} {c['orient']} {x0 - core[0]:.2f} um from west, "
                         f"{core[2] - x1:.2f} um from east")
    figure = f"east R0 {len(east)}, west MY {len(west)}"
    if wrong:
        figure += ", wrong: " + "; ".join(wrong[:5])
    report("macros", figure, len(east) == 3 and len(west) == 2 and not wrong)


def partitions(design, masters):
    found = [(name, c) for name, c in design["components"].items() if c["master"] == "lfu_port"]
    return sorted(found, key=lambda item: box(item[1], masters)[0])


def check_channels(design, masters):
    parts = partitions(design, masters)
    names = [bare(name) for name, _ in parts]
    boxes = [box(c, masters) for _, c in parts]
    gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
    problems = []
    if names != [f"u_port{n}" for n in range(4)]:
        problems.append("west to east: " + " ".join(names))
    if len({c["orient"] for _, c in parts}) > 1:
        problems.append("orientations differ")
    if len({b[1] for b in boxes}) > 1:
        problems.append("not in one row")
    figure = "channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, bar {CHANNEL_MAX_UM:g}"
    if problems:
        figure += "; " + "; ".join(problems)
    report("channels", figure, len(parts) == 4 and not problems
           and all(0 <= gap <= CHANNEL_MAX_UM for gap in gaps))


def check_outline(design):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    report("outline", f"{x1 - x0:.3f} x {y1 - y0:.3f} um, ratio {ratio:.4f}",
           abs(ratio / OUTLINE_RATIO - 1) <= OUTLINE_TOLERANCE)


def check_pin_order_top(design, masters):
    pins = {bare(name): pin for name, pin in design["pins"].items()}
    problems, worst = [], 0.0
    for name, c in partitions(design, masters):
        number = int(re.search(r"\d+$", name).group())
        lef = masters["lfu_port"]
        x0, y0, x1, _ = box(c, masters)
        top_order, block_order = [], []
        for pin_name, pin in sorted(pins.items()):
            if not pin_name.startswith(f"sch{number}_") or pin["location"] is None:
                continue
            inner = "sch_" + pin_name[len(f"sch{number}_"):]
            rects = lef["pins"].get(inner, {}).get("rects")
            if not rects:
                problems.append(f"{inner} not on the partition")
                continue
            _, rx0, ry0, rx1, ry1 = rects[0]
            px, _ = pin_point((rx0 + rx1) / 2, (ry0 + ry1) / 2, *lef["size"], c["orient"])
            x = pin["location"][0]
            if not x0 <= x <= x1:
                problems.append(f"{pin_name} not over {bare(name)}")
            worst = max(worst, abs(x - (x0 + px)))
            top_order.append((x, pin_name))
            block_order.append((x0 + px, pin_name))
        if not top_order:
            problems.append(f"no sch{number}_ pins")
        elif [p for _, p in sorted(top_order)] != [p for _, p in sorted(block_order)]:
            problems.append(f"sch{number}_ order differs from {bare(name)}")
    figure = f"largest offset from the partition's pin {worst:.2f} um"
    if problems:
        figure += "; " + "; ".join(problems[:5])
    report("pin order", figure, not problems)


def check_pin_order_eco(design, base):
    def order(layout):
        located = [(perimeter_position(p["location"], edge_of(p["shape"], layout["die"])[0],
                                       layout["die"]), bare(name))
                   for name, p in layout["pins"].items()
                   if fnmatch.fnmatchcase(bare(name), "sch*") and p["location"]]
        return [name for _, name in sorted(located)]
    now, before = order(design), order(base)
    moved = sum(1 for a, b in zip(now, before) if a != b) + abs(len(now) - len(before))
    report("pin order", f"{len(now)} scheduler pins, {moved} out of the base order",
           bool(now) and moved == 0)


def check_other_pins(design, base):
    def held(layout):
        return {bare(name): (pin["layers"], pin["location"], pin.get("orient"), pin["shape"])
                for name, pin in layout["pins"].items() if not fnmatch.fnmatchcase(bare(name), "sch*")}
    now, before = held(design), held(base)
    changed = sorted(name for name in before.keys() | now.keys() if now.get(name) != before.get(name))
    figure = f"{len(now)} pins besides the scheduler's, {len(changed)} differ from the base"
    if changed:
        figure += ": " + ", ".join(changed[:6])
    report("other pins", figure, bool(now) and not changed)


def check_same_pins(design, base):
    def signal(layout):
        return {bare(name): (pin["layers"], pin["location"], pin.get("orient"), pin["shape"])
                for name, pin in layout["pins"].items() if bare(name) not in ("VDD", "VSS")}
    now, before = signal(design), signal(base)
    changed = sorted(name for name in before.keys() | now.keys() if now.get(name) != before.get(name))
    figure = f"{len(now)} signal pins, {len(changed)} differ from the other grade's in name, layer, place or shape"
    if changed:
        figure += ": " + ", ".join(changed[:6])
    report("same pins", figure, bool(now) and not changed)


def physical(masters, master):
    return masters[master]["class"].startswith(PHYSICAL_CLASSES)


def check_disturbed(design, base, masters):
    def logic(layout):
        return {name: c for name, c in layout["components"].items()
                if not physical(masters, c["master"]) and not is_spare(name)}
    now, before = logic(design), logic(base)
    added = [name for name in now if name not in before]
    removed = [name for name in before if name not in now]
    resized = [name for name in now if name in before and now[name]["master"] != before[name]["master"]]
    moved = [name for name in now if name in before and
             (now[name]["location"], now[name]["orient"]) != (before[name]["location"], before[name]["orient"])]
    total = len(added) + len(resized) + len(moved)
    fill_now = {name for name, c in design["components"].items() if physical(masters, c["master"])}
    fill_before = {name for name, c in base["components"].items() if physical(masters, c["master"])}
    figure = (f"{len(added)} added, {len(resized)} resized, {len(moved)} moved, {total} in all, "
              f"bar {ECO_CELL_LIMIT}; {len(removed)} removed; physical cells apart: "
              f"{len(fill_now - fill_before)} added, {len(fill_before - fill_now)} removed")
    spares_now = {name for name in design["components"] if is_spare(name)}
    spares_before = {name for name in base["components"] if is_spare(name)}
    if spares_now or spares_before:
        figure += (f"; spare cells apart: {len(spares_now)}, {len(spares_now - spares_before)} added, "
                   f"{len(spares_before - spares_now)} removed")
    if removed:
        figure += ": " + ", ".join(bare(name) for name in removed[:5])
    report("disturbed cells", figure, total <= ECO_CELL_LIMIT and not removed)


def clock_tree(design, masters):
    # Follow each clock from its port through buffers, inverters and clock
    # gates; every other cell pin that it reaches is a sink
    netlist = Netlist(design, masters)
    cells, sinks, seen = {}, {}, set()
    todo = [(netlist.pin_net.get((None, port)), port) for port in CLOCK_PORTS
            if (None, port) in netlist.pin_net]
    while todo:
        net, driver = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for inst, pin in design["nets"][net]:
            if inst is None or pin in netlist.signal_pins(inst, "OUTPUT"):
                continue
            c = design["components"][inst]
            place = (c["master"], c["location"], c["orient"], driver)
            master_pins = netlist.master(inst)["pins"]
            outputs = netlist.signal_pins(inst, "OUTPUT")
            if "GCLK" in master_pins and pin == "CLK":
                out = "GCLK"
            elif len(netlist.signal_pins(inst, "INPUT")) == 1 and len(outputs) == 1:
                out = outputs[0]
            else:
                sinks[(inst, pin)] = place
                continue
            cells[inst] = place
            todo.append((netlist.pin_net.get((inst, out)), inst))
    return cells, sinks, seen


def check_clock_tree(design, base, masters):
    cells, sinks, nets = clock_tree(design, masters)
    base_cells, base_sinks, base_nets = clock_tree(base, masters)
    routes, base_routes = design.get("routes", {}), base.get("routes", {})
    wire_changes = sorted(bare(net) for net in nets | base_nets if routes.get(net) != base_routes.get(net))
    cell_changes = sorted(bare(name) for name in cells.keys() | base_cells.keys()
                          if cells.get(name) != base_cells.get(name))
    sink_changes = sorted(f"{bare(inst)}/{pin}" for inst, pin in sinks.keys() | base_sinks.keys()
                          if sinks.get((inst, pin)) != base_sinks.get((inst, pin)))
    flops = sum(1 for inst, _ in sinks if netlist_is_core(design, masters, inst))
    figure = (f"{len(cells)} buffers, inverters and gates, {len(sinks)} sinks ({flops} in cells), "
              f"{len(nets)} nets, {len(cell_changes)} cells, {len(sink_changes)} sinks and "
              f"{len(wire_changes)} nets' wiring differ from the base")
    if cell_changes or sink_changes or wire_changes:
        figure += ": " + ", ".join((cell_changes + sink_changes + wire_changes)[:6])
    report("clock tree", figure, bool(base_cells) and bool(sinks) and not cell_changes and not sink_changes
           and not wire_changes)


def netlist_is_core(design, masters, inst):
    return masters[design["components"][inst]["master"]]["class"].startswith("CORE")


# Port budgets as the timer wrote them

def read_port_delays(path):
    delays = {}
    pattern = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*?)\[get_ports \{([^}]*)\}\]\s*$")
    for line in open(path):
        match = pattern.match(line.strip())
        if not match:
            continue
        kind, value, options, names = match.group(1), float(match.group(2)), match.group(3), match.group(4)
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        for name in names.split():
            for side in sides:
                delays.setdefault((kind, name), {}).setdefault(side, []).append(value)
    return delays


def check_budgets(design, path):
    delays = read_port_delays(path)
    problems, count = [], 0
    for name, pin in sorted(design["pins"].items()):
        name = bare(name)
        if not fnmatch.fnmatchcase(name, "sch*"):
            continue
        count += 1
        kind = "input" if pin["direction"] == "INPUT" else "output"
        budget = ECO_BUDGET_PS[pin["direction"]]
        given = delays.get((kind, name), {})
        if not given.get("max") or min(given["max"]) < budget or not given.get("min") or max(given["min"]) > 0:
            problems.append(f"{name} {kind} {given or 'none'}")
    figure = (f"{count} scheduler ports, input {ECO_BUDGET_PS['INPUT']:g} ps and output "
              f"{ECO_BUDGET_PS['OUTPUT']:g} ps wanted")
    if problems:
        figure += f", {len(problems)} short: " + "; ".join(problems[:4])
    report("budgets", figure, count > 0 and not problems)


def check_route(bus_path, port_sdc):
    # The partition's budgets hold the route R: the ECO's budgets + R + 30 ps
    budgets = {}
    for line in open(port_sdc):
        match = re.match(r"\s*set_(input|output)_delay\s.*-max\s+([\d.]+)\s+\[get_ports \{sch_(req|rsp)_", line)
        if match:
            budgets[match.group(1)] = float(match.group(2))
    if set(budgets) != {"input", "output"}:
        raise InputError(f"no scheduler budgets in {port_sdc}")
    limit = {"request": budgets["input"] - ECO_BUDGET_PS["INPUT"] - LEVEL_SKEW_PS,
             "response": budgets["output"] - ECO_BUDGET_PS["OUTPUT"] - LEVEL_SKEW_PS}
    worst = {}
    for line in open(bus_path):
        match = re.match(r"bus: [^,]+, (u_port\d) (request|response) ([\d.]+) ps at (\S+)", line)
        if match:
            key = (match.group(1), match.group(2))
            worst[key] = max(worst.get(key, 0.0), float(match.group(3)))
    if {part for part, _ in worst} != {f"u_port{n}" for n in range(4)} or len(worst) != 8:
        raise InputError(f"{bus_path} does not give both directions of four partitions")
    over = [f"{part} {kind} {delay:.1f} ps" for (part, kind), delay in sorted(worst.items()) if delay > limit[kind]]
    figure = (f"u_port0 request {worst[('u_port0', 'request')]:.1f} ps and response "
              f"{worst[('u_port0', 'response')]:.1f} ps, R {limit['request']:g} and {limit['response']:g} ps "
              f"from the partition's budgets")
    if over:
        figure += "; over R: " + ", ".join(over)
    report("route", figure, not over)


def check_layers(design, settings, level):
    limit = TOP_LAYER[level]
    problems = []
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            problems.append(f"{name} not set")
    if "MAX_ROUTING_LAYER" in settings and layer_number(settings["MAX_ROUTING_LAYER"]) > limit:
        problems.append(f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}")
    used = {layer for layer in design["wire_layers"] if re.fullmatch(r"M\d+", layer)}
    used |= {layer for p in design["pins"].values() for layer in p["layers"]}
    high = sorted((layer for layer in used if layer_number(layer) > limit), key=layer_number)
    if high:
        problems.append("wires or pins on " + " ".join(high))
    top = max(used, key=layer_number) if used else "none"
    figure = (f"settings {settings.get('MIN_ROUTING_LAYER', '?')} to "
              f"{settings.get('MAX_ROUTING_LAYER', '?')}, highest wire or pin {top}, bar M{limit}")
    if problems:
        figure += "; " + "; ".join(problems)
    report("layers", figure, not problems)


def check_slvt(design, masters):
    cells = slvt = 0
    for name, c in design["components"].items():
        kind = masters[c["master"]]["class"]
        if kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind and not is_spare(name):
            cells += 1
            slvt += c["master"].endswith("_SL")
    percent = 100.0 * slvt / cells if cells else 100.0
    report("slvt", f"{slvt} of {cells} cells, {percent:.2f}%, bar {SLVT_MAX_PCT:g}%",
           cells > 0 and percent <= SLVT_MAX_PCT)


# Scan chains traced through the nets

class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.pin_net, self.roots = {}, {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.pin_net[connection] = net

    def master(self, inst):
        return self.masters[self.design["components"][inst]["master"]]

    def signal_pins(self, inst, direction):
        return [name for name, pin in self.master(inst)["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == direction]

    def is_scan_flop(self, inst):
        return {"SI", "SE"} <= self.master(inst)["pins"].keys()

    def is_partition(self, inst):
        return self.design["components"][inst]["master"] == "lfu_port"

    def through(self, inst, pin):
        # Buffers, inverters and delay cells pass the chain and the clock
        inputs, outputs = self.signal_pins(inst, "INPUT"), self.signal_pins(inst, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1 and pin == inputs[0]:
            return self.pin_net.get((inst, outputs[0]))
        return None

    def scan_stops(self, net):
        stops, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design["nets"][net]:
                if inst is None:
                    if bare(pin).startswith("scan_out"):
                        stops.append((None, pin))
                elif self.is_partition(inst):
                    if bare(pin).startswith("scan_in"):
                        stops.append((inst, pin))
                elif pin == "SI" and self.is_scan_flop(inst):
                    stops.append((inst, pin))
                else:
                    todo.append(self.through(inst, pin))
        return stops

    def clock_root(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        if net not in self.roots:
            self.roots[net] = self.trace_clock(net)
        return self.roots[net]

    def trace_clock(self, net):
        for _ in range(200):
            if net is None:
                return "unconnected"
            drivers = [(i, p) for i, p in self.design["nets"][net]
                       if (i is None and self.design["pins"][p]["direction"] == "INPUT")
                       or (i is not None and p in self.signal_pins(i, "OUTPUT"))]
            if len(drivers) != 1:
                return f"{len(drivers)} drivers"
            driver, pin = drivers[0]
            if driver is None:
                return bare(pin)
            inputs = self.signal_pins(driver, "INPUT")
            if "CLK" in inputs and "GCLK" in self.master(driver)["pins"]:
                net = self.pin_net.get((driver, "CLK"))
            elif len(inputs) == 1:
                net = self.pin_net.get((driver, inputs[0]))
            else:
                return self.design["components"][driver]["master"]
        return "a loop"


def check_chains(design, masters, level):
    netlist = Netlist(design, masters)
    flops = {name for name in design["components"] if netlist.is_scan_flop(name)}
    ports = sorted((bare(name) for name in design["pins"] if bare(name).startswith("scan_in")),
                   key=lambda name: int(re.search(r"\d+", name).group()))
    wanted = 4 if level == "lfu_port" else 19
    problems, lengths, seen, all_segments = [], [], {}, []
    for port in ports:
        bit = int(re.search(r"\d+", port).group())
        net = netlist.pin_net.get((None, next(n for n in design["pins"] if bare(n) == port)))
        chain, segments, end = [], [], None
        for _ in range(len(flops) + 64):
            stops = netlist.scan_stops(net)
            if len(stops) != 1:
                end = f"{'a break' if not stops else 'a fork'} after {bare(chain[-1]) if chain else port}"
                break
            inst, pin = stops[0]
            if inst is None:
                end = bare(pin)
                break
            if pin == "SI":
                chain.append(inst)
                out = "QN" if "QN" in netlist.master(inst)["pins"] else "Q"
                net = netlist.pin_net.get((inst, out))
            else:
                segments.append(f"{bare(inst)}/{pin}")
                net = netlist.pin_net.get((inst, pin.replace("scan_in", "scan_out")))
        else:
            end = "a loop"
        all_segments += segments
        for inst in chain:
            seen[inst] = seen.get(inst, 0) + 1
        lengths.append(len(chain))
        if end != f"scan_out[{bit}]":
            problems.append(f"{port} ends at {end}")
        if level == "lfu_top":
            clocks = {netlist.clock_root(inst) for inst in chain}
            if bit < 16 and (len(segments) != 1 or chain):
                problems.append(f"{port} holds {len(segments)} partition chains and {len(chain)} flops")
            elif bit >= 16 and not chain:
                problems.append(f"{port} holds no flops")
            elif bit >= 16 and (segments or clocks != {"clk" if bit < 18 else "pclk"}):
                problems.append(f"{port} clocks {' '.join(sorted(clocks))}, partitions {len(segments)}")
        elif {netlist.clock_root(inst) for inst in chain} - {"clk"}:
            problems.append(f"{port} has flops off clk")
    off = len(flops - seen.keys())
    twice = sum(1 for count in seen.values() if count > 1)
    if len(ports) != wanted:
        problems.append(f"{len(ports)} scan inputs, {wanted} wanted")
    if level == "lfu_top" and len(set(all_segments)) != 16:
        problems.append(f"{len(set(all_segments))} distinct partition chains, 16 wanted")
    if off or twice:
        problems.append(f"{off} scan flops on no chain, {twice} on several")
    top_flops = sum(lengths[16:]) if level == "lfu_top" else sum(lengths)
    figure = (f"{len(ports)} chains, {len(flops)} scan flops, lengths "
              f"{min(lengths, default=0)} to {max(lengths, default=0)}")
    if level == "lfu_top":
        figure = (f"{len(ports)} chains, {len(flops)} scan flops, top chains "
                  f"{', '.join(str(n) for n in lengths[16:])} ({top_flops} flops)")
    if problems:
        figure += "; " + "; ".join(problems[:6])
    report("chains", figure, not problems and bool(flops))


# Global route verdict: overflow of the last route, which detailed routing
# starts from, as the route judge writes it

LAST_ROUTE = re.compile(r"grt: last route: (\d+) gcell edges over the adjusted capacity by (\d+) tracks( \(.*\))?$")


def check_global_route(path, aim):
    try:
        lines = [line.rstrip("\n") for line in open(path)]
    except (OSError, UnicodeDecodeError) as error:
        report("global route", f"{type(error).__name__}: {error}", False, measured=False)
        return
    found = [line for line in lines if line.startswith("grt: last route:")]
    if len(found) != 1:
        report("global route", f"{len(found)} last-route lines in {path}, expected 1", False, measured=False)
        return
    match = LAST_ROUTE.match(found[0])
    if not match:
        report("global route", f"can't be read: {found[0]}", False, measured=False)
        return
    edges, tracks = int(match.group(1)), int(match.group(2))
    report("global route", f"{edges} gcell edges over the adjusted capacity by {tracks} tracks on the last route, bar 0",
           edges == 0 and tracks == 0)
    report("global route 1.2", f"{edges} gcell edges on the last route, bar {aim} of release 1.2",
           edges <= aim)


# Added cells by kind and repair buffers by class of net

def read_buffer_classes(path):
    kinds, classes = {}, {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        # Lines of single nets and of overflowing edges are extras
        if not words or words[0].startswith("#") or words[0] in ("net", "edge", "edges"):
            continue
        try:
            if words[0] == "kind" and len(words) == 3 and words[1] in BUFFER_KINDS and words[1] not in kinds:
                kinds[words[1]] = int(words[2])
                continue
            keys = ["nets", "buffered", "load_slew", "repair", "floor", "hold", "port", "hpwl", "longest", "routed"]
            if words[0] == "class" and len(words) == 22 and words[2::2] == keys and words[1] not in classes:
                values = dict(zip(keys, words[3::2]))
                classes[words[1]] = {key: float(value) if key in ("hpwl", "longest", "routed") else int(value)
                                     for key, value in values.items()}
                continue
        except ValueError:
            pass
        raise InputError(f"line {number} can't be read: {line.strip()}")
    missing = [kind for kind in REPAIR_KINDS if kind not in kinds]
    if missing:
        raise InputError(f"no kind line for {' and '.join(missing)}")
    if not classes:
        raise InputError("no class lines")
    return kinds, classes


def check_repair_buffers(path, spares, floor, aim):
    try:
        kinds, classes = read_buffer_classes(path)
    except (OSError, InputError, UnicodeDecodeError) as error:
        report("repair buffers", f"{type(error).__name__}: {error}", False, measured=False)
        return
    total = sum(kinds[kind] for kind in REPAIR_KINDS)
    derived = ""
    if floor == "classes":
        floor = sum(c["floor"] for c in classes.values())
        derived = " on these routes"
    bar = floor * TOP_REPAIR_MARGIN
    by_class = sorted(((c["load_slew"] + c["repair"], name) for name, c in classes.items()), reverse=True)
    apart = f"; {spares} spare cells apart" if spares else ""
    report("repair buffers", f"load_slew {kinds['load_slew']} + repair {kinds['repair']} = {total}, "
           f"floor {floor}{derived}, bar {bar:g}; classes hold {sum(n for n, _ in by_class)}{apart}",
           total <= round(bar, 6))
    if aim is not None:
        report("repair buffers 1.2", f"{total} load, slew and repair buffers, bar {aim} of release 1.2",
               total <= aim)
    added = ", ".join(f"{kind} {kinds[kind]}" for kind in BUFFER_KINDS if kind in kinds)
    print(f"      added cells by kind: {added}{apart}", flush=True)
    for count, name in by_class:
        c = classes[name]
        print(f"      {name}: load_slew {c['load_slew']} + repair {c['repair']} = {count}, nets {c['nets']}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--config", nargs="+", required=True, help="the flow's config.mk")
    parser.add_argument("--min-util", type=float, help="utilization bar in percent (partition: 56)")
    parser.add_argument("--eco", metavar="BASE_DEF", help="ECO revision: scheduler pins east, in the base order, "
                        "the other pins, the clock tree and all but 1,500 cells as in the base")
    parser.add_argument("--budgets", metavar="SDC", help="ECO revision: the timer's constraints, for the scheduler budgets")
    parser.add_argument("--eco-budgets", nargs=2, type=float, metavar=("IN_PS", "OUT_PS"),
                        help=f"ECO revision: the scheduler budgets wanted (default {ECO_BUDGET_PS['INPUT']:g} "
                        f"and {ECO_BUDGET_PS['OUTPUT']:g} ps)")
    parser.add_argument("--bus", nargs=2, metavar=("REPORT", "PORT_SDC"),
                        help="ECO revision: the bus delay report, against the route R in the partition's budgets")
    parser.add_argument("--same-pins", metavar="OTHER_DEF",
                        help="another grade of the same level: every signal pin as in its layout")
    parser.add_argument("--grt-verdict", metavar="LOG", help="global route verdict: no overflow on the last route")
    parser.add_argument("--buffer-classes", metavar="REPORT",
                        help="added cells by kind: load, slew and timing repair buffers within the bar")
    parser.add_argument("--level", help="the level's name in the listed misses (default: the DEF's design)")
    parser.add_argument("--overflow-aim", type=int, default=OVERFLOW_BAR_1_2,
                        help=f"edges that the last global route may overflow (default {OVERFLOW_BAR_1_2})")
    parser.add_argument("--repair-floor", default=str(TOP_REPAIR_FLOOR),
                        help=f"floor of the load, slew and repair buffers, or 'classes' for the sum of the "
                        f"classes' floors on the layout's own routes (default {TOP_REPAIR_FLOOR})")
    parser.add_argument("--repair-aim", default=str(REPAIR_BAR_1_2),
                        help=f"bar of release 1.2 for those buffers, or 'none' (default {REPAIR_BAR_1_2})")
    parser.add_argument("--pending", metavar="FILE", default=PENDING,
                        help=f"listed misses, keyed targets.LEVEL.CHECK (default {PENDING})")
    args = parser.parse_args()
    global level_name

    try:
        sites, masters = read_lef(args.lef)
        design = read_def(args.def_file, sites)
        settings = read_config(args.config)
        level = design.get("name")
        if level not in TOP_LAYER:
            raise InputError(f"design {level} is neither lfu_port nor lfu_top")
        pending.update(read_pending(args.pending))
        unknown = {c["master"] for c in design["components"].values()} - masters.keys()
        if unknown:
            raise InputError("masters in no LEF: " + " ".join(sorted(unknown)[:5]))
        unplaced = [name for name, c in design["components"].items() if c["location"] is None]
        if unplaced:
            raise InputError(f"{len(unplaced)} components unplaced, {unplaced[0]} first")

        # Take the core as the rows and the macros that stand in it. A macro
        # column as tall as the core leaves no row reaching that edge.
        for c in design["components"].values():
            if masters[c["master"]]["class"].startswith("BLOCK"):
                x0, y0, x1, y1 = box(c, masters)
                core = design["core"]
                design["core"] = (min(core[0], x0), min(core[1], y0), max(core[2], x1), max(core[3], y1))
        base = read_def(args.eco, sites) if args.eco else None
        other = read_def(args.same_pins, sites) if args.same_pins else None
        for path in [args.budgets] + (args.bus or []):
            if path:
                open(path).close()
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  input: {type(error).__name__}: {error}")
        return 2

    level_name = args.level or level
    if args.eco_budgets:
        ECO_BUDGET_PS["INPUT"], ECO_BUDGET_PS["OUTPUT"] = args.eco_budgets
    print(f"checking {level} in {args.def_file}", flush=True)
    spares = sorted(name for name in design["components"] if is_spare(name))
    ties = sum(1 for name in spares if design["components"][name]["master"].startswith("TIE"))
    print(f"spare cells: {len(spares)} ({len(spares) - ties} gates, {ties} tie cells), counted apart", flush=True)
    minimum = args.min_util if args.min_util is not None else (PORT_UTIL_PCT if level == "lfu_port" else None)
    try:
        check_utilization(design, masters, minimum)
        check_keepouts(design, masters, settings)
        check_pin_sides(design, level, base is not None)
        if level == "lfu_port":
            check_macros_port(design, masters)
        else:
            check_outline(design)
            check_channels(design, masters)
            if base:
                check_pin_order_eco(design, base)
                check_other_pins(design, base)
                check_disturbed(design, base, masters)
                check_clock_tree(design, base, masters)
            else:
                check_pin_order_top(design, masters)
            if args.budgets:
                check_budgets(design, args.budgets)
            if args.bus:
                check_route(*args.bus)
        if other:
            check_same_pins(design, other)
        check_layers(design, settings, level)
        check_slvt(design, masters)
        check_chains(design, masters, level)
    except (OSError, InputError, ValueError, IndexError, KeyError) as error:
        report("input", f"{type(error).__name__}: {error}", False, measured=False)

    if args.grt_verdict:
        check_global_route(args.grt_verdict, args.overflow_aim)
    if args.buffer_classes:
        floor = "classes" if args.repair_floor == "classes" else int(args.repair_floor)
        aim = None if args.repair_aim == "none" else int(args.repair_aim)
        check_repair_buffers(args.buffer_classes, len(spares), floor, aim)

    # Name a listed row whose check passed here, since it may have to go
    for name, outcome in results:
        if outcome == "PASS" and pending_key(name) in pending:
            print(f"note: {pending_key(name)} is listed in {args.pending}, but {name} passed here", flush=True)

    outcomes = [outcome for _, outcome in results]
    failed = outcomes.count("FAIL")
    print(f"{outcomes.count('PASS')} passed, {failed} failed, {outcomes.count('OPEN')} open as listed in {args.pending}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
