"""Write the hand-off top's clock latency table for the integration notes.

Reads the arrivals that flow/sawfly_bp/clock_table.tcl wrote for each mode and
corner, and the range of the clock tree paths in the top's hand-off timing
view of that mode and corner at a 20 ps input slew, and prints a list-table.
"""

import argparse
import re
import sys
from pathlib import Path

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")
SLEW_PS = 20.0


def read_rows(path):
    rows = []
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) % 2:
            raise ValueError(f"{path}: unreadable line: {line}")
        rows.append(dict(zip(words[0::2], words[1::2])))
    if not rows:
        raise ValueError(f"{path}: no clock")
    return rows


def interpolate(index, values, at):
    if len(index) != len(values) or len(index) < 2:
        raise ValueError("table and index differ in length")
    for i in range(len(index) - 1):
        low, high = index[i], index[i + 1]
        if low <= at <= high:
            return values[i] + (values[i + 1] - values[i]) * (at - low) / (high - low)
    raise ValueError(f"{at} lies outside the index {index}")


def numbers(text):
    return [float(v) for v in text.split(",")]


def tree_range(liberty, port):
    """Least and most clock tree path, rising, at SLEW_PS, of the view's clock port."""
    text = liberty.read_text()
    templates = {
        name: numbers(index)
        for name, index in re.findall(r'lu_table_template\((\w+)\)\s*\{[^}]*?index_1\("([^"]+)"\)', text)
    }
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise ValueError(f"{liberty}: no pin {port}")
    end = text.find("\n    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    found = {}
    for kind, template, values in re.findall(
        r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", block
    ):
        found[kind] = interpolate(templates[template], numbers(values), SLEW_PS)
    if set(found) != {"min", "max"}:
        raise ValueError(f"{liberty}: pin {port} lacks a min or max clock tree path")
    return found["min"], found["max"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--arrivals", type=Path, required=True, help="folder of MODE_CORNER.txt")
    parser.add_argument("--handoff", type=Path, required=True, help="the hand-off folder")
    parser.add_argument("--run", required=True, help="the run record that the figures come from")
    args = parser.parse_args()

    lines = [
        f".. written by flow/clock_table.py (make clock-table) from the hand-off views of {args.run}",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - clock, corner",
        "     - mean at the top's flops",
        "     - spread",
        "     - engine clock pins",
        "     - model's range",
    ]
    notes = []
    rows = []
    for mode in MODES:
        for order, (corner, tag) in enumerate(CORNERS):
            for row in read_rows(args.arrivals / f"{mode}_{corner}.txt"):
                if mode == "shift" and row["clock"] != "scan_clk":
                    continue
                rows.append(((MODES.index(mode), row["port"]), order, mode, corner, tag, row))
    # each clock at SS, TT and FF in turn, the clocks in the order the files give them
    first = {}
    for clock, *_ in rows:
        first.setdefault(clock, len(first))
    rows.sort(key=lambda item: (first[item[0]], item[1]))
    for _, _, mode, corner, tag, row in rows:
        low, high = tree_range(args.handoff / "sawfly_bp" / f"sawfly_bp.{mode}.{corner}.lib", row["port"])
        engine = ""
        if int(row["engine_pins"]):
            engine = f" {float(row['engine_min_ps']):.1f} to {float(row['engine_max_ps']):.1f} ps"
        lines += [
            f"   * - ``{row['port']}``, {tag}",
            f"     - {float(row['mean_ps']):.1f} ps",
            f"     - {float(row['spread_ps']):.1f} ps",
            f"     -{engine}",
            f"     - {low:.1f} to {high:.1f} ps",
        ]
        if int(row["untimed"]):
            notes.append(f"{row['untimed']} flops of ``{row['port']}`` at {tag} get no arrival in {mode} mode")
    print("\n".join(lines))
    for note in notes:
        print(f"\n.. {note}", file=sys.stderr)


if __name__ == "__main__":
    main()
