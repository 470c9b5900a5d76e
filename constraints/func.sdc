# CLOCKS
create_clock -name clk -period 1017.25 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# CLOCK TREE TRANSITION
# Every pin of both trees, gates and SRAM clock pins included, at every corner. The 60 ps is the limit that
# sign-off holds the kit's clock pins to at the typical corner.
set_max_transition 60 -clock_path [get_clocks clk]
set_max_transition 60 -clock_path [get_clocks hclk]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views have one corner only, so their delays get the wider derate of a typical-only view.
set sram_cells [get_lib_cells -quiet */fakeram7_*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# SCAN CONTROLS
set_case_analysis 0 [get_ports scan_mode] ;# static in functional mode, holds the reset synchronizers live
if {![info exists scan_timed]} {
    # Functional mode keeps scan off. The layout flow sets scan_timed, so that shift paths are repaired there too.
    set_case_analysis 0 [get_ports scan_en]
}

# BOUNDARY
# A timing model is written without the driving cell, which it would add to every arc.
if {![info exists timing_model]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# TONE STREAM (clk)
set tone_inputs [get_ports {tone_valid tone_first tone_last tone_data[*]}]
set_input_delay {*}$clk_outside -max 360 $tone_inputs
set_input_delay {*}$clk_outside -min 0 $tone_inputs
set_output_delay {*}$clk_outside -max 360 [get_ports tone_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports tone_ready]

# REPORT STREAM (clk)
set_input_delay {*}$clk_outside -max 510 [get_ports rpt_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports rpt_ready]
set report_outputs [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$clk_outside -max 510 $report_outputs
set_output_delay {*}$clk_outside -min 0 $report_outputs

# AHB-LITE (hclk)
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*]}]
set_input_delay {*}$hclk_outside -max 1100 $ahb_inputs
set_input_delay {*}$hclk_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$hclk_outside -max 1100 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 14 shift on clk and chain 15 on hclk. The enable is timed from clk, and into the hclk registers
# as a crossing.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 407 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 407 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$hclk_outside -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$hclk_outside -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and hresetn assert at any time and are released through synchronizers, so their paths are bounded in
# delay only: into registers, and into the gates that force tone_ready, rpt_valid, ahb_hreadyout and
# ahb_hresp while a reset is asserted. Those bounds end at the gates' reset inputs, because the outputs' own
# budgets leave nothing of 1 ns, and the registered paths through the gates stay timed.
proc driver_pin {net} {
    get_pins -quiet -of_objects $net -filter "direction == output"
}
proc reset_inputs {outputs resets} {
    set found {}
    foreach port [get_ports $outputs] {
        set pin [driver_pin [get_nets [get_name $port]]]
        while {[llength $pin] == 1} {
            set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
            if {[llength $inputs] != 1} {
                break
            }
            set pin [driver_pin [get_nets -of_objects $inputs]]
        }
        foreach input [get_pins -quiet -of_objects [get_cells -quiet -of_objects $pin] -filter "direction == input"] {
            set net [get_nets -of_objects $input]
            while {![llength [get_ports -quiet -of_objects $net]] && [llength [set source [driver_pin $net]]] == 1
                   && [llength [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]] == 1} {
                set net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]]
            }
            foreach source [get_ports -quiet -of_objects $net] {
                if {[get_name $source] in $resets} {
                    lappend found $input
                }
            }
        }
    }
    return $found
}
set reset_gates [reset_inputs {tone_ready rpt_valid ahb_hreadyout ahb_hresp} {rst_n hresetn}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}] -to [concat [all_registers] $reset_gates]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them ends at a two-flop synchronizer or at a register that a
# synchronized handshake loads while the source holds its data, so only the delay is bounded, to one clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
