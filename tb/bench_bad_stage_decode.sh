#!/usr/bin/env bash
# apb run of the testbench, whose unused-address part reads and writes every
# unlisted word of pages 0 to 3, on a register file that decodes STAGE0 to
# STAGE7 from offset bits 4:3 alone, so that the unlisted words 0x00A0 to
# 0x00BC answer as the stage registers. Passes only when the run fails on an
# access in that range that completed without apb_pslverr.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_bad_stage_decode}
rm -rf "$out"
mkdir -p "$out"

sed "s/assign select_stage = page == 8'h00 \&\& offset\[5:3\] == 3'b001;/assign select_stage = page == 8'h00 \&\& offset[4:3] == 3'b001;/" \
  rtl/irt_register_file.sv > "$out/irt_register_file.sv"
if [ "$(diff rtl/irt_register_file.sv "$out/irt_register_file.sv" | grep -c '^>')" -ne 1 ]; then
  echo "the stage decode was not found in rtl/irt_register_file.sv"
  exit 1
fi
tb/bench_build.sh "$out" rtl/irt_register_file.sv "$out/irt_register_file.sv" || exit 1

timeout 300 "$out/obj/bench" +test=apb +period_ns=1 > "$out/run.log" 2>&1
grep -m 3 ' ERROR ' "$out/run.log"
tail -n 20 "$out/run.log" | grep '^BENCH'

if ! grep -q '^BENCH FAIL apb' "$out/run.log"; then
  echo "the apb run did not fail on the narrow stage decode"
  exit 1
fi
if ! grep -q 'ERROR APB  *\(read\|write\) of 00[ab][0-9a-f] = [0-9a-f]* completed without apb_pslverr' "$out/run.log"; then
  echo "the apb run failed, but not on an unused address from 0x00A0 to 0x00BF"
  exit 1
fi
echo "the apb run fails on the narrow stage decode, as it must"
