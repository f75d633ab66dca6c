source flow/common/setup.tcl
source flow/common/clock_report.tcl
open_stage place

# PORT BUFFERS
# Every port that switches meets one buffer, so that the top drives and loads one known cell.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# Built with the slow corner alone. Every pin of the tree aims at 0.2 ns of slew there, which gives
# about 0.12 ns at the typical corner. The constraints' own limit is wider.
set_max_transition -clock_path 0.2 [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
repair_clock_nets
detailed_placement
check_placement

# TREE FIGURES
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $level_dir/reports/cts_clock.rpt [clock_slew_limit $::env(FLOW_SDC)] "slow corner, placement estimate"
save_stage cts
