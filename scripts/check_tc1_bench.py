#!/usr/bin/env python3
"""Hold the one-class testbench to the locked testbench.

The one-class bench and model must equal the locked ones with the late
change's bench patch and then the one-class patch applied, each without
fuzz. A fix landed in the locked bench and not carried to the one-class
copy fails here, and so does an edit of the copy that its patch does not
hold. The one-class patch is the list of the copy's class-dependent places.
"""
import argparse
import difflib
import os
import shutil
import subprocess
import sys
import tempfile

FILES = ["tb/lfu_model.sv", "tb/lfu_tb.sv"]


def fail(message):
    print(f"tc1-bench: FAIL, {message}")
    sys.exit(1)


def apply(work, patch_path):
    if not os.path.isfile(patch_path):
        fail(f"{patch_path} is missing")
    result = subprocess.run(
        ["patch", "-p1", "-d", work, "--fuzz=0", "--no-backup-if-mismatch", "--forward", "--reject-file=-",
         "-i", os.path.abspath(patch_path)],
        capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail(f"{patch_path} does not apply cleanly")
    touched = sorted(line[len("patching file "):].strip() for line in result.stdout.splitlines()
                     if line.startswith("patching file "))
    if touched != sorted(FILES):
        fail(f"{patch_path} touches {', '.join(touched) or 'no file'}, not exactly {', '.join(FILES)}")


def copy_locked(locked_dir, work):
    os.makedirs(os.path.join(work, "tb"))
    for name in FILES:
        source = os.path.join(locked_dir, os.path.basename(name))
        if not os.path.isfile(source):
            fail(f"{source} is missing")
        shutil.copy(source, os.path.join(work, name))


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--locked-dir", default="tb")
    parser.add_argument("--late-patch", default="eco/testbench.patch")
    parser.add_argument("--patch", default="tb/tc1/one_class.patch")
    parser.add_argument("--copy-dir", default="tb/tc1")
    parser.add_argument("--write-patch", action="store_true",
                        help="rewrite the one-class patch from the copy instead of checking")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        # Apply the late change to copies of the locked bench
        copy_locked(args.locked_dir, work)
        apply(work, args.late_patch)
        print(f"tc1-bench: {args.late_patch} applies to the locked bench")

        # Rewrite the one-class patch on request
        if args.write_patch:
            lines = [f"One-class changes to the locked testbench, on top of {args.late_patch}.\n",
                     "Written by scripts/check_tc1_bench.py --write-patch from the one-class copy.\n", "\n"]
            for name in FILES:
                before = read(os.path.join(work, name)).splitlines(keepends=True)
                after = read(os.path.join(args.copy_dir, os.path.basename(name))).splitlines(keepends=True)
                lines += difflib.unified_diff(before, after, f"a/{name}", f"b/{name}", n=3)
            with open(args.patch, "w") as handle:
                handle.writelines(lines)
            print(f"tc1-bench: wrote {args.patch}, {sum(1 for line in lines if line.startswith('@@'))} hunks")
            return

        # Apply the one-class patch and compare with the copy
        apply(work, args.patch)
        print(f"tc1-bench: {args.patch} applies on top")
        for name in FILES:
            copy_path = os.path.join(args.copy_dir, os.path.basename(name))
            wanted = read(os.path.join(work, name)).splitlines(keepends=True)
            got = read(copy_path).splitlines(keepends=True)
            if got != wanted:
                diff = list(difflib.unified_diff(wanted, got, "expected", copy_path, n=1))
                print("".join(diff[:40]), end="")
                fail(f"{copy_path} differs from {name} with both patches ({len(diff)} diff lines)")
            print(f"tc1-bench: PASS, {copy_path} is {name} with both patches")


if __name__ == "__main__":
    main()
