source constraints/pbc_clock.sdc

# FUNCTIONAL MODE
# Scan shift is off and the flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# The logic takes its reset from the synchronizer, not from the pin.
set_case_analysis 0 [get_ports test_mode]
# No memory test is started. The constant stops at the port register of bist_start, so the
# collars' test paths are timed here as well as in mbist.
set_case_analysis 0 [get_ports bist_start]

source constraints/pbc_ports.sdc
