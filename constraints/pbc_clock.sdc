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
# The SRAMs have a typical view only, so they take twice the cells' derate.
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# SLEW
# The SRAMs' views ask 0.04 ns on address and mask pins, which no cell meets and where their tables
# end. Every pin, those included, is held to 1.0 ns instead.
set_max_transition 1.0 [current_design]
