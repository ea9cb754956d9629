source constraints/doa_top/common.tcl

# test controls
# scan_en and test_mode are static in operation, and sign-off's scan mode times
# them at the tester's 10 ns clock. The flow leaves both free, so that the shift
# paths get hold repair, but takes their paths out of setup repair at the
# functional clocks. scan_en would otherwise be timed from clk_core into the
# clk_reg chain, where the two periods have no common multiple.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# scan outputs
# In operation the clamps hold the partitions' chain outputs low, and sign-off's
# scan mode times every scan output at the tester's budget.
set_false_path -setup -to [get_ports scan_out*]
