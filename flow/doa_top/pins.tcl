# The pin placer does not handle an L-shaped die, so each group of pins is spread
# evenly along its stretch of edge. Pins sit just inside the die.
proc place_pin_row {ports layer x0 y0 x1 y1} {
    set count [llength $ports]
    set size [expr {$layer eq "M4" ? {0.2 0.024} : {0.024 0.2}}]
    set i 0
    foreach port $ports {
        set fraction [expr {($i + 0.5) / $count}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        incr i
    }
}

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# The notch's lower edge is the top of the horizontal channel over the south row.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set partition_height [expr {[[[ord::get_db] findMaster doa_angle] getHeight] / double($dbu)}]
set notch_y [expr {2.16 + $partition_height + 12.0}]

# cube input
# On the notch's west and south edges, within 60 um of its inner corner.
set cube [concat [port_names {clk_core rst_core_n cube_tvalid cube_tready cube_tlast cube_tuser}] [port_names cube_tdata*]]
# The notch carries a routing obstruction on every layer, and the router found
# no access to pins that touched it, so these pins stand 0.2 um clear of it.
place_pin_row [lrange $cube 0 67] M4 286.7 [expr {$notch_y + 0.72}] 286.7 [expr {$notch_y + 59.72}]
place_pin_row [lrange $cube 68 end] M5 288.0 [expr {$notch_y - 0.3}] 347.0 [expr {$notch_y - 0.3}]

# point output
# West edge, at the horizontal channel between P1 and P0.
place_pin_row [port_names point_*] M4 0.1 [expr {$notch_y - 11.68}] 0.1 [expr {$notch_y - 0.38}]

# register port
# South edge, at the channel between P1 and P2.
place_pin_row [port_names {clk_reg rst_reg_n reg_*}] M5 184.2 0.1 195.6 0.1

# power control and test
# South edge, at the channel between P2 and P3.
place_pin_row [port_names {pwr_* scan_* test_mode}] M5 378.0 0.1 389.3 0.1
