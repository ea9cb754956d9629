# isolation clamps
# The top reads no peak power, so the clamps on those partition outputs drive
# nothing, and the floorplan's dead-logic removal would take them out. Every
# partition output keeps its clamp.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "*clamp.g_bit*.u_and" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "clamps kept: $kept"
