#!/usr/bin/env python3
# Open items and sign-off verdicts

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="List the pending rows and each level's sign-off verdict.")
    parser.add_argument("reports", nargs="*", metavar="REPORT", help="report.json of each sign-off run")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    # Read the pending rows. Keys with a colon are sign-off's, the others the
    # project's own checks'.
    try:
        rows = [line.split(None, 1) for line in open(args.pending)]
    except (OSError, UnicodeDecodeError) as error:
        print(f"open: FAIL, {type(error).__name__}: {error}")
        return 2
    rows = [row for row in rows if row and not row[0].startswith("#")]
    if any(len(row) < 2 for row in rows):
        print(f"open: FAIL, a row of {args.pending} has no reason")
        return 2
    own = [row for row in rows if ":" not in row[0]]
    listed = [row for row in rows if ":" in row[0]]
    print(f"open: {len(own)} listed misses of the own checks in {args.pending}", flush=True)
    for key, reason in own:
        print(f"open:   {key}: {reason.split('. ')[0].strip()}", flush=True)
    print(f"open: {len(listed)} rows of sign-off in {args.pending}", flush=True)
    for row in listed:
        print(f"open:   {row[0]}", flush=True)

    # Give each run's verdict, and fail on a run that left no report
    unread = 0
    for path in args.reports:
        try:
            report = json.load(open(path))
            print(f"open: sign-off of {report['name']}: SIGNOFF {report['verdict']} ({path})", flush=True)
        except (OSError, ValueError, KeyError, TypeError) as error:
            unread += 1
            print(f"open: FAIL, no verdict in {path}: {type(error).__name__}: {error}", flush=True)
    return 1 if unread else 0


if __name__ == "__main__":
    sys.exit(main())
