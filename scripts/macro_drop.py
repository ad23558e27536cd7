#!/usr/bin/env python3
"""Macro drop: the worst static drop at each SRAM's supply pins, read from
the voltage tables that a sign-off run's ir check writes."""

import argparse
import csv
import sys

RAILS = {"VDD": 0.7, "VSS": 0.0}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the run's ir folder, holding VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--macro", action="append", required=True,
                        help="instance name of a macro, as the voltage table gives it (repeatable)")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V (default 0.7)")
    args = parser.parse_args()

    status = 0
    for rail, level in RAILS.items():
        level = args.supply if rail == "VDD" else level
        path = f"{args.ir_dir}/{rail}.voltage.csv"
        worst = {name: None for name in args.macro}
        try:
            with open(path, newline="") as table:
                for row in csv.DictReader(table):
                    name = row["Instance"]
                    if name in worst:
                        drop = abs(float(row["Voltage"]) - level)
                        if worst[name] is None or drop > worst[name]:
                            worst[name] = drop
        except (OSError, KeyError, ValueError) as error:
            print(f"drop: FAIL, {path}: {type(error).__name__}: {error}")
            return 1
        for name, drop in worst.items():
            if drop is None:
                print(f"drop: FAIL, {name} has no {rail} pin in {path}")
                status = 1
            else:
                print(f"drop: {rail} at {name} {1000 * drop:.2f} mV, {100 * drop / args.supply:.3f}% of the supply")
    return status


if __name__ == "__main__":
    sys.exit(main())
