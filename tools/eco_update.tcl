# NETLIST UPDATE OF A ROUTED LAYOUT
# The layout program's update_layout pairs the routed base with ECO_NETLIST by register, block and
# port, keeps the cells and wires that still serve, and places, repairs and globally routes the
# rest. It times the edit on slow-corner extraction and repairs setup to the stage's margin.
update_layout -extract_args "-ext_model_file $::env(RC_RULES_SLOW)" -setup_margin $setup_margin $::env(ECO_NETLIST)
