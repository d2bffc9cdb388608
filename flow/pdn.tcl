# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's supply pins
# The pitches follow from the register files' current, which enters their M4 bars only where M5 straps
# cross them and reaches the top's feeds on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 vias at the default pitch stand closer than the kit's rule allows
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# register files: their M4 supply bars meet the core grid's M5 straps, which cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_32x46} -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
