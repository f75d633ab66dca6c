source constraints/pbc_clock.sdc

# MEMORY TEST MODE
# Scan shift is off while the engine runs at the functional clock.
set_case_analysis 0 [get_ports scan_en]
# The logic takes its reset from the synchronizer, not from the pin.
set_case_analysis 0 [get_ports test_mode]

source constraints/pbc_ports.sdc
