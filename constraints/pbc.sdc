source constraints/pbc_clock.sdc

# The flow leaves scan_en and test_mode free, so that one layout closes every mode.
source constraints/pbc_ports.sdc

# TEST MODE
# Every mode holds test_mode constant, and it only chooses the reset source, so the flow does not
# time its own changes through the reset tree.
set_false_path -from [get_ports test_mode]
