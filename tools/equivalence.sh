#!/bin/sh
# eqcheck of a layout netlist against the RTL. It refuses linked paths and inputs in its own folder, so it runs
# in the real folder with the inputs one below. Registers pair by name, since synthesis keeps them; the
# reference leaves out the registers that only assertions read, as synthesis does.
set -eu
folder=$(realpath -m "$1"); netlist=$2; stages=$3; libs=$4; lanes=$5; rtl=$6
rm -rf "$folder"
mkdir -p "$folder/in"
lib_words=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top cli_rsrp -G LANES="$lanes" $lib_words --ignore-assertions --remove-port scan_out -o "$folder/in/ref.v" $rtl \
    > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; exit 1; }
python3 scripts/strip_ports.py "$netlist" "$folder/in/net.v" scan_out
cp -r "$stages" "$folder/in/stages"
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'cli_rsrp'
verilog_design2_top: 'cli_rsrp'
liberty_files: [${lib_list%, }]
coarse_cells: true
golden_x: free
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
report_json: 'report.json'
threads: 8
budget_wall_s: 1200
JOB
cd "$folder"
taskset -c 0-7 eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
tail -5 eqcheck.log
