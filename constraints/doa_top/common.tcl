# clk_core
create_clock -name clk_core -period 909 [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 27 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views exist for the typical corner only, so their delays carry 10%.
set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

# register port crossing
# The request and done levels enter two-flop synchronizers. Command and read data
# stay stable while those levels are high, so they cross as qualified data.
set register_side [get_cells {u_reg_port.request_level_reg* u_reg_port.write_reg* u_reg_port.address_reg* u_reg_port.write_data_reg*}]
set core_side [get_cells {u_reg_port.done_level_reg* u_reg_port.read_data_reg*}]
set_max_delay 909 -ignore_clock_latency -from $register_side -to [get_clocks clk_core]
set_false_path -hold -from $register_side -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from $core_side -to [get_clocks clk_reg]
set_false_path -hold -from $core_side -to [get_clocks clk_reg]

# asynchronous resets
# Each reset port reaches only the clear and set pins of its own reset synchronizer.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set register_outside [at_mean_arrival clk_reg]

# cube input
set_input_delay {*}$core_outside -max 360 [get_ports {cube_tdata* cube_tvalid cube_tlast cube_tuser}]
set_input_delay {*}$core_outside -min 0 [get_ports {cube_tdata* cube_tvalid cube_tlast cube_tuser}]
set_output_delay {*}$core_outside -max 360 [get_ports cube_tready]
set_output_delay {*}$core_outside -min 0 [get_ports cube_tready]

# point output
set_input_delay {*}$core_outside -max 410 [get_ports point_tready]
set_input_delay {*}$core_outside -min 0 [get_ports point_tready]
set_output_delay {*}$core_outside -max 410 [get_ports {point_tdata* point_tvalid point_tlast}]
set_output_delay {*}$core_outside -min 0 [get_ports {point_tdata* point_tvalid point_tlast}]

# power control
set_input_delay {*}$core_outside -max 450 [get_ports pwr_ang_ack]
set_input_delay {*}$core_outside -min 0 [get_ports pwr_ang_ack]
set_output_delay {*}$core_outside -max 450 [get_ports pwr_ang_req]
set_output_delay {*}$core_outside -min 0 [get_ports pwr_ang_req]

# register port
set_input_delay {*}$register_outside -max 2500 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$register_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$register_outside -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan ports
# The scan ports carry no functional data. With scan_en held low the first flop
# of each chain takes its functional input, so the chain inputs keep a 0 ps
# outside delay on their own clock: the top's wiring gets the whole period and
# hold is still checked. Outside test mode the clamps hold scan_out[15:0] low,
# and the stitch's gates with test_mode hold scan_out[19:16], the top's own
# chains, low. A receiver outside reads them only in shift, at the scan mode's
# tester budget, and here they get 100 ps outside, which the specification's
# port rules ask to be above 0.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 0 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 0 [get_ports {scan_in[19]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_outside -max 100 [get_ports {scan_out[19]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[19]}]

# test controls
# scan_en and test_mode are static in functional operation. The flow reads them
# with no outside delay, so their trees to every scan flop get the whole period.
set_input_delay {*}$core_outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
