#!/usr/bin/env bash
# reset_core run of the testbench, whose first part checks lookups at the
# settings' reset values, on a slice whose station settings reset
# to all zero instead of the decode of their zero values, so that every window
# lookup before the first station write reads set 0. Passes only when the run
# fails on a lookup result.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_bad_reset_settings}
rm -rf "$out"
mkdir -p "$out"

sed "s/station <= STATION_RESET;/station <= '0;/" rtl/irt_slice_config.sv > "$out/irt_slice_config.sv"
if [ "$(diff rtl/irt_slice_config.sv "$out/irt_slice_config.sv" | grep -c '^>')" -ne 1 ]; then
  echo "the station reset was not found in rtl/irt_slice_config.sv"
  exit 1
fi
tb/bench_build.sh "$out" rtl/irt_slice_config.sv "$out/irt_slice_config.sv" || exit 1

timeout 300 "$out/obj/bench" +test=reset_core +period_ns=1 > "$out/run.log" 2>&1
grep -m 3 ' ERROR ' "$out/run.log"
tail -n 20 "$out/run.log" | grep '^BENCH'

if ! grep -q '^BENCH FAIL reset_core' "$out/run.log"; then
  echo "the reset_core run did not fail on the zero station reset"
  exit 1
fi
if ! grep -q 'ERROR link [0-7] header [0-9]* .*: got ports' "$out/run.log"; then
  echo "the reset_core run failed, but not on a lookup result"
  exit 1
fi
echo "the reset_core run fails on the zero station reset, as it must"
