# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# Supply pins are the M6 straps, so the top can join them from M7 anywhere over the block.
# The M5 straps end at the core, because the north edge's signal pins are on M5.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At a 5.4 um pitch the rails and via stacks in the bank-pair gaps, where the
# bank registers and the hold buffers of the fakeram inputs sit, dropped 0.65%
# against the 0.4% that the partition is given.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macros
# The macros' supply pins are M4 bars along their whole width, so the core M5
# straps that pass over them only need vias down to M4.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} \
    -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
