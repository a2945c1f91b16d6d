#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# an output that the reference lost with --remove-port becomes a plain wire of the copy,
# so that the cells driving it stay as placed
def drop_outputs(text, ports):
    header_end = text.index(");")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header, found = re.subn(rf"(\(\s*|,\s*)\\?{re.escape(port)}\s*(?=,|$)", r"\1", header)
        if not found:
            raise SystemExit(f"equivalence: {port} is not a port of the netlist")
        header = re.sub(r"\(\s*,\s*", "(", header)
        header = re.sub(r",\s*,", ",", header)
        header = re.sub(r",\s*$", "", header)
        body, found = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?\\?{re.escape(port)}\s*;)",
                              r"\1wire\2", body, count=1, flags=re.M)
        if not found:
            raise SystemExit(f"equivalence: {port} is not an output of the netlist")
    return header + body


def write_job(arguments):
    if arguments.design:
        design = json.load(open(arguments.design))
        top = design["top"]
        clocks = [clock["port"] for clock in design["clocks"]]
    else:
        top = arguments.top
        clocks = arguments.clock
    if not top or not clocks:
        raise SystemExit("equivalence: the job needs a top and its clocks")

    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    reference = os.path.join(inputs, "reference.v")

    # a netlist as the golden, with the same outputs taken off, for a comparison of two layouts
    if arguments.golden_netlist:
        with open(arguments.golden_netlist) as handle:
            text = handle.read()
        if arguments.remove_port:
            text = drop_outputs(text, arguments.remove_port)
        with open(reference, "w") as handle:
            handle.write(text)
    for needed in (reference, reference + ".boxes", arguments.netlist, arguments.hints):
        if not os.path.exists(needed):
            raise SystemExit(f"equivalence: {needed} is missing")

    # the checker reads the netlist only from below its own folder
    with open(arguments.netlist) as handle:
        text = handle.read()
    if arguments.remove_port:
        text = drop_outputs(text, arguments.remove_port)
    with open(os.path.join(inputs, f"{top}.v"), "w") as handle:
        handle.write(text)

    libraries = [os.path.realpath(library) for library in arguments.lib + arguments.box_library]
    for library in libraries:
        if not os.path.isfile(library):
            raise SystemExit(f"equivalence: {library} is missing")

    # boxes come from the reference's list of their ports, or from the hardened blocks' own
    # views, which the stages of synthesis need as well, since they name the blocks
    boxes = [] if arguments.box_library else ["in/reference.v.boxes"]
    constants = dict(item.split("=", 1) for item in arguments.constant)
    resets = dict(item.split("=", 1) for item in arguments.reset)
    lines = [
        "input_paths:",
        f"  - {quoted(['in/reference.v'] + boxes)}",
        f"  - {quoted([f'in/{top}.v'] + boxes)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
    ]
    # two layouts of one database share their registers' names, so they are paired one to one, and
    # every register whose next state differs is reported; from a reset, both designs start alike
    # after it and only the outputs are compared, every cycle on; otherwise every power-up of the
    # netlist must act as one of the RTL
    if arguments.golden_netlist:
        lines += ["registers: paired", "max_reported_differences: 100000"]
    elif resets:
        lines += [
            "mode: reset",
            "reset: {" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}",
            f"reset_cycles: {arguments.reset_cycles}",
            "golden_x: free",
            "coarse_cells: true",
        ]
    else:
        lines += ["mode: replace", "golden_x: free", "coarse_cells: true"]
    lines.append(f"clock: {quoted(clocks)}")
    # several clocks meet in the clock multiplexers, whose glitches the rule would
    # refuse, so glitches and crossings go unchecked here
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    lines += [
        f"hints: {quoted([os.path.realpath(arguments.hints)])}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.wall}",
        f"budget_rss_gb: {arguments.memory}",
        "report_json: 'report.json'",
        "log_file: 'detail.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


# only a proof passes, with exit 0 and the report's verdict both; the test of a changed
# netlist asks for a difference found instead, so that a refused job does not count
def read_verdict(arguments):
    work = arguments.work
    try:
        status = int(open(os.path.join(work, "status")).read())
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError) as error:
        print(f"equivalence: no verdict in {work} ({error})")
        return 1
    claim = report.get("claim") or report.get("why") or ""
    seconds = report.get("resources", {}).get("wall_s", 0.0)
    print(f"equivalence: {report.get('verdict')} (exit {status}) in {seconds:.1f} s; {claim}")
    for difference in report.get("comparison", {}).get("differences", [])[:4]:
        print(f"equivalence: differs at {difference.get('golden')}")
    if arguments.expect_difference:
        if status != 1 or report.get("verdict") != "NOT-EQUIVALENT":
            return 1
        if arguments.only_at:
            return differs_only_at(report, arguments.only_at)
        return 0
    return 0 if status == 0 and report.get("verdict") == "EQUIVALENT" else 1


# every difference that a paired comparison reports lies at a point of the named registers
def differs_only_at(report, patterns):
    comparison = report.get("comparison", {})
    differences = [difference.get("golden", "") for difference in comparison.get("differences", [])]
    if comparison.get("differences_truncated") or len(differences) != comparison.get("differences_found"):
        print(f"equivalence: {comparison.get('differences_found')} differences found, not all reported")
        return 1
    # * is the only wildcard, since register names hold brackets
    expressions = [re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$") for pattern in patterns]
    outside = [name for name in differences
               if not any(expression.match(name.split("$")[0]) for expression in expressions)]
    for name in outside:
        print(f"equivalence: differs outside {' '.join(patterns)} at {name}")
    print(f"equivalence: {len(differences)} points differ, {len(outside)} of them outside {' '.join(patterns)}")
    return 1 if outside or not differences else 0


# one line for a mutant: proved, differs, unproved (no answer within the budget) or failed (a refused
# input, a crash or the time limit); only failed and differs end with a non-zero exit
def mutant_verdict(arguments):
    work = arguments.work
    status, report = None, {}
    verdict, detail = "failed", "no status"
    try:
        status = int(open(os.path.join(work, "status")).read())
        report = json.load(open(os.path.join(work, "report.json")))
    except (OSError, ValueError) as error:
        detail = f"exit {status}, no report ({error})"
    seconds = report.get("resources", {}).get("wall_s", 0.0)
    why = report.get("why", "")
    if status == 0 and report.get("verdict") == "EQUIVALENT":
        verdict, detail = "proved", f"in {seconds:.0f} s, {report.get('claim') or why}"
    elif status == 1 and report.get("verdict") == "NOT-EQUIVALENT":
        verdict, detail = "differs", why
    elif status == 2 and report.get("verdict") == "INCONCLUSIVE":
        verdict, detail = "unproved", f"after {seconds:.0f} s, {why}"
        points = re.search(r"(\d+) compare points are not decided", report.get("hints") or "")
        if points:
            detail += f"; {points.group(1)} compare points open"
    elif report:
        verdict, detail = "failed", f"exit {status}, {report.get('verdict')}: {why}"
    line = f"{arguments.name}: {verdict} at {arguments.level}, {detail}"
    print(line)
    if os.path.isdir(work):
        with open(os.path.join(work, "verdict"), "w") as handle:
            handle.write(line + "\n")
    return {"proved": 0, "unproved": 0, "differs": 1}.get(verdict, 2)


def main():
    parser = argparse.ArgumentParser(description="job file for the equivalence of a netlist with the RTL")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--design", help="design description of the level")
    job.add_argument("--top", help="top module, where no design description is given")
    job.add_argument("--clock", action="append", default=[], help="clock input, with --top")
    job.add_argument("--work", required=True, help="working folder, with the reference in in/")
    job.add_argument("--netlist", required=True)
    job.add_argument("--hints", required=True, help="stages folder of synthesis")
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--box-library", action="append", default=[], help="view of a hardened block")
    job.add_argument("--remove-port", action="append", default=[])
    job.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--wall", type=int, default=1200, help="seconds")
    job.add_argument("--memory", type=int, default=16, help="GB")
    job.add_argument("--golden-netlist", help="a netlist in place of the reference, registers paired by name")
    job.add_argument("--reset", action="append", default=[], help="NAME=VALUE held at the start")
    job.add_argument("--reset-cycles", type=int, default=1)

    verdict = commands.add_parser("verdict")
    verdict.add_argument("work", help="working folder of a run")
    verdict.add_argument("--expect-difference", action="store_true")
    verdict.add_argument("--only-at", action="append", default=[],
                         help="with --expect-difference: register names (* wildcard) that every difference must lie at")

    mutant = commands.add_parser("mutant")
    mutant.add_argument("name")
    mutant.add_argument("level")
    mutant.add_argument("work", help="working folder of a run")

    arguments = parser.parse_args()
    if arguments.command == "job":
        return write_job(arguments)
    if arguments.command == "mutant":
        return mutant_verdict(arguments)
    return read_verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
