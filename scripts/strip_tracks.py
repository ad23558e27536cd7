#!/usr/bin/env python3
# Horizontal routes across the south strip

import argparse
import collections
import sys


def read_guides(path, strip_top, layers):
    spans = collections.defaultdict(list)
    net = None
    with open(path) as guide:
        for number, line in enumerate(guide, 1):
            line = line.strip()
            if line == "(":
                continue
            if line == ")":
                net = None
                continue
            if net is None:
                net = line
                continue
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"strip tracks: FAIL, unparsed line {number} of {path}: {line}")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if fields[4] in layers and y1 <= strip_top:
                spans[fields[4]].append((x0, x1, net))
    return spans


def main():
    parser = argparse.ArgumentParser(description="Count the routes that cross each point of the strip on each horizontal layer")
    parser.add_argument("guides", help="route guides of a global route")
    parser.add_argument("--strip-top", type=float, default=24.03, help="top of the strip in um")
    parser.add_argument("--x", type=float, nargs=2, default=(2.16, 267.714), help="span of the strip in um")
    parser.add_argument("--step", type=float, default=1.0, help="distance between the points in um")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    layers = ("M2", "M4", "M6")
    spans = read_guides(args.guides, round(args.strip_top * args.dbu), layers)
    if not any(spans.values()):
        raise SystemExit(f"strip tracks: FAIL, no horizontal guide in the strip in {args.guides}")
    points = []
    x = args.x[0]
    while x <= args.x[1]:
        points.append(x)
        x += args.step
    for layer in layers:
        counts = []
        for point in points:
            at = round(point * args.dbu)
            counts.append(len({net for x0, x1, net in spans[layer] if x0 < at < x1}))
        ordered = sorted(counts)
        peak = counts.index(ordered[-1])
        print(f"strip tracks: {layer} routes across a point: median {ordered[len(ordered) // 2]}, "
              f"90th percentile {ordered[int(0.9 * (len(ordered) - 1))]}, most {ordered[-1]} at x = {points[peak]:.1f} um",
              flush=True)


if __name__ == "__main__":
    sys.exit(main())
