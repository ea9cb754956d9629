# Signal pins face the partition's north-east corner, which is the corner next to
# the top logic in every placement of the block. The cube and mask buses take the
# east half of the north edge, the peak, configuration and test ports the north
# half of the east edge.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set_io_pin_constraint -region top:[expr {$width / 2}]-$width -pin_names [get_ports {cw_* det_* slot_free}]
set_io_pin_constraint -region right:[expr {$height / 2}]-$height -pin_names [get_ports {pk_* cfg_* bist_* scan_* test_mode clk_core rst_n}]
