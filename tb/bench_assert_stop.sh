#!/usr/bin/env bash
# Builds the top's testbench with one design file replaced and runs its
# routes test, which must stop on an assertion of the top:
# bench_assert_stop.sh OUT DESIGN_FILE REPLACEMENT WHAT PATTERN. The run
# must stop on the one assertion of rtl/irt_top.sv whose line matches
# PATTERN (grep -E); WHAT names it in the messages. Used by the scripts that
# spoil a design file and must see that assertion catch it.
set -uo pipefail
cd "$(dirname "$0")/.."

out=$1
replaced=$2
replacement=$3
what=$4
pattern=$5

lines=$(grep -n -E "$pattern" rtl/irt_top.sv | cut -d: -f1)
if [ "$(echo "$lines" | grep -c .)" -ne 1 ]; then
  echo "not one line of rtl/irt_top.sv matches the $what assertion's pattern"
  exit 1
fi

tb/bench_build.sh "$out" "$replaced" "$replacement" || exit 1

timeout 300 "$out/obj/bench" +test=routes +period_ns=1 > "$out/run.log" 2>&1
grep -m 3 'Assertion failed' "$out/run.log"
if ! grep -q "irt_top.sv:$lines: Assertion failed" "$out/run.log"; then
  tail -n 5 "$out/run.log"
  echo "the routes run did not stop on the $what assertion"
  exit 1
fi
