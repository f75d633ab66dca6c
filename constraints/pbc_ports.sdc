# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports mp_*]

# BUDGETS
# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel input and handshake
set pixel_inputs [get_ports {pix_valid pix_data* pix_sof pix_cmd}]
set_input_delay {*}$outside -max 3.6 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs
set_output_delay {*}$outside -max 3.6 [get_ports pix_ready]
set_output_delay {*}$outside -min 0.0 [get_ports pix_ready]

# Macropixel output
set_output_delay {*}$outside -max 4.1 [get_ports mp_*]
set_output_delay {*}$outside -min 0.0 [get_ports mp_*]

# Test and memory test
set test_inputs [get_ports {scan_en test_mode scan_in* bist_start}]
set test_outputs [get_ports {scan_out* bist_done bist_fail}]
set_input_delay {*}$outside -max 4.5 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.5 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Reset
# The pin clears the registers asynchronously, and its release reaches the logic only through the
# two-stage synchronizer, so the pin's own paths get a bound and no hold check.
set_max_delay -ignore_clock_latency 9.0 -from [get_ports rst_n]
# The release is resynchronized, so no hold relation to clk exists at the pin.
set_false_path -hold -from [get_ports rst_n]

# Reset into the slices
# Each slice synchronizes its reset input again, so the top's reset reaches a slice as an
# asynchronous input, bounded by one period.
set_max_delay -ignore_clock_latency 9.0 -to [get_pins u_slice*/rst_n]
# The slice's own synchronizer takes the release, so no hold relation to clk exists at its pin.
set_false_path -hold -to [get_pins u_slice*/rst_n]
