#!/usr/bin/env python3
# Overflow of the router's last global route

import re
import sys

class InputError(Exception):
    pass


# Router notes on overflow. An incremental route that ends without overflow
# prints none of them.
ROUTER_NOTES = {
    "GRT-9010": re.compile(r"\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.+)\.$"),
    "GRT-9038": re.compile(r"\[INFO GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on (\d+) gcell edges, "
                           r"\d+ edges short of tracks\.$"),
    "GRT-0752": re.compile(r"\[INFO GRT-0752\] Incremental routing of \d+ nets left an overflow of (\d+)\. .+$"),
}
LAST_ROUTE = re.compile(r"global_route\s(.*\s)?-end_incremental(\s|$)")
STAGE_SAVED = re.compile(r"write_db\s+\S*5_1_grt\.odb$")


def read_last_route(path):
    lines = [line.strip() for line in open(path)]
    errors = [(number, line) for number, line in enumerate(lines, 1) if line.startswith("[ERROR")]
    if errors:
        raise InputError(f"line {errors[0][0]} is an error: {errors[0][1]}")
    starts = [index for index, line in enumerate(lines) if LAST_ROUTE.match(line)]
    if not starts:
        raise InputError("no incremental global route in the log")
    start = starts[-1]
    end = next((index for index in range(start + 1, len(lines)) if STAGE_SAVED.match(lines[index])), None)
    if end is None:
        raise InputError(f"the log ends after the last route (line {start + 1}) before the stage saves its database")

    # Take the last overflow figure between the last route and the save
    figure = None
    for index in range(start + 1, end):
        line = lines[index]
        note = next((key for key in ROUTER_NOTES if key in line), None)
        if note is None:
            if "overflow" in line.lower():
                raise InputError(f"line {index + 1} can't be read: {line}")
            continue
        match = ROUTER_NOTES[note].match(line)
        if not match:
            raise InputError(f"line {index + 1} can't be read: {line}")
        if note == "GRT-9010":
            figure = (index + 1, int(match.group(1)), int(match.group(2)), match.group(3))
        elif note == "GRT-9038":
            figure = (index + 1, int(match.group(2)), int(match.group(1)), "")
        else:
            figure = (index + 1, None, int(match.group(1)), "")
    return start + 1, len(starts), figure


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: grt_last_route.py GRT_LOG")
    try:
        line, routes, figure = read_last_route(sys.argv[1])
    except (OSError, InputError, UnicodeDecodeError) as error:
        print(f"grt: last route: FAIL, {type(error).__name__}: {error}")
        return 1
    if figure is None:
        print(f"grt: last route: 0 gcell edges over the adjusted capacity by 0 tracks "
              f"(route {routes} of the stage, log line {line}, no overflow note after it)")
        return 0
    note_line, edges, tracks, remark = figure
    if edges is None:
        print(f"grt: last route: FAIL, overflow of {tracks} left at log line {note_line} and no figure after its reroute")
        return 1
    print(f"grt: last route: {edges} gcell edges over the adjusted capacity by {tracks} tracks "
          f"(route {routes} of the stage, log line {note_line}{', ' + remark if remark else ''})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
