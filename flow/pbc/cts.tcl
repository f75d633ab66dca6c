source flow/common/setup.tcl
source flow/common/clock_report.tcl
source flow/pbc/blocks.tcl
open_stage place

# CLOCK TREE
# One tree from clk feeds the top's registers and clock gates, both clock pins of every SRAM and
# the four slices. A slice's view gives the insertion delay of its own tree (about 2.4 ns at the
# slow corner), and its branch must end that much earlier, so that the slice's registers are
# clocked with the top's. The tree builder only balances it so under a skew limit: without one,
# the slices' pins came 2.3 ns into a tree of 6.1 ns, and their registers 1.3 ns early. Every pin
# aims at 0.2 ns of slew at the slow corner, as in the slices.
set_max_transition -clock_path 0.2 [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -max_skew 0.3
repair_clock_nets
detailed_placement
check_placement

# TREE FIGURES
# The registers' latencies, and those of the block clock pins: each slice's pin plus its own
# insertion delay, and the SRAM pins as they stand.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set report $level_dir/reports/cts_clock.rpt
report_clock_tree $report [clock_slew_limit $::env(FLOW_SDC)] "slow corner, placement estimate"
report_block_clock_pins $report
save_stage cts
