# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports mp_*]

# BUDGETS
# Port delays count from the mean clock arrival at the slice's registers. Each outside delay is the top's
# pin budget plus the top's own logic and wire up to the slice edge:
#   pix_data   3.6 ns at the pin + 0.4 ns port buffer and wire          = 4.0 ns
#   tile_load  pix_valid pin, AND with pix_ready, buffers               = 4.2 ns
#   tile_*, cfg_*  top register, up to 600 um of wire                   = 2.5 ns
#   lane_*     packer register and its emit gating                      = 3.5 ns
#   mp_*       4.1 ns at the pin + 0.4 ns port buffer and wire          = 4.5 ns
#   norm_*, raw_*, tap_data  join adders, packer and accumulator logic  = 4.5 ns
#   cmd_word   command decode                                           = 5.5 ns
#   scan_*, test_mode  as at the top's test pins                        = 4.5 ns
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel input
set_input_delay {*}$outside -max 4.0 [get_ports pix_data*]
set_input_delay {*}$outside -min 0.0 [get_ports pix_data*]
set_input_delay {*}$outside -max 4.2 [get_ports tile_load]
set_input_delay {*}$outside -min 0.0 [get_ports tile_load]

# Tile control and settings from top registers
set control_inputs [get_ports {tile_valid tile_mode* tile_gain_set* tile_offset_set* tile_sof tile_phase* tile_mask* cfg_*}]
set_input_delay {*}$outside -max 2.5 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs

# Reset
# rst_n enters the slice's own synchronizer, which asserts at once and releases two edges later, so it
# is an asynchronous input. Its assertion is bounded by one period and has no hold check.
set_max_delay -ignore_clock_latency 9.0 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Output lanes from the packer
set_input_delay {*}$outside -max 3.5 [get_ports lane_*]
set_input_delay {*}$outside -min 0.0 [get_ports lane_*]
set_output_delay {*}$outside -max 4.5 [get_ports mp_*]
set_output_delay {*}$outside -min 0.0 [get_ports mp_*]

# Sums, statistics and commands to the top
set top_outputs [get_ports {norm_* raw_* tap_data*}]
set_output_delay {*}$outside -max 4.5 $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs
set_output_delay {*}$outside -max 5.5 [get_ports cmd_word*]
set_output_delay {*}$outside -min 0.0 [get_ports cmd_word*]

# Test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 4.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
