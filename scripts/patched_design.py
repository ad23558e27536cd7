#!/usr/bin/env python3
"""Changed revision's design description"""

# Generates build/top_fix/lfu_top.json from designs/lfu_top.json (make
# fix-design): every file that has a patched copy is replaced by the copy,
# and the bench gets the change's own run. The output is never edited.

import argparse
import json
import os
import sys


def fail(message):
    print(f"design: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("output")
    parser.add_argument("--copies", nargs="+", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)

    # Match each copy to one file of the design by its name
    copies = {}
    for copy in args.copies:
        if not os.path.isfile(copy):
            fail(f"{copy} does not exist")
        name = os.path.basename(copy)
        if name in copies:
            fail(f"two copies are named {name}")
        copies[name] = copy

    # Replace the RTL and bench files
    used = set()

    def replace(files):
        result = []
        for path in files:
            name = os.path.basename(path)
            if name in copies:
                used.add(name)
                result.append(copies[name])
            else:
                result.append(path)
        return result

    design["files"] = replace(design["files"])
    design["bench"]["files"] = replace(design["bench"]["files"])
    unused = sorted(set(copies) - used)
    if unused:
        fail(f"no file of {args.base} is named {' '.join(unused)}")

    # Point to the patched model and add the change's bench runs
    if os.path.basename(design["model"]) != os.path.basename(args.model):
        fail(f"{args.base} names the model {design['model']}, not {args.model}")
    design["model"] = args.model
    for plusarg in args.plusarg:
        if plusarg in design["bench"]["plusargs"]:
            fail(f"{args.base} already runs {plusarg}")
        design["bench"]["plusargs"].append(plusarg)

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(args.output + ".new", args.output)
    print(f"design: wrote {args.output} from {args.base}, {len(used)} files replaced by patched copies, "
          f"runs added: {' '.join(args.plusarg) or 'none'}")


if __name__ == "__main__":
    main()
