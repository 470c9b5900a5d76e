kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 cells

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs: one compute clock period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.01725            # 983.04 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5                # 400 MHz fabric clock
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.030]

# PORT BUDGETS
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 40.0]        # scan ports, and every port in shift
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram7_256x32 = 1.5          # estimate: the abstract SRAM views carry no power
fakeram7_128x64 = 1.5

# THROUGHPUT
[[goal]]
figure = "bench_lanes"
min = 6
max = 12

[[goal]]
figure = "four_neighbor_margin_cycles"
value = "4 * ((24 / bench_lanes + 1) * 816 + 64) - bench_four_neighbor_cycles"
min = 0

# OUTLINE
# Frozen at RTL freeze: the L that gives 53% starting utilization to the scan netlist at its first placement.
# The figure is the bounding box of the L, which is what the command measures.
[[goal]]
figure = "die_area_um2"
min = 27750
max = 27900
