# test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]
# scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no flop takes its scan input, so the chain inputs have no
# effect in operation, and the interface chapter has them held low outside test.
set_case_analysis 0 [get_ports scan_in*]

source constraints/doa_top/common.tcl
