source constraints/pbc_slice_clock.sdc

# FUNCTIONAL MODE
# Scan shift is off and the flops take their functional data.
set_case_analysis 0 [get_ports scan_en]
# The reset comes from the top's synchronizer, not from the pin bypass.
set_case_analysis 0 [get_ports test_mode]

source constraints/pbc_slice_ports.sdc
