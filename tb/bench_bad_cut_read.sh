#!/usr/bin/env bash
# reset_apb run of the testbench, whose last part reads registers cut by a
# core reset, on a register file whose read data and
# error flag take the core reset, so that a reset just after the core domain
# answers a read clears them before the pclk side takes them. Passes only when
# the run fails on a read that completed without apb_pslverr and with the
# wrong value.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_bad_cut_read}
rm -rf "$out"
mkdir -p "$out"

sed -e '/^    if (state == DECODE) begin$/{N;/response_rdata <= read_value;/s/^    if (state == DECODE) begin\n/    if (!rst_n) begin\n      response_rdata <= '"'"'0;\n      response_error <= 1'"'"'b0;\n    end else if (state == DECODE) begin\n/}' \
  rtl/irt_register_file.sv > "$out/irt_register_file.sv"
changes=$(diff rtl/irt_register_file.sv "$out/irt_register_file.sv")
if [ "$(echo "$changes" | grep -c '^<')" -ne 1 ] || [ "$(echo "$changes" | grep -c '^>')" -ne 4 ]; then
  echo "the response register was not found in rtl/irt_register_file.sv"
  exit 1
fi
tb/bench_build.sh "$out" rtl/irt_register_file.sv "$out/irt_register_file.sv" || exit 1

timeout 300 "$out/obj/bench" +test=reset_apb +period_ns=1 > "$out/run.log" 2>&1
grep -m 3 ' ERROR ' "$out/run.log"
tail -n 20 "$out/run.log" | grep '^BENCH'

if ! grep -q '^BENCH FAIL reset_apb' "$out/run.log"; then
  echo "the reset_apb run did not fail on the reset response register"
  exit 1
fi
if ! grep -q 'ERROR read of [0-9a-f]* cut by rst_n at .* without apb_pslverr' "$out/run.log"; then
  echo "the reset_apb run failed, but not on a cut read"
  exit 1
fi
echo "the reset_apb run fails on the reset response register, as it must"
