set odb_file $::env(LAYOUT_ODB)
set dump_file $::env(LAYOUT_DUMP)
if {![file readable $odb_file]} {
    puts "error: missing database $odb_file"
    exit 1
}
read_db $odb_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stream [open $dump_file w]
puts $stream "design [$block getName]"

# die outline
# The top's die is an L, so its polygon is written and not the bounding box.
set points [[$block getDieAreaPolygon] getPoints]
set die {}
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend die [expr {[$point getX] / $dbu}] [expr {[$point getY] / $dbu}]
}
puts $stream "die $die"

# placed instances
# Fill, decap, tap and end cells are left out because they cover every row.
set skipped {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT COVER COVER_BUMP}
set written 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in $skipped || ![$inst isPlaced]} {
        continue
    }
    set kind [expr {[string match BLOCK* $type] ? "block" : "cell"}]
    set box [$inst getBBox]
    puts $stream [format "%s %s %s %.3f %.3f %.3f %.3f" $kind [$master getName] [$inst getName] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    incr written
}
close $stream

if {[llength $die] < 8 || $written == 0} {
    puts "error: $odb_file has no die area or no placed instance"
    exit 1
}
puts "layout_dump: $written instances of [$block getName] written to $dump_file"
