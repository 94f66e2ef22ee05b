#!/usr/bin/env python3
"""Icarus runs of the scan flush and four-state reset benches, each ending in one verdict line."""
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def verdict(log, key):
    lines = [line.strip() for line in open(log) if line.startswith(key + " ")]
    return lines[-1] if len(lines) == 1 else None


def finish(name, passed, figure):
    print(f"{name} {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def scan(args):
    os.makedirs(args.out, exist_ok=True)
    expect = os.path.join(args.out, "expect.hex")
    trace_log = os.path.join(args.out, "trace.log")
    netlists = [args.netlist] + ([args.block_netlist] if args.block_netlist else [])
    for path in netlists:
        if not os.path.isfile(path):
            finish("SCAN", False, f"no netlist {path}")

    # Trace
    command = [sys.executable, os.path.join(HERE, "scan_trace.py"), *netlists, "--top", args.top, "--expect", expect]
    if args.block_netlist:
        command += ["--block", "irt_slice"]
    code = run(command, trace_log, 600)
    trace = verdict(trace_log, "TRACE")
    if trace is None or not os.path.isfile(expect):
        finish("SCAN", False, f"trace gave no result, see {trace_log}")
    print(open(trace_log).read(), end="")

    # Simulation
    build_log = os.path.join(args.out, "compile.log")
    image = os.path.join(args.out, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "scan_tb", os.path.join(HERE, "scan_tb.sv"), *netlists,
               *args.models]
    if args.block_netlist:
        command.insert(2, "-DTOP_LEVEL")
    if run(command, build_log, args.timeout) != 0:
        finish("SCAN", False, f"iverilog failed, see {build_log}")
    sim_log = os.path.join(args.out, "simulate.log")
    if run(["vvp", "-n", image, f"+expect={expect}"], sim_log, args.timeout) is None:
        finish("SCAN", False, f"simulation ran past {args.timeout} s")
    print(open(sim_log).read(), end="")
    result = verdict(sim_log, "SCAN")
    if result is None:
        finish("SCAN", False, f"no verdict in {sim_log}")

    lengths = sorted({int(line, 16) for line in open(expect)})
    passed = code == 0 and result.startswith("SCAN PASS")
    figure = f"trace {trace.split(' ', 2)[2]}; simulation {result.split(' ', 2)[2]}; expected lengths {lengths[0]} to {lengths[-1]}"
    finish("SCAN", passed, figure)


def reset(args):
    os.makedirs(args.out, exist_ok=True)
    design = json.load(open(args.design))
    for path in args.replace:
        if path not in design["files"]:
            finish("RESET", False, f"{path} is not among the design's files")
    files = [args.replace.get(path, path) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            finish("RESET", False, f"no source {path}")

    build_log = os.path.join(args.out, "compile.log")
    image = os.path.join(args.out, "reset.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_tb", os.path.join(HERE, "reset_tb.sv"),
               *args.models, *files]
    if run(command, build_log, args.timeout) != 0:
        finish("RESET", False, f"iverilog failed, see {build_log}")
    sim_log = os.path.join(args.out, "simulate.log")
    if run(["vvp", "-n", image], sim_log, args.timeout) is None:
        finish("RESET", False, f"simulation ran past {args.timeout} s")
    text = open(sim_log).read()
    print(text, end="")
    result = verdict(sim_log, "RESET")
    armed = re.findall(r"^ARMED (\d+)", text, re.M)
    if result is None or len(armed) != 1:
        finish("RESET", False, f"no verdict in {sim_log}")

    # The RTL's own assertions may fire before the first reset has passed the
    # synchronizers, from the unknown start, and count only after that.
    late = [int(time) for time in re.findall(r"^ERROR: .*\n\s*Time: (\d+)", text, re.M) if int(time) >= int(armed[0])]
    passed = result.startswith("RESET PASS") and not late
    figure = result.split(" ", 2)[2]
    if late:
        figure += f"; {len(late)} assertion errors after the first release"
    finish("RESET", passed, figure)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    scan_parser = commands.add_parser("scan")
    scan_parser.add_argument("--netlist", required=True)
    scan_parser.add_argument("--top", required=True)
    scan_parser.add_argument("--block-netlist")
    scan_parser.add_argument("--models", nargs="+", required=True)
    scan_parser.add_argument("--out", required=True)
    scan_parser.add_argument("--timeout", type=int, default=3600)

    reset_parser = commands.add_parser("reset")
    reset_parser.add_argument("--design", required=True)
    reset_parser.add_argument("--models", nargs="+", required=True)
    reset_parser.add_argument("--replace", nargs="*", default=[], help="ORIGINAL=COPY pairs")
    reset_parser.add_argument("--out", required=True)
    reset_parser.add_argument("--timeout", type=int, default=600)

    args = parser.parse_args()
    if args.command == "scan":
        scan(args)
    else:
        args.replace = dict(pair.split("=", 1) for pair in args.replace)
        reset(args)


if __name__ == "__main__":
    main()
