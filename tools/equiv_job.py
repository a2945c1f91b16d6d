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
    design = json.load(open(arguments.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    if not clocks:
        raise SystemExit(f"equivalence: {arguments.design} lists no clock")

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
    lines = [
        "input_paths:",
        f"  - {quoted(['in/reference.v'] + boxes)}",
        f"  - {quoted([f'in/{top}.v'] + boxes)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
    ]
    # two layouts of one database share their registers' names, so they are paired one to one, and
    # every register whose next state differs is reported
    if arguments.golden_netlist:
        lines += ["registers: paired", "max_reported_differences: 100000"]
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


def main():
    parser = argparse.ArgumentParser(description="job file for the equivalence of a netlist with the RTL")
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("job")
    job.add_argument("--design", required=True, help="design description of the level")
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

    verdict = commands.add_parser("verdict")
    verdict.add_argument("work", help="working folder of a run")
    verdict.add_argument("--expect-difference", action="store_true")
    verdict.add_argument("--only-at", action="append", default=[],
                         help="with --expect-difference: register names (* wildcard) that every difference must lie at")

    arguments = parser.parse_args()
    if arguments.command == "job":
        return write_job(arguments)
    return read_verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
