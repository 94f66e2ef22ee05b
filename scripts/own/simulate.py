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


# Named-member assignment patterns
# Icarus 13 cannot parse a localparam given as an assignment pattern with
# member names, so the reset check simulates a copy in which each one is a
# constant function, and compares the two forms' values on every run.
PATTERN_HEAD = re.compile(r"\blocalparam\s+((?:\w+::)?\w+)\s+(\w+)\s*=\s*\Z")
PATTERN_END = re.compile(r"\}\s*;")
MEMBER = re.compile(r"\s*(\w+)\s*:\s*(\S.*?)\s*\Z", re.S)
SCOPE = re.compile(r"\b(package|module|interface|program|class)\s+(\w+)|\bend(package|module|interface|program|class)\b")


def blank_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)


def rewrite_patterns(path, spoil):
    """Return the text of path with its patterns rewritten, and (package, name) of each."""
    text = open(path).read()
    code = blank_comments(text)
    pieces = []
    constants = []
    done = 0
    for opening in re.finditer(r"'\{", code):
        where = "{}:{}".format(path, code.count("\n", 0, opening.start()) + 1)
        head = PATTERN_HEAD.search(code, 0, opening.start())
        if head is None:
            raise ValueError(f"{where}: assignment pattern that is not the value of a localparam of a named type")
        kind, name = head.groups()
        scopes = SCOPE.findall(code, 0, head.start())
        if not scopes or scopes[-1][0] != "package":
            raise ValueError(f"{where}: {name} is not declared in a package")
        end = PATTERN_END.search(code, opening.end())
        if end is None or re.search(r"[{}]", code[opening.end():end.start()]):
            raise ValueError(f"{where}: {name} is a nested pattern or has braces in a member value")

        default = None
        assignments = []
        for entry in code[opening.end():end.start()].split(","):
            member = MEMBER.match(entry)
            if member is None:
                raise ValueError(f"{where}: {name} has a positional or empty member ({entry.strip()!r})")
            if member.group(1) == "default":
                if member.group(2) not in ("'0", "'1"):
                    raise ValueError(f"{where}: {name} has default {member.group(2)}, and only '0 and '1 are rewritten")
                default = member.group(2)
            else:
                assignments.append(list(member.groups()))
        if spoil and not constants and assignments:
            assignments[0][1] = f"~({assignments[0][1]})"

        function = f"{name.lower()}_value"
        body = [f"{kind} value;"] + ([f"value = {default};"] if default else [])
        body += [f"value.{member} = {value};" for member, value in assignments] + ["return value;"]
        replacement = (f"function automatic {kind} {function}(); {' '.join(body)} endfunction "
                       f"localparam {kind} {name} = {function}();")
        pieces += [text[done:head.start()], replacement + "\n" * code.count("\n", head.start(), end.end())]
        done = end.end()
        constants.append((scopes[-1][1], name))
    return "".join(pieces) + text[done:], constants


def constant_values(tool, sources, constants, out, timeout):
    """Values of the package constants as tool reads them, or an error text."""
    os.makedirs(out, exist_ok=True)
    wrapper = os.path.join(out, "pattern_values.sv")
    with open(wrapper, "w") as module:
        module.write("module pattern_values;\n  initial begin\n")
        for package, name in constants:
            module.write(f'    $display("VALUE {package}::{name} %h", {package}::{name});\n')
        module.write("    $finish;\n  end\nendmodule\n")

    build_log = os.path.join(out, "compile.log")
    if tool == "verilator":
        program = os.path.join(out, "obj", "Vpattern_values")
        command = ["/usr/local/bin/verilator", "--binary", "-j", "1", "--threads", "1", "-Wno-fatal",
                   "--top-module", "pattern_values", "--Mdir", os.path.join(out, "obj"), *sources, wrapper]
        run_command = [program]
    else:
        program = os.path.join(out, "pattern_values.vvp")
        command = ["iverilog", "-g2012", "-o", program, "-s", "pattern_values", *sources, wrapper]
        run_command = ["vvp", "-n", program]
    if run(command, build_log, timeout) != 0:
        return None, f"{tool} failed on the constants, see {build_log}"
    values_log = os.path.join(out, "values.log")
    if run(run_command, values_log, timeout) != 0:
        return None, f"the {tool} run of the constants failed, see {values_log}"
    values = dict(re.findall(r"^VALUE (\S+) (\S+)$", open(values_log).read(), re.M))
    for package, name in constants:
        if not re.fullmatch(r"[0-9a-f]+", values.get(f"{package}::{name}", "")):
            return None, f"{tool} gave no known value of {package}::{name}, see {values_log}"
    return values, None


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

    # Rewrite and compare patterns
    converted = os.path.join(args.out, "converted")
    os.makedirs(converted, exist_ok=True)
    simulated = []
    constants = []
    for path in files:
        try:
            text, found = rewrite_patterns(path, args.spoil_pattern)
        except ValueError as error:
            finish("RESET", False, str(error))
        if found:
            path = os.path.join(converted, os.path.basename(path))
            if path in simulated:
                finish("RESET", False, f"two sources named {os.path.basename(path)} hold patterns")
            with open(path, "w") as copy:
                copy.write(text)
            constants += found
        simulated.append(path)

    if constants:
        packages = [path for path in files if re.search(r"^\s*package\s+\w+\s*;", open(path).read(), re.M)]
        copies = [simulated[files.index(path)] for path in packages]
        original, error = constant_values("verilator", packages, constants, os.path.join(args.out, "verilator"),
                                          args.timeout)
        if error:
            finish("RESET", False, error)
        rewritten, error = constant_values("icarus", copies, constants, os.path.join(args.out, "icarus"), args.timeout)
        if error:
            finish("RESET", False, error)
        names = [f"{package}::{name}" for package, name in constants]
        for name in names:
            if rewritten[name] != original[name]:
                finish("RESET", False, f"rewritten {name} differs from the original: Icarus reads 'h{rewritten[name]}, "
                                       f"Verilator 'h{original[name]}")
        print("PATTERN " + ", ".join(f"{name} = 'h{original[name]}" for name in names)
              + " in Verilator (original) and Icarus (rewritten)")

    build_log = os.path.join(args.out, "compile.log")
    image = os.path.join(args.out, "reset.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_tb", os.path.join(HERE, "reset_tb.sv"),
               *args.models, *simulated]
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
    reset_parser.add_argument("--spoil-pattern", action="store_true", help=argparse.SUPPRESS)

    args = parser.parse_args()
    if args.command == "scan":
        scan(args)
    else:
        args.replace = dict(pair.split("=", 1) for pair in args.replace)
        reset(args)


if __name__ == "__main__":
    main()
