#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/lanes
work=${UNIT_WORK:-$(mktemp -d)}
mkdir -p "$work"

packages=(
  "$root/rtl/cli_rsrp_tables_pkg.sv"
  "$root/rtl/cli_rsrp_pkg.sv"
  "$root/model/cli_rsrp_model_pkg.sv"
  "$here/lanes_golden_pkg.sv"
)
units=(
  "$here/icg_model.sv"
  "$root/rtl/clock_gate.sv"
  "$root/rtl/seq_gen.sv"
  "$root/rtl/despread.sv"
  "$root/rtl/corr_lane.sv"
  "$root/rtl/lane_array.sv"
  "$root/rtl/regen_subtract.sv"
)

# bench name, top module, parameters
runs=(
  "seq_gen seq_gen_tb"
  "despread despread_tb"
  "lane_array_8 lane_array_tb -GLANES=8"
  "lane_array_6 lane_array_tb -GLANES=6"
  "lane_array_12 lane_array_tb -GLANES=12"
  "regen_subtract regen_subtract_tb"
  "chain_8 chain_tb -GLANES=8"
  "chain_6 chain_tb -GLANES=6"
  "chain_12 chain_tb -GLANES=12"
)

selected=("$@")
failed=0
for entry in "${runs[@]}"; do
  read -r name top params <<<"$entry"
  if [ ${#selected[@]} -gt 0 ] && [[ ! " ${selected[*]} " =~ " $name " ]]; then
    continue
  fi
  for file in "${packages[@]}" "${units[@]}"; do
    if [ ! -f "$file" ]; then
      echo "FAIL $name: missing $file"
      failed=1
      continue 2
    fi
  done
  build=$work/$name
  log=$work/$name.log
  if ! verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
        --top-module "$top" $params -Mdir "$build" -o sim \
        "${packages[@]}" "${units[@]}" "$here/$top.sv" >"$log" 2>&1; then
    echo "FAIL $name: build, see $log"
    failed=1
    continue
  fi
  if "$build/sim" >>"$log" 2>&1 && grep -q "^PASS" "$log"; then
    grep "^PASS" "$log"
  else
    echo "FAIL $name: see $log"
    grep -m 5 "ERROR\|FAIL\|Assertion" "$log" || true
    failed=1
  fi
done
exit $failed
