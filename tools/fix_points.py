#!/usr/bin/env python3
"""Compare points of an eqcheck sweep against a committed list"""

import argparse
import json
import re
import sys

DIFFERS = re.compile(r"^differs (\S+)$")


def fail(message):
    print(f"points: FAIL: {message}")
    sys.exit(1)


# Turn eqcheck's point into a register bit: the flop's instance name loses
# the cell type that synthesis appends after '$', and the data pin is the
# register's next state. Any other pin stays, so it can't match the list.
def register_name(point):
    name, _, pin = point.rpartition(":")
    if not name:
        name, pin = point, ""
    name = name.split("$", 1)[0]
    return name if pin in ("", "data") else f"{name}:{pin}"


def read_expected(path):
    names = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                names.append(line)
    if len(set(names)) != len(names):
        fail(f"{path} names a point twice")
    return set(names)


def read_differing(report_path, exit_code):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"no readable report: {error}")

    verdict = report.get("verdict")
    if report.get("exit_code") != exit_code:
        fail(f"eqcheck exited {exit_code} but its report says {report.get('exit_code')}")

    # Equivalent: no point differs
    if exit_code == 0 and verdict == "EQUIVALENT":
        print(f"points: equivalent, {report['comparison']['compare_points_compared']} points compared")
        return set()

    # Inconclusive only because points were left by the sweep
    reasons = report.get("reasons", [])
    if exit_code != 2 or verdict != "INCONCLUSIVE" or not reasons:
        fail(f"eqcheck gave {verdict} (exit {exit_code}): {report.get('why', '')}")
    differing = set()
    for reason in reasons:
        if reason.get("code") != "points-left":
            fail(f"eqcheck left the run for {reason.get('code')}: {reason.get('detail', '')}")
        detail = reason.get("detail", "")
        undecided = re.search(r"(\d+) are not decided", detail)
        if not undecided or int(undecided.group(1)) != 0:
            fail(f"points are undecided: {detail}")
        objects = reason.get("objects", [])
        if len(objects) != reason.get("objects_count"):
            fail(f"the report lists {len(objects)} of {reason.get('objects_count')} points")
        for item in objects:
            match = DIFFERS.match(item)
            if not match:
                fail(f"unparsed point '{item}'")
            differing.add(register_name(match.group(1)))
    return differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("expected")
    parser.add_argument("--exit-code", type=int, required=True)
    args = parser.parse_args()

    expected = read_expected(args.expected)
    differing = read_differing(args.report, args.exit_code)

    # List every point and compare with the list
    for name in sorted(differing):
        print(f"points: differs {name}")
    missing = sorted(expected - differing)
    extra = sorted(differing - expected)
    for name in missing:
        print(f"points: listed but equal {name}")
    for name in extra:
        print(f"points: differs but not listed {name}")
    if missing or extra:
        fail(f"{len(differing)} points differ, {len(expected)} listed in {args.expected}")
    print(f"points: PASS, {len(differing)} points differ, exactly those listed in {args.expected}")


if __name__ == "__main__":
    main()
