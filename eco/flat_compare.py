#!/usr/bin/env python3
"""Hold release 1.2's flat timing to release 1.1's.

usage: flat_compare.py RELEASE_1_1_SUMMARY RELEASE_1_2_SUMMARY [--within PS]

Every mode and corner of both summaries must give its worst slack, and its worst
slack on register and port paths where the run reports one, within PS of the other.
"""

import argparse
import json
import sys

FIGURES = ("worst_slack_ps", "worst_slack_registers_ports_ps")


def main():
    parser = argparse.ArgumentParser(description="release 1.2's flat timing against release 1.1's")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--within", type=float, default=1.0, help="ps")
    arguments = parser.parse_args()

    runs = [json.load(open(path))["flat"] for path in (arguments.before, arguments.after)]
    if sorted(runs[0]) != sorted(runs[1]) or not runs[0]:
        sys.exit(f"flat_compare: the summaries hold different runs: {sorted(runs[0])} and {sorted(runs[1])}")

    failed = 0
    print(f"{'run':12} {'figure':32} {'1.1':>8} {'1.2':>8} {'change':>8}")
    for run in sorted(runs[0]):
        for figure in FIGURES:
            present = [figure in summary[run] for summary in runs]
            if not any(present):
                continue
            if not all(present):
                print(f"{run:12} {figure:32} given by one release only")
                failed += 1
                continue
            before, after = (float(summary[run][figure]) for summary in runs)
            change = after - before
            verdict = "" if abs(change) <= arguments.within else "  FAIL"
            failed += bool(verdict)
            print(f"{run:12} {figure:32} {before:8.1f} {after:8.1f} {change:+8.1f}{verdict}")
    print(f"flat_compare: {'FAIL' if failed else 'PASS'}, {failed} figures more than {arguments.within} ps apart")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
