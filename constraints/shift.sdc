# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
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
set_case_analysis 1 [get_ports scan_mode] ;# test mode holds the synchronized resets inactive
set_case_analysis 1 [get_ports scan_en] ;# shift: every scan register loads from its scan input

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set hclk_outside [at_mean_arrival hclk]

# PORTS ON clk
# Every port is held to 40% of the shift period, with chains 0 to 14 on clk.
set clk_inputs [get_ports {tone_valid tone_first tone_last tone_data[*] rpt_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_outputs [get_ports {tone_ready rpt_valid rpt_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# PORTS ON hclk
set hclk_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_haddr[*] ahb_htrans[*] ahb_hsize[*] ahb_hwdata[*] scan_in[15]}]
set hclk_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[15]}]
set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# RESETS
# rst_n and hresetn stay asynchronous in test mode, where they reach only the synchronizers' clears and the
# gates that force the stream and bus outputs, bounded as in functional mode.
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
# The two shift clocks are not related either. The functional crossings stay bounded here for the registers
# that keep no scan input (reset synchronizers and the AHB front end).
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
