# The profile SRAM's clock buffer swapped for the smallest buffer, so that one branch of the tree is too weak
# for its load.
set sram_clock [get_pins u_profile_store.u_sram.u_macro/clk]
set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sram_clock] -filter "direction == output"]]
replace_cell $driver [get_lib_cells */BUFx2_ASAP7_75t_L]
puts "damage: [get_full_name $driver] is now BUFx2_ASAP7_75t_L"
