#!/usr/bin/env python3
import argparse
import json
import os
import sys

PATH_KEYS = ("files", "inc", "spec", "model")
BENCH_PATH_KEYS = ("files", "inc", "data")


def main():
    parser = argparse.ArgumentParser(
        description="Write a design description whose paths lead into the patched copy of the sources, "
                    "relative to the project's root, with the copy's cases named on every bench run.")
    parser.add_argument("design", help="the release's own description, such as design.json")
    parser.add_argument("out", help="the description to write")
    parser.add_argument("--copy", required=True, help="the copy's folder, such as build/eco/src")
    parser.add_argument("--keep", action="append", default=[], metavar="FOLDER",
                        help="a folder whose files are still read from the project's root (rtl for release 1.1's RTL)")
    args = parser.parse_args()

    def moved(path):
        if path.split("/")[0] in args.keep or not os.path.exists(os.path.join(args.copy, path)):
            return path
        return os.path.join(args.copy, path)

    def move(table, keys):
        for key in keys:
            value = table.get(key)
            if isinstance(value, str):
                table[key] = moved(value)
            elif isinstance(value, list):
                table[key] = [moved(path) for path in value]

    with open(args.design) as handle:
        design = json.load(handle)
    move(design, PATH_KEYS)
    bench = design["bench"]
    move(bench, BENCH_PATH_KEYS)

    # the bench reads tests/cases unless told otherwise
    cases = os.path.join(args.copy, "tests", "cases")
    if cases not in bench["data"]:
        print(f"{args.design}: the bench reads no tests/cases that the copy holds")
        return 1
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not os.path.exists(path)]
    if missing:
        print(f"{args.design}: missing in the copy: {' '.join(missing)}")
        return 1

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
