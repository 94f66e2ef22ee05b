#!/usr/bin/env bash
# Routes run of the testbench on a register file that pulses cfg_write and
# cfg_read in the cycle after it loads the command's data, select, table, row
# and word, as it did before R41, rather than one cycle later. Passes only
# when the run stops on the top's assertion on the configuration command
# timing, which the two-cycle paths of those fields into the slices rest on.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_bad_command}
rm -rf "$out"
mkdir -p "$out"

sed -e 's/cfg_write <= issued_write;/cfg_write <= issue \& ~command_readback;/' \
    -e 's/cfg_read <= issued_read;/cfg_read <= issue \& command_readback;/' \
  rtl/irt_register_file.sv > "$out/irt_register_file.sv"
if [ "$(diff rtl/irt_register_file.sv "$out/irt_register_file.sv" | grep -c '^>')" -ne 2 ]; then
  echo "the pulse registers were not found in rtl/irt_register_file.sv"
  exit 1
fi
tb/bench_assert_stop.sh "$out" rtl/irt_register_file.sv "$out/irt_register_file.sv" "configuration command" \
  'assert \(cfg_select ==' || exit 1
echo "the routes run stops on the configuration command assertion with the early pulse, as it must"
