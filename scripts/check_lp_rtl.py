#!/usr/bin/env python3
"""Hold the low-power partition's RTL to the frozen partition's.

The low-power copy may differ from the frozen file only in its opening
comment and in the five memory instances, which take the gated wrapper and
its test enable on scan_en. The copy is made again from the frozen file by
those rules alone and compared line by line, so that a fix landed in one
file and not the other fails here.
"""
import argparse
import difflib
import sys

FROZEN_WRAPPER = "ram_2p_128x64 u_"
GATED_WRAPPER = "ram_2p_128x64_gated u_"
CLOCK_LINE = "        .clk           (clk),\n"
TEST_LINE = "        .test_enable   (scan_en),\n"
MEMORIES = 5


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", default="rtl/lfu_port.v")
    parser.add_argument("--copy", default="rtl/lp/lfu_port.v")
    args = parser.parse_args()
    try:
        frozen = open(args.frozen).read()
        copy = open(args.copy).read()
    except OSError as error:
        fail(str(error))
    copy_lines = copy.splitlines(keepends=True)
    index = 0
    while index < len(copy_lines) and copy_lines[index].startswith("//"):
        index += 1
    if index == 0:
        fail(f"{args.copy} does not open with a comment")
    wanted = expected_copy(frozen)
    got = copy_lines[index:]
    if got != wanted:
        diff = list(difflib.unified_diff(wanted, got, "expected", args.copy, n=1))
        print("".join(diff[:40]), end="")
        fail(f"{args.copy} differs from {args.frozen} beyond the memory instances ({len(diff)} diff lines)")
    print(f"lp-rtl: PASS, {args.copy} is {args.frozen} with its {MEMORIES} memories gated")


if __name__ == "__main__":
    main()
