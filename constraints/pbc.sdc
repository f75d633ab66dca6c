source constraints/pbc_clock.sdc

# The flow leaves scan_en and test_mode free, so that one layout closes every mode.
source constraints/pbc_ports.sdc

# TEST MODE
# Every mode holds test_mode constant, and it only chooses the reset source, so the flow does not
# time its own changes through the reset tree.
set_false_path -from [get_ports test_mode]

# SCAN ENABLE
# Sign-off holds scan_en at 0 in func and mbist and times it only in shift, at 40 ns. The flow leaves
# it free, so its paths are bounded by the shift period instead of the functional one, and its buffer
# tree is not repaired against a check that no mode makes.
set_max_delay 40.0 -from [get_ports scan_en]
