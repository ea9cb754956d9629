upf_version 2.0

# domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_ANGLE -elements {u_angle0 u_angle1 u_angle2 u_angle3}

# supplies
create_supply_port VDD -direction in
create_supply_port VDD_ANG -direction in
create_supply_port VSS -direction in

create_supply_net VDD -domain PD_TOP
create_supply_net VSS -domain PD_TOP
create_supply_net VDD_ANG -domain PD_ANGLE
create_supply_net VSS -domain PD_ANGLE -reuse

connect_supply_net VDD -ports VDD
connect_supply_net VDD_ANG -ports VDD_ANG
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_ANGLE -primary_power_net VDD_ANG -primary_ground_net VSS

# power states
add_port_state VDD -state {ON 0.63}
add_port_state VDD_ANG -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst doa_top_pst -supplies {VDD VDD_ANG VSS}
add_pst_state ALL_ON -pst doa_top_pst -state {ON ON GND}
add_pst_state ANGLE_OFF -pst doa_top_pst -state {ON OFF GND}

# isolation
# the clamps already exist in the RTL: one kit AND cell for each partition output bit,
# in the iso_clamp instances of angle_link, with its other input at !isolate. -instance
# names them so that no tool inserts isolation of its own, and every one of them must
# survive synthesis and ECOs. the order follows the concatenation in angle_link.
set angle_outputs {
  det_credit 1 pk_valid 1 pk_row 8 pk_doppler 6 pk_azimuth 5 pk_elevation 3
  pk_power 32 pk_last 1 slot_free 1 bist_done 1 bist_fail 10
}

set clamps {}
for {set p 0} {$p < 4} {incr p} {
  set bit 69
  foreach {port width} $angle_outputs {
    for {set i [expr {$width - 1}]} {$i >= 0} {incr i -1} {
      incr bit -1
      if {$width == 1} {
        set pin u_angle$p/$port
      } else {
        set pin u_angle$p/$port\[$i\]
      }
      lappend clamps [list link\[$p\]/u_link/u_clamp/g_bit\[$bit\]/u_and $pin]
    }
  }
  for {set i 0} {$i < 4} {incr i} {
    lappend clamps [list link\[$p\]/u_link/u_scan_clamp/g_bit\[$i\]/u_and u_angle$p/scan_out\[$i\]]
  }
}

set_isolation ISO_ANGLE -domain PD_ANGLE \
  -applies_to outputs \
  -location parent \
  -clamp_value 0 \
  -isolation_power_net VDD \
  -isolation_ground_net VSS \
  -isolation_signal isolate \
  -isolation_sense high \
  -instance $clamps
