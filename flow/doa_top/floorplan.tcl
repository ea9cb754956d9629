source flow/lib/macros.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions
# P1 stands in the south-west corner, P2 and P3 follow east, and P0 stands on P1.
# Each channel is 12 um or a few nm less, so that every copy, mirrored or not,
# keeps its M4 and M5 pins on the top's tracks.
set master [[ord::get_db] findMaster doa_angle]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
set partitions [list \
    u_angle1 2.16 2.16 R0 \
    u_angle2 [expr {2.16 + $width + 12.0}] 2.16 MY \
    u_angle3 [expr {2.16 + 2 * $width + 12.0 + 11.964}] 2.16 MY \
    u_angle0 2.16 [expr {2.16 + $height + 11.976}] MX]
foreach {name x y orientation} $partitions {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# row ring
# The ring macros stand 8 um west of the notch, next to the cube pins, with
# their pins facing the CFAR logic. Every y origin is a multiple of 2.16 um, so
# the M4 pins sit on M4 tracks.
set notch_y [expr {2.16 + $height + 12.0}]
proc track_y {y} {
    return [format %.3f [expr {2.16 * ceil($y / 2.16 - 1e-6)}]]
}
place_macro -macro_name [macro_of "*u_ring0.*"] -location [list 262.28 [track_y [expr {$notch_y + 7.4}]]] -orientation R0
place_macro -macro_name [macro_of "*u_ring1.*"] -location [list 262.28 [track_y [expr {$notch_y + 54.9}]]] -orientation R0

# point generator
# The cosine table and the point queue face each other across a 12 um gap at the
# west end of the top area, above the pins on P0's east edge.
set point_y [track_y [expr {$notch_y + 98.1}]]
place_macro -macro_name [macro_of "*u_cosine.*"] -location [list 186.3 $point_y] -orientation MY
place_macro -macro_name [macro_of "*u_queue.*"] -location [list 206.66 $point_y] -orientation R0

fix_macros

# notch
# The Doppler FFT engine owns the notch on every layer.
set die [$block getDieArea]
set notch [list [expr {round(287 * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$notch
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}
