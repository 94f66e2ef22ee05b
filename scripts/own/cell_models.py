#!/usr/bin/env python3
"""Zero-delay simulation models of the ASAP7 cells, made from the kit's Liberty."""
import argparse
import glob
import os
import re
import subprocess
import sys

GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["LVT", "RVT", "SLVT"]

# Yosys leaves out integrated clock gates, whose Liberty has a statetable and
# no next_state. The latch is transparent while CLK is low, as the Liberty's
# latch_posedge_precontrol says.
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = []
    for vt in VTS:
        for group in GROUPS:
            found = sorted(glob.glob(f"{args.platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                sys.exit(f"cell_models: expected one {group} {vt} TT Liberty, found {len(found)}")
            libraries += found

    os.makedirs(args.out, exist_ok=True)
    cells = os.path.join(args.out, "cells.v")
    script = [f"read_liberty -overwrite -ignore_miss_func -ignore_miss_dir {lib}" for lib in libraries]
    script.append(f"write_verilog -noattr {cells}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("cell_models: yosys failed\n" + result.stdout + result.stderr)

    # Clock gates
    gates = set()
    for lib in libraries:
        if "_SEQ_" in lib:
            with open(lib) as text:
                gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)", text.read()))
    if not gates:
        sys.exit("cell_models: no ICG cell found in the Liberty")
    with open(os.path.join(args.out, "clock_gates.v"), "w") as out:
        out.write("// Written by scripts/own/cell_models.py\n")
        for name in sorted(gates):
            out.write(GATE_MODEL.format(name=name))

    print(f"cell_models: {len(libraries)} Liberty files, {len(gates)} clock gates, in {args.out}")


if __name__ == "__main__":
    main()
