# Scheduling tile, port budgets in ps for every mode

# loads outside
set_load 5 [all_outputs]
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# From top registers. The whole design's timing put the earliest of these 17 ps after the
# receiving tile's mean clock arrival (run flat-09). The latest came 522 ps after it (the
# slot broadcast at the far tiles), which the tile meets with room, but a budget that late
# costs 210 um2 of upsized logic in synthesis, past the tile's outline, so the budget
# stays at 300 ps and flat timing checks the rest.
set registered_inputs [get_ports {rst_n tile_id* slot_* arr_* cfg_valid cfg_write cfg_addr* cfg_wdata* scan_in*}]
set_input_delay {*}$outside -max 300 $registered_inputs
set_input_delay {*}$outside -min 15 $registered_inputs

# Winners from the strip's centre. They reached the far tiles 558 ps after the tile's mean
# clock arrival in run flat-09, but a budget that late costs 70 um2 in synthesis, past
# the tile's outline, so the budget stays at 450 ps and flat timing checks the rest.
set_input_delay {*}$outside -max 450 [get_ports win_*]
set_input_delay {*}$outside -min 20 [get_ports win_*]

# read data from the SRAMs
set_input_delay {*}$outside -max 280 [get_ports mem*_rdata*]
set_input_delay {*}$outside -min 190 [get_ports mem*_rdata*]

# requests and accepts into the top's reductions
set_output_delay {*}$outside -max 950 [get_ports {req_* acc_*}]
set_output_delay {*}$outside -min 0 [get_ports {req_* acc_*}]

# into top registers
set registered_outputs [get_ports {gnt_* cfg_done cfg_rdata* cfg_busy tile_busy tile_ready tile_overflow scan_out*}]
set_output_delay {*}$outside -max 800 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Bin map into the top's OR over the eight tiles and its gap search, which must fit in
# what the wire from the far tiles leaves of this budget.
set_output_delay {*}$outside -max 800 [get_ports bin_map*]
set_output_delay {*}$outside -min 0 [get_ports bin_map*]

# to the SRAM pins through the top's wrapper
set_output_delay {*}$outside -max 200 [get_ports {mem*_ce mem*_we mem*_addr* mem*_wdata*}]
set_output_delay {*}$outside -min -30 [get_ports {mem*_ce mem*_we mem*_addr* mem*_wdata*}]
