#!/usr/bin/env bash
set -euo pipefail
trap 'echo "run failed" >&2; exit 2' ERR

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
[ $# -ge 1 ] || { echo "usage: prove_strengthened.sh NAME [MUTANT] [WORK]" >&2; exit 2; }
name=$1
mutant=${2:-$name}
base=$(realpath -m "${3:-$root/build/formal_strengthened}")
work=$base/$mutant
scope=$here/invariants/$name.scope
checker=$here/invariants/$name.sv
[ -f "$scope" ] && [ -f "$checker" ] || { echo "no scope or checker for $name" >&2; exit 2; }
lemmas=$(awk '$1 == "lemmas" { print $2 }' "$scope")
seconds=${PROOF_SECONDS:-600}

# NETLISTS
# The miter keeps apart what the checker names, whichever patch it is built from.
mkdir -p "$base"
MITER_ONLY=1 "$here/prove_mutant.sh" "$mutant" "$base" > "$base/$mutant.build.log" 2>&1
python3 "$here/shared_miter.py" "$work/gold/registers.json" "$work/gate/registers.json" "$scope" \
    "$work/miter.json" > "$work/miter_build.log"

elaborate() {
    yosys -q -p "read_slang $1; proc; write_json $2"
}

# LEMMAS ON THE UNMUTATED DESIGN
# A lemma scope of its own reads the registers outside its keep lines as free values (the RTL paired with
# itself, so nothing is kept apart) and may ask for a deeper induction.
assume=""
design=$work/miter.json
if [ -n "$lemmas" ]; then
    elaborate "$here/invariants/$lemmas.sv" "$work/lemmas.json"
    gold=$work/gold/registers.json
    top=cli_rsrp
    lemma_depth=3
    if [ -f "$here/invariants/$lemmas.scope" ]; then
        python3 "$here/shared_miter.py" "$gold" "$gold" "$here/invariants/$lemmas.scope" "$work/gold_local.json" \
            > "$work/gold_local.log"
        gold=$work/gold_local.json
        top=miter
        lemma_depth=$(awk '$1 == "depth" { print $2 }' "$here/invariants/$lemmas.scope")
    fi
    python3 "$here/bind_checker.py" "$gold" $top "$work/lemmas.json" "$work/gold_lemmas.json"
    rm -rf "$work/lemmas"
    cat > "$work/lemmas.sby" <<SBY
[options]
mode prove
depth $lemma_depth
timeout $seconds

[engines]
smtbmc z3

[script]
read_json gold_lemmas.json
hierarchy -top $top
proc
flatten
setundef -zero -init

[files]
$work/gold_lemmas.json
SBY
    (cd "$work" && sby -f lemmas.sby > lemmas.log 2>&1) || true
    grep -E "summary: (engine|successful)|DONE" "$work/lemmas.log" | sed 's/^SBY [0-9:]* //' | tail -3
    if ! grep -q "DONE (PASS" "$work/lemmas.log"; then
        echo "LEMMAS NOT PROVED $lemmas"
        exit 3
    fi
    echo "LEMMAS PROVED $lemmas"
    python3 "$here/bind_checker.py" "$design" miter "$work/lemmas.json" "$work/miter_lemmas.json"
    design=$work/miter_lemmas.json
    # The lemmas hold on the unmutated design, so the equivalence may assume them.
    assume="chformal -assert2assume $lemmas"
fi

# EQUIVALENCE STRENGTHENED BY THE INVARIANTS
elaborate "$checker" "$work/checker.json"
python3 "$here/bind_checker.py" "$design" miter "$work/checker.json" "$work/miter_checked.json"
(cd "$work" && yosys -q -l equivalence_model.log -p "
    read_json miter_checked.json
    hierarchy -top miter
    proc
    $assume
    flatten
    setundef -zero -init
    async2sync
    dffunmap
    opt_clean
    setundef -undriven -anyseq
    write_smt2 -wires equivalence.smt2")
python3 "$here/abstract_multipliers.py" "$work/equivalence.smt2" "$work/equivalence_abstract.smt2"

# The base case runs from the start of zeros, the step from any state that keeps every check for the depth. The
# exit status tells a check that fails (1) from a time-out (3) and a failed run (2).
depth=${PROOF_DEPTH:-2}
for step in base induction; do
    option=""
    [ $step = base ] || option=-i
    timeout "$seconds" yosys-smtbmc -s z3 --presat --noprogress $option -t "$depth" \
        "$work/equivalence_abstract.smt2" > "$work/equivalence_$step.log" 2>&1 || true
    tail -n 2 "$work/equivalence_$step.log"
    if grep -q "Status: FAILED" "$work/equivalence_$step.log"; then
        grep -m 3 "Assert failed" "$work/equivalence_$step.log" || true
        echo "FAILS in the $step step: $name on $mutant"
        exit 1
    elif ! grep -q "Status: PASSED" "$work/equivalence_$step.log"; then
        echo "UNDECIDED $name on $mutant"
        exit 3
    fi
done
echo "PROVED $name on $mutant"
