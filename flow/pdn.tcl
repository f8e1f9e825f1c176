# Power grid

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M9 straps
# The M9 pitch keeps a full strap of each net over every regfile, whose
# supply pins are only 8.36 um wide on M4. The straps are drawn 0.4 um wide
# here, so that the stacks below them stay narrow, and flow/pdn_straps.tcl
# widens them to 2.0 um after the grid is built.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 0.4 -spacing 3.1 -pitch 7.2 -offset 1.0

# Via stacks
# Vias from V6 up are spread with -cut_pitch to keep the spacing that the
# deck asks for at V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.114}

# Macro supplies
# The M8 rails over the macros' pins are added by flow/pdn_straps.tcl.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch {0.114 0.114}
