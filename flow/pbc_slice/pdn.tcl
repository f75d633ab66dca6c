# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on met1 and straps on met4, which are the slice's supply pins. The top joins every strap from
# its met5 straps above.
define_pdn_grid -name slice_grid -voltage_domains CORE -pins met4
add_pdn_stripe -grid slice_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid slice_grid -layer met4 -width 1.6 -pitch 27.6 -offset 13.8
add_pdn_connect -grid slice_grid -layers {met1 met4}
pdngen
