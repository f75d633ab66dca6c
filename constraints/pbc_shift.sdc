# Scan shift runs at 25 MHz.
set clk_period 40.0
source constraints/pbc_clock.sdc

# SCAN SHIFT MODE
# Every scan flop takes its scan input, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]
# The tester holds the reset pin inactive, and every register's reset follows the pin.
set_case_analysis 1 [get_ports test_mode]

source constraints/pbc_ports.sdc

# RESET IN SHIFT
# With test_mode high the pin clears every register directly through the bypass, and the tester
# holds it inactive while shifting. It changes only between patterns, so its paths are bounded by
# one shift period instead of the functional one.
set_max_delay -ignore_clock_latency 40.0 -from [get_ports rst_n]
