source constraints/pbc_slice_clock.sdc

# MEMORY TEST MODE
# The slice sees no BIST signal; during a run it only holds its scan controls inactive.
set_case_analysis 0 [get_ports scan_en]
# The reset comes from the top's synchronizer, not from the pin bypass.
set_case_analysis 0 [get_ports test_mode]

source constraints/pbc_slice_ports.sdc
