source constraints/pbc_clock.sdc

# FUNCTIONAL MODE
# Scan shift is off and the flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# The logic takes its reset from the synchronizer, not from the pin.
set_case_analysis 0 [get_ports test_mode]
# No memory test is started, so the collars pass the functional accesses.
set_case_analysis 0 [get_ports bist_start]

source constraints/pbc_ports.sdc
