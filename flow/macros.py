#!/usr/bin/env python3
"""Build the SRAM macro set of the flow from the installed ASAP7 platform."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

MACRO_PREFIXES = ("fakeram", "fakeregfile")
SUFFIX_ROLES = {"_SS": "slow", "_TT": "typical", "_FF": "fast"}
CONDITION_ROLES = {"ss": "slow", "tt": "typical", "ff": "fast"}
ROLES = ("slow", "typical", "fast")


def shape_of(name):
    match = re.search(r"_(\d+x\d+)$", name)
    return match.group(1) if match else None


def liberty_role(path):
    stem = path.name.split(".")[0]
    for suffix, role in SUFFIX_ROLES.items():
        if suffix in stem:
            return role
    with open(path, errors="replace") as handle:
        head = handle.read(4000)
    match = re.search(r"default_operating_conditions\s*:\s*(\w+)", head)
    if match and match.group(1)[:2].lower() in CONDITION_ROLES:
        return CONDITION_ROLES[match.group(1)[:2].lower()]
    raise SystemExit(f"macros: no corner found in {path}")


def verilog_view(folder, name):
    for suffix in (".v", ".sv"):
        candidate = folder / f"{name}{suffix}"
        if candidate.is_file():
            return candidate
    return None


def link(target, source):
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--out", default="build/macros")
    parser.add_argument("--withdraw", action="append", default=[], help="a shape such as 256x64")
    parser.add_argument("--require", action="append", default=[], help="a macro that the design needs")
    arguments = parser.parse_args()

    platform = Path(arguments.platform)
    lef_folder = platform / "lef"
    lib_folder = platform / "lib" / "NLDM"
    verilog_folder = platform / "verilog"
    for folder in (lef_folder, lib_folder, verilog_folder):
        if not folder.is_dir():
            raise SystemExit(f"macros: {folder} is missing")

    out = Path(arguments.out)
    for sub in ("lef", "lib", "verilog"):
        if (out / sub).is_dir():
            for old in (out / sub).iterdir():
                old.unlink()

    macros = {}
    withdrawn = []
    for lef in sorted(lef_folder.glob("*.lef")):
        name = lef.stem
        if not name.startswith(MACRO_PREFIXES):
            continue
        if shape_of(name) in arguments.withdraw:
            withdrawn.append(name)
            continue

        libs = {}
        for lib in sorted(lib_folder.glob(f"{name}*.lib")) + sorted(lib_folder.glob(f"{name}*.lib.gz")):
            if lib.name.split(".")[0] not in (name, *(f"{name}{suffix}" for suffix in SUFFIX_ROLES)):
                continue
            role = liberty_role(lib)
            libs[role] = lib
        if not libs:
            raise SystemExit(f"macros: {name} has a LEF but no Liberty")

        verilog = verilog_view(verilog_folder, name)
        entry = {"shape": shape_of(name), "lef": str(out / "lef" / lef.name), "lib": {}, "typical_only": set(libs) == {"typical"}}
        link(out / "lef" / lef.name, lef)
        for role, lib in libs.items():
            target = out / "lib" / f"{name}.{role}{''.join(lib.suffixes)}"
            link(target, lib)
            entry["lib"][role] = str(target)
        if verilog:
            link(out / "verilog" / verilog.name, verilog)
            entry["verilog"] = str(out / "verilog" / verilog.name)
        macros[name] = entry

    if not macros:
        raise SystemExit(f"macros: no macro found under {platform}")
    for shape in arguments.withdraw:
        if not any(shape_of(name) == shape for name in withdrawn):
            raise SystemExit(f"macros: the kit has no {shape} macro, so nothing was withdrawn")
    for name in arguments.require:
        if name not in macros:
            raise SystemExit(f"macros: {name} is not in the set")

    # a role without its own view falls back to the typical one, which sign-off derates
    by_role = {role: [] for role in ROLES}
    for name, entry in macros.items():
        for role in ROLES:
            by_role[role].append(entry["lib"].get(role, entry["lib"].get("typical")))

    (out / "macros.json").write_text(json.dumps({"withdrawn": withdrawn, "macros": macros}, indent=2) + "\n")
    (out / "withdrawn.txt").write_text("".join(f"{name}\n" for name in withdrawn))
    lines = [
        f"MACRO_NAMES = {' '.join(macros)}",
        f"MACRO_LEFS = {' '.join(entry['lef'] for entry in macros.values())}",
        f"MACRO_VERILOG = {' '.join(entry['verilog'] for entry in macros.values() if 'verilog' in entry)}",
        f"MACRO_WITHDRAWN = {' '.join(withdrawn)}",
    ]
    lines += [f"MACRO_LIBS_{role.upper()} = {' '.join(by_role[role])}" for role in ROLES]
    (out / "macros.mk").write_text("\n".join(lines) + "\n")
    print(f"macros: {len(macros)} macros in {out}, withdrawn: {' '.join(withdrawn)}")


if __name__ == "__main__":
    sys.exit(main())
