source constraints/pbc_clock.sdc

# The flow leaves scan_en and test_mode free, so that one layout closes every mode.
source constraints/pbc_ports.sdc
