#!/usr/bin/env bash
set -euo pipefail
trap 'echo "run failed" >&2; exit 2' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
[ $# -ge 1 ] || { echo "usage: prove_mutant.sh NAME [WORK]" >&2; exit 2; }
name=$1
work=${2:-$root/build/formal}/$name
patch_file=$here/mutants/$name.diff
[ -f "$patch_file" ] || { echo "no patch $patch_file" >&2; exit 2; }
rm -rf "$work"
mkdir -p "$work/gold" "$work/gate"

# SOURCES
files=$(cd "$root" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
for side in gold gate; do
    mkdir -p "$work/$side/rtl"
    cp "$root"/rtl/*.sv "$work/$side/rtl/"
done
patch -s -d "$work/gate" -p1 < "$patch_file"
if cmp -s <(cat "$work"/gold/rtl/*.sv) <(cat "$work"/gate/rtl/*.sv); then
    echo "patch $name changes nothing" >&2
    exit 2
fi

# COMPUTE DOMAIN OF EACH SIDE
for side in gold gate; do
    (cd "$work/$side" && yosys -q -l read.log -p "
        read_verilog -sv -lib $here/macro_boxes.v
        read_slang --top cli_rsrp --single-unit --ignore-assertions --ignore-timing $files
        proc
        flatten
        memory -nomap
        memory_map
        opt_clean
        write_json flat.json")
    python3 "$here/cut_domains.py" "$work/$side/flat.json" "$work/$side/cut.json" | tee "$work/$side/cut.log"
done

# MITER
for side in gold gate; do
    (cd "$work/$side" && yosys -q -l prepare.log -p "
        read_json cut.json
        dffunmap
        setundef -undriven -zero
        opt_clean
        write_json registers.json")
done
scope=$here/mutants/$name.scope
[ -f "$scope" ] || scope=/dev/null
# A scope with the line "method taint" keeps one copy of the registers and a taint bit beside each. Signal
# correspondence then merges the taint bits that always agree before the proof, which takes the 8,500
# latches of such a miter down to about 1,100.
builder=shared_miter.py
reduce=""
if grep -q '^method taint' "$scope"; then
    builder=taint_miter.py
    reduce="scorr; print_stats;"
fi
python3 "$here/$builder" "$work/gold/registers.json" "$work/gate/registers.json" "$scope" \
    "$work/miter.json" | tee "$work/miter_build.log"
(cd "$work" && yosys -q -l miter.log -p "
    read_json miter.json
    hierarchy -top miter
    setundef -zero -init
    techmap
    opt -fast
    dffunmap
    setundef -zero
    aigmap
    opt_clean
    stat
    write_aiger miter.aig")

# The strengthened proofs take the netlists from here. Otherwise they take about 300 MB a proof and are not
# read again.
[ -z "${MITER_ONLY:-}" ] || exit 0
rm -f "$work"/miter.json "$work"/gold/*.json "$work"/gate/*.json

# PROOF
# The exit status tells a mutant found different (1) from an undecided proof (3) and a failed run (2).
cd "$work"
timeout "${PROOF_SECONDS:-600}" yosys-abc -c "read_aiger miter.aig; strash; scleanup; print_stats; $reduce pdr; write_cex -a cex.aiw" \
    > proof.log 2>&1 || true
grep -E "^Property proved|^Output .* was asserted|miter" proof.log | tail -3
if grep -q "^Property proved" proof.log; then
    echo "PROVED $name"
elif grep -q "was asserted in frame" proof.log; then
    echo "DIFFERS $name"
    exit 1
else
    echo "UNDECIDED $name"
    exit 3
fi
