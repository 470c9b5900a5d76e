#!/bin/sh
# eqcheck of a layout netlist against the RTL. It refuses linked paths and inputs in its own folder, so it runs
# in the real folder with the inputs one below. Registers pair by name, since synthesis keeps them; the
# reference leaves out the registers that only assertions read, as synthesis does.
set -eu
folder=$(realpath -m "$1"); netlist=$2; stages=$3; libs=$4; lanes=$5; rtl=$6
threads=${THREADS:-4}
rm -rf "$folder"
mkdir -p "$folder/in/lib"

# REFERENCE AND NETLIST
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top cli_rsrp -G LANES="$lanes" $lib_words --ignore-assertions --remove-port scan_out -o "$folder/in/ref.v" $rtl \
    > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }
python3 scripts/strip_ports.py "$netlist" "$folder/in/net.v" scan_out
cp -r "$stages" "$folder/in/stages"

# FLIP-FLOP STATES
# The kit's flip-flops with a QN pin alone keep !D as their state variable, while synthesis keeps the RTL value
# at D, so a paired check would meet every register as its complement. Copies of these libraries name the other
# variable of each such flip-flop as its state. The pins' functions stay exactly as in the kit.
lib_list=$(python3 - "$folder/in/lib" $libs <<'FLIP'
import gzip
import os
import re
import sys

def flip(match):
    body = re.sub(r'next_state : "([^"]*)"', r'next_state : "!(\1)"', match.group(1))
    swaps = (("clear :", "preset :"), ("clear_preset_var1", "clear_preset_var2"))
    for first, second in swaps:
        body = body.replace(first, "\0").replace(second, first).replace("\0", second)
    return "ff (IQNN,IQN) {" + body + "}"

names = []
for path in sys.argv[2:]:
    text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
    text, count = re.subn(r"ff \(IQN,IQNN\) \{([^{}]*)\}", flip, text)
    if count:
        path = os.path.join(sys.argv[1], os.path.basename(path).removesuffix(".gz"))
        open(path, "w").write(text)
    names.append(f"'{path}'")
print(", ".join(names))
FLIP
)

# JOB
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cli_rsrp'
verilog_design2_top: 'cli_rsrp'
liberty_files: [$lib_list]
coarse_cells: true
golden_x: free
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'DECAPx10_ASAP7_75t_L', 'DECAPx6_ASAP7_75t_L', 'DECAPx4_ASAP7_75t_L', 'DECAPx2_ASAP7_75t_L', 'DECAPx1_ASAP7_75t_L', 'FILLER_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_L', 'DECAPx10_ASAP7_75t_SL', 'DECAPx6_ASAP7_75t_SL', 'DECAPx4_ASAP7_75t_SL', 'DECAPx2_ASAP7_75t_SL', 'DECAPx1_ASAP7_75t_SL', 'FILLER_ASAP7_75t_SL', 'FILLERxp5_ASAP7_75t_SL']
hints: ['in/stages']
report_json: 'report.json'
threads: $threads
budget_wall_s: 1200
JOB
cd "$folder"
status=0
taskset -c 0-$((threads - 1)) eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$?
tail -5 eqcheck.log
exit $status
