#!/usr/bin/env bash
# Routes run of the testbench on a top whose header links' copies of the link
# state are set one cycle after vec_link_up rather than with it. Passes only
# when the run stops on the top's assertion that each copy equals
# vec_link_up.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench_bad_link}
rm -rf "$out"
mkdir -p "$out"

sed 's/hdr_link_up <= hdr_link_up | {8{slices_ready}};/hdr_link_up <= hdr_link_up | {8{vec_link_up}};/' \
  rtl/irt_top.sv > "$out/irt_top.sv"
if cmp -s rtl/irt_top.sv "$out/irt_top.sv"; then
  echo "the copy's set term was not found in rtl/irt_top.sv"
  exit 1
fi
tb/bench_assert_stop.sh "$out" rtl/irt_top.sv "$out/irt_top.sv" "link state" \
  'assert \(hdr_link_up ==' || exit 1
echo "the routes run stops on the link state assertion with late copies, as it must"
