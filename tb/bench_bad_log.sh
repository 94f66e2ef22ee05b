#!/usr/bin/env bash
# Log run of the testbench on the violation log as it was before it registered
# the result links (commit dc5579c). Passes only when the run fails on the
# entry timing of an empty log, which the current log meets.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_bad_log}
rm -rf "$out"
mkdir -p "$out"

git show dc5579c:rtl/irt_violation_log.sv > "$out/irt_violation_log.sv" || exit 1
python3 scripts/own/cell_models.py --platform "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7" --out "$out/models" \
  > "$out/models.log" 2>&1 || { echo "cell models failed, see $out/models.log"; exit 1; }

# Design and bench sources, with the old log in place of the current one
mapfile -t sources < <(python3 - "$out/irt_violation_log.sv" <<'EOF'
import json
import sys
design = json.load(open("designs/irt_top.json"))
for path in design["files"] + design["bench"]["files"]:
    print(sys.argv[1] if path == "rtl/irt_violation_log.sv" else path)
EOF
)

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$out/obj" --top-module irt_tb -o bench -Itb -Irtl \
  models/fakeram7_64x256.sv models/fakeram7_256x32.sv models/fakeram7_128x64.sv models/fakeregfile_64x64.sv \
  "$out/models/clock_gates.v" "${sources[@]}" > "$out/build.log" 2>&1 \
  || { echo "verilator failed, see $out/build.log"; exit 1; }

timeout 300 "$out/obj/bench" +test=log +period_ns=1 > "$out/run.log" 2>&1
grep ' ERROR ' "$out/run.log"
tail -n 20 "$out/run.log" | grep '^BENCH'

if ! grep -q '^BENCH FAIL log' "$out/run.log"; then
  echo "the log run did not fail on the old violation log"
  exit 1
fi
if ! grep -q 'ERROR .* 0 entries held and a violation' "$out/run.log"; then
  echo "the log run failed, but not on the entry timing of an empty log"
  exit 1
fi
echo "the log run fails on the old violation log, as it must"
