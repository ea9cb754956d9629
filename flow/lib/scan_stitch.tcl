source flow/lib/scan.tcl
stitch_scan_chains $::env(SCAN_CHAINS) 10.0 \
    [expr {[info exists ::env(SCAN_ENDS_AT_PINS)] ? $::env(SCAN_ENDS_AT_PINS) : 0}] \
    [expr {[info exists ::env(SCAN_OUTPUT_GATE)] ? $::env(SCAN_OUTPUT_GATE) : ""}]
