#!/usr/bin/env python3
"""Fail a layout stage on negative slack, overflow or router violations that signoff/pending does not list."""

import argparse
import fnmatch
import json
import os
import sys


def pending_keys(path):
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, wanted):
    return any(fnmatch.fnmatchcase(wanted, key) or fnmatch.fnmatchcase(f"{wanted}:x", key) for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("metrics", help="a stage's metrics file (JSON)")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    if not os.path.exists(args.metrics):
        print(f"{args.level}: FAIL no metrics file {args.metrics}")
        return 1
    with open(args.metrics) as handle:
        metrics = json.load(handle)
    keys = pending_keys(args.pending)

    # sign-off judges slack and routing itself, so those rows carry its keys; global route
    # overflow is the project's own row, since sign-off sees only the routed wires
    rules = [
        ("wns_ps", lambda value: value < 0, f"{args.level}:slack", "negative setup slack"),
        ("hold_ps", lambda value: value < 0, f"{args.level}:slack", "negative hold slack"),
        ("overflow", lambda value: value > 0, f"{args.level}_global_route", "global route overflow"),
        ("router_violations", lambda value: value > 0, f"{args.level}:routing", "router violations"),
        ("unrouted_nets", lambda value: value > 0, f"{args.level}:routing", "unrouted nets"),
    ]
    if "wns_ps" not in metrics:
        print(f"{args.level}: FAIL {args.metrics} has no wns_ps")
        return 1
    failures = 0
    for key, bad, check, text in rules:
        if key not in metrics:
            continue
        value = metrics[key]
        if bad(value):
            if listed(keys, check):
                print(f"{args.level}: {text} {value} ({key}), listed in {args.pending}")
            else:
                print(f"{args.level}: FAIL {text} {value} ({key}), not listed in {args.pending}")
                failures += 1
        else:
            print(f"{args.level}: {key} {value}")
    print(f"{args.level}: stage {metrics.get('stage', '?')} gate {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
