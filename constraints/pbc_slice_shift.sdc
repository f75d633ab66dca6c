# Scan shift runs at 25 MHz.
set clk_period 40.0
source constraints/pbc_slice_clock.sdc

# SCAN SHIFT MODE
# Every scan flop takes its scan input, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset pin inactive, and the slice reset follows it.
set_case_analysis 1 [get_ports test_mode]

source constraints/pbc_slice_ports.sdc
