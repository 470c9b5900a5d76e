#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/control}
here=tests/unit/control
rtl="rtl/cli_rsrp_tables_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/cdc_handshake.sv
     rtl/sram_128x64.sv models/fakeram7_128x64.sv rtl/ahb_slave.sv rtl/config_regs.sv rtl/profile_store.sv
     rtl/tone_ingress.sv rtl/report_fifo.sv $here/kit_cells.sv"

cd "$root"
mkdir -p "$build"
failed=0

run_bench() {
  local top=$1
  shift
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
    --top-module "$top" --Mdir "$build/$top" -o "$top" $rtl "$here/$top.sv" > "$build/$top.build.log" 2>&1 || {
    echo "FAIL $top: build, see $build/$top.build.log"
    failed=1
    return
  }
  for test in "$@"; do
    local log="$build/$top.$test.log"
    if "$build/$top/$top" "+test=$test" > "$log" 2>&1 && grep -q "^PASS" "$log" && ! grep -q "^ERROR\|Assertion failed" "$log"; then
      echo "PASS $top $test"
    else
      echo "FAIL $top $test, see $log"
      failed=1
    fi
  done
}

run_bench tb_control registers commit errors profile resets commit_resets
run_bench tb_ingress framing overrun handover report_fifo

exit $failed
