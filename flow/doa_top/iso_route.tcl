# Detailed route of release 1.1's ECO stage, in a process of its own.
#
# flow/doa_top/eco_isolation.tcl writes the edited and globally routed
# database, in which only the nets whose pins changed and the port clock nets
# have lost their wires, and runs this script on it. The router keeps every
# other wire (incremental mode), so only those nets are routed afresh; its
# search and repair may rework a neighbour's wire where a violation names it.
#
# DRT-1231 (a pin without an access point in a routing window) has stopped an
# incremental route on an untouched flop. A detailed route that stops inside
# a process leaves that process's router with the wires of the stopped pass:
# a second pass in the same process (runs iso-a to iso-d) ended with 108 violations at
# the first pass's window edges that no iteration could clear and that the
# written database does not hold. So on DRT-1231 this script names the pins in
# ISO_ROUTE_RETRY and exits with status 3, and the calling stage removes the
# wires of those pins' nets and starts a fresh process.
source $::env(FLOW_VARS)
source $::env(PLATFORM_TCL)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}

set out $::env(ISO_OUT)
read_db $::env(ISO_ROUTE_IN)
set block [ord::get_db_block]

set route_args [list -output_drc $out/iso_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

proc iso_route {} {
    global route_args out
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text]
    if {[llength $pins] == 0} {
        error "iso: detailed route failed: $message"
    }
    set stream [open $::env(ISO_ROUTE_RETRY) w]
    foreach {line pin} $pins {
        puts $stream $pin
        puts "iso: DRT-1231 on $pin"
    }
    close $stream
    exit 3
}

iso_route
set violations [drt::detailed_route_num_drvs]
puts "iso: detailed route ends with $violations violations"

set rounds 0
while {[check_antennas] > 0 && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    if {[catch {repair_antennas} message options]} {
        puts [dict get $options -errorinfo]
        error "iso: repair_antennas failed: $message"
    }
    iso_route
    incr rounds
}
set violations [drt::detailed_route_num_drvs]
set antennas [check_antennas -report_file $out/iso_antennas.rpt]
if {$violations > 0 || $antennas > 0 || ![design_is_routed -verbose]} {
    write_db $out/6_0_iso_failed.odb
    error "iso: incremental route left $violations violations, $antennas antenna violations or unrouted nets ($out/iso_drc.rpt, $out/6_0_iso_failed.odb)"
}

# fill
# Gaps left by removed cells and around the new ones are filled again.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $out/6_1_fill.odb
