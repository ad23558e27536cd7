#!/usr/bin/env python3
"""Hold the low-power and one-class partitions' RTL to the frozen partition's.

The low-power copy may differ from the frozen file only in its opening
comment and in the five memory instances, which take the gated wrapper and
its test enable on scan_en. The one-class copy may differ from the
low-power copy only in its opening comment and in the default of NUM_TC,
which is 1. Each copy is made again by those rules alone and compared line
by line, so that a fix landed in one file and not the others fails here.
"""
import argparse
import difflib
import sys

FROZEN_WRAPPER = "ram_2p_128x64 u_"
GATED_WRAPPER = "ram_2p_128x64_gated u_"
CLOCK_LINE = "        .clk           (clk),\n"
TEST_LINE = "        .test_enable   (scan_en),\n"
MEMORIES = 5
TWO_CLASSES = "    parameter NUM_TC = 2\n"
ONE_CLASS = "    parameter NUM_TC = 1\n"


def fail(message):
    print(f"lp-rtl: FAIL, {message}")
    sys.exit(1)


def expected_copy(frozen):
    lines = frozen.splitlines(keepends=True)
    if not lines or not lines[0].startswith("//"):
        fail("the frozen file does not open with a comment")
    body = []
    index = 0
    while index < len(lines) and lines[index].startswith("//"):
        index += 1
    instances = 0
    pending_clock = False
    for line in lines[index:]:
        if FROZEN_WRAPPER in line:
            line = line.replace(FROZEN_WRAPPER, GATED_WRAPPER)
            instances += 1
            pending_clock = True
            body.append(line)
            continue
        body.append(line)
        if pending_clock and line == CLOCK_LINE:
            body.append(TEST_LINE)
            pending_clock = False
    if instances != MEMORIES or pending_clock:
        fail(f"the frozen file has {instances} memory instances with a clock line, {MEMORIES} expected")
    return body


def body(path, text):
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines) and lines[index].startswith("//"):
        index += 1
    if index == 0:
        fail(f"{path} does not open with a comment")
    return lines[index:]


def compare(wanted, got, path, reference, what):
    if got != wanted:
        diff = list(difflib.unified_diff(wanted, got, "expected", path, n=1))
        print("".join(diff[:40]), end="")
        fail(f"{path} differs from {reference} beyond {what} ({len(diff)} diff lines)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", default="rtl/lfu_port.v")
    parser.add_argument("--copy", default="rtl/lp/lfu_port.v")
    parser.add_argument("--one-class", default="rtl/tc1/lfu_port.v")
    args = parser.parse_args()
    try:
        frozen = open(args.frozen).read()
        copy = open(args.copy).read()
        one_class = open(args.one_class).read()
    except OSError as error:
        fail(str(error))

    # Check the low-power copy against the frozen file
    got = body(args.copy, copy)
    compare(expected_copy(frozen), got, args.copy, args.frozen, "the memory instances")
    print(f"lp-rtl: PASS, {args.copy} is {args.frozen} with its {MEMORIES} memories gated")

    # Check the one-class copy against the low-power copy
    if got.count(TWO_CLASSES) != 1:
        fail(f"{args.copy} does not set NUM_TC to 2 exactly once")
    wanted = [ONE_CLASS if line == TWO_CLASSES else line for line in got]
    compare(wanted, body(args.one_class, one_class), args.one_class, args.copy, "the default of NUM_TC")
    print(f"lp-rtl: PASS, {args.one_class} is {args.copy} with NUM_TC defaulting to 1")


if __name__ == "__main__":
    main()
