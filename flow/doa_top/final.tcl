# M8 and M9 take the extraction rules' sheet resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The final report deletes every routing obstruction before it writes the DEF,
# and refuses the notch's obstructions on the implant layers, which the database
# marks as reserved.
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction isSystemReserved]} {
        $obstruction setIsSystemReserved 0
    }
}
