# supplies
# The partitions sit on the switched rail VDD_ANG, and VSS is shared.
set rail [odb::dbNet_create [ord::get_db_block] VDD_ANG]
$rail setSpecial
$rail setSigType POWER
# The first rule that matches a pin connects it.
add_global_connection -net VDD_ANG -inst_pattern {u_angle[0-3]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_ANG

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 via arrays break the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# power mesh
# M8 and M9 carry all three nets over the whole L. Every strap of a net then
# crosses every other strap of that net, so the four partitions' VDD_ANG and the
# VSS of both domains are joined in metal, and VDD reaches the channels over the
# partitions. VDD has 4 bumps against 30 for VDD_ANG and 34 for VSS, so it takes
# two straps in each group of four and carries its current sideways over the
# partitions. The straps are 1.8 um wide (the deck allows 2.0) at the 1.0 um
# spacing that the deck asks between wide M8 and M9 shapes, so each net still
# runs under every 16 um bump pad. Run top-f, with one 1.6 um strap of each net
# every 12.5 um on M9 and 21.6 um on M8, dropped 3.53% on VDD, 2.42% on VSS and
# 2.19% on VDD_ANG (limit 2.0%).
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 11.2 -offset 5.0 -nets {VSS VDD VDD_ANG VDD}
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 11.2 -offset 2.0 -nets {VSS VDD VDD_ANG VDD}
add_pdn_connect -grid core -layers {M7 M8}
# The default M8-M9 arrays break the deck's cut spacing in the GDS.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
# M7 straps over each partition take VDD_ANG and VSS from its M6 pins up to the mesh.
define_pdn_grid -name partitions -macro -cells doa_angle -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0 -nets {VDD_ANG VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# memories
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid memories -layers {M4 M5}
