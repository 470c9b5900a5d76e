#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
work=${ENGINE_WORK:-$root/build/unit_engine}
runs=${*:-peak_rsrp engine_8 engine_6 engine_12 workload_8 workload_6 workload_12}
mkdir -p "$work"
cd "$root"

packages="rtl/cli_rsrp_tables_pkg.sv rtl/cli_rsrp_pkg.sv model/cli_rsrp_model_pkg.sv $here/engine_stimulus_pkg.sv"
design=$(ls rtl/*.sv | grep -v '_pkg.sv$')
failed=0

for run in $runs; do
    case $run in
        peak_rsrp)  top=peak_rsrp_tb; params=""; sources="rtl/clock_gate.sv rtl/peak_rsrp.sv" ;;
        engine_8)   top=engine_tb; params="-GLANES=8 -GCASE=0"; sources="$design models/*.sv" ;;
        engine_6)   top=engine_tb; params="-GLANES=6 -GCASE=0"; sources="$design models/*.sv" ;;
        engine_12)  top=engine_tb; params="-GLANES=12 -GCASE=0"; sources="$design models/*.sv" ;;
        workload_8) top=engine_tb; params="-GLANES=8 -GCASE=1"; sources="$design models/*.sv" ;;
        workload_6) top=engine_tb; params="-GLANES=6 -GCASE=1"; sources="$design models/*.sv" ;;
        workload_12) top=engine_tb; params="-GLANES=12 -GCASE=1"; sources="$design models/*.sv" ;;
        *) echo "unknown run: $run" >&2; exit 1 ;;
    esac
    build=$work/$run
    log=$work/$run.log
    if ! verilator --binary --timing --assert --timescale 1ps/1ps -j ${JOBS:-4} -Wno-fatal -Wno-lint -Wno-style \
            --top-module $top $params -Mdir "$build" -o sim \
            $packages $here/icg_model.sv $sources $here/$top.sv >"$log" 2>&1; then
        echo "FAIL $run: build, see $log"
        failed=1
        continue
    fi
    if "$build/sim" ${SIM_ARGS:-} >>"$log" 2>&1 && grep -q "PASSED" "$log"; then
        grep "FIGURE\|PASSED\|checks\|symbols" "$log"
    else
        echo "FAIL $run: see $log"
        grep -m 10 "ERROR\|FAIL\|Assertion\|fatal\|%Error" "$log" || true
        failed=1
    fi
done
exit $failed
