source constraints/doa_top/common.tcl

# test controls
# scan_en and test_mode are static in operation, and sign-off's scan mode times
# them at the tester's 10 ns clock. The flow holds test_mode low, as the
# functional modes do, so that its repair does not chase the test-mode paths
# from the rail acknowledge through the clamp enables. scan_en stays free, so
# that the shift paths get hold repair, but is out of setup repair, where it
# would be timed from clk_core into the clk_reg chain, and the two periods have
# no common multiple.
set_false_path -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
