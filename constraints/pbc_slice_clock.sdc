# CLOCK
if {![info exists clk_period]} {
    set clk_period 9.042
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.27 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SLEW
# The same limit as at the top, which times the slice flat.
set_max_transition 1.0 [current_design]
