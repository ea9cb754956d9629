# design
export PLATFORM = asap7
export DESIGN_NAME = doa_top
export DESIGN_NICKNAME = doa_top
export BLOCK_DIR = flow/doa_top
export ANGLE_RESULTS = build/flow/doa_angle/results/asap7/doa_angle/base

export VERILOG_FILES := $(filter-out rtl/models/%,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))
export SDC_FILE = constraints/doa_top/flow.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(ANGLE_RESULTS)/doa_angle.lef
# The partition's macros are listed too: the front end reads the partition's
# RTL for its ports and needs every module that it names.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The first threshold voltage named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# The partition's timing views join the corner lists only, so that synthesis,
# which treats the partition as a black box, does not wait for them.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ANGLE_RESULTS)/doa_angle_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ANGLE_RESULTS)/doa_angle_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(ANGLE_RESULTS)/doa_angle_typical.lib

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export SCAN_CHAINS = clk_core {16 17 18} clk_reg {19}

# A chain never passes through the first stage of a synchronizer. The rail
# acknowledge register stays off the chains too, because in test mode it
# releases the partitions' clamps, which their chains pass during shift.
export SCAN_EXCLUDE = u_reg_port.u_request_sync.meta_reg* u_reg_port.u_done_sync.meta_reg* pwr_ang_ack_q* link*.u_link.isolate_q*

# The pins are placed by script at the floorplan, because the pin placer cannot
# work on the L. Keeping the floorplan's variables tells the placement stage so.
export KEEP_VARS = 1

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_BLACKBOXES = doa_angle
export SYNTH_CANONICALIZE_TCL = $(BLOCK_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 909

# The kit's adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The L is the 574 x 391.28 um rectangle less its upper-right quarter, whose
# lower edge is the top of the horizontal channel over the south row. Two
# partition heights (185.76 um), the channel and the margins give the height.
export DIE_AREA = 0 0 574 0 574 199.92 287 199.92 287 391.28 0 391.28
export CORE_AREA = 1.08 1.08 572.92 1.08 572.92 198.84 285.92 198.84 285.92 390.15 1.08 390.15

# Timing repair at the floorplan, on wire load models, took minutes for little
# gain. The buffers are removed instead and placement repairs the design.
export REMOVE_ABC_BUFFERS = 1

export PRE_FLOORPLAN_TCL = $(BLOCK_DIR)/pre_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BLOCK_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/post_floorplan.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/bumps.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# Clock nets route on M4 to M7, close to the M5 that the tree's wire estimate
# assumes (the platform's fastroute.tcl, read again before global routing).
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.6
# Repair leaves 20% of the slew and capacitance limits for the routed wires,
# which on M2 and M3 carry more resistance than the placement estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
# Each top chain starts and ends at the flops nearest its scan pins, and an AND
# with test_mode holds its scan output low in operation. In run top-h chain 16
# ended at link 0 and reached its pin through 17 buffers, 45 ps late in func.
export SCAN_ENDS_AT_PINS = 1
export SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = flow/lib/supply_check.tcl

# clock tree
# Port budgets count from the registers' mean clock arrival, so the SDC is read
# again once the tree is built and timing is repaired after that.
export FLOW_SDC = constraints/doa_top/flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5

# routing
export SKIP_REPORT_METRICS = 0
# The timing repair at global route ran for over 40 minutes at the top without
# converging (runs top-c and top-d). Timing is repaired after the clock tree and
# by the ECO stage on the routed database instead.
export SKIP_INCREMENTAL_REPAIR = 1
# The layer settings made at the floorplan do not reach the global router's
# session. In run top-f it worked with no layer adjustment and put clock nets on
# M2 and M3, where the 187 um branch to the clock gate of u_angle3 took 266 ps
# with a 0.8 ns slew.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/pre_global_route.tcl
# Global routing takes each net's resistance into account when it picks layers,
# so that long nets leave M2 and M3 (run top-f: 150 to 270 ps on single
# wires of 60 to 190 um there).
export ENABLE_RESISTANCE_AWARE = 1

# final
# The fakeram views have no layout, so their GDS cells stay empty. The platform
# gives M8 and M9 no resistance, which stops the final report's drop analysis.
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(ANGLE_RESULTS)/6_final.gds
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final.tcl
# eco
# Before the ECO stage's repair, the repeaters of the feeds along the channels
# are made stronger. After it, nets that the repair drew across a partition get
# feeds, as after the clock tree.
export ECO_PRE_REPAIR_TCL = $(BLOCK_DIR)/eco_pre_repair.tcl
export ECO_POST_REPAIR_TCL = $(BLOCK_DIR)/eco_post_repair.tcl
# The incremental detailed route stopped with DRT-1231 on an untouched flop's
# pin in run top-h, so the ECO stage routes every net afresh from the global
# routes.
export ECO_REROUTE_ALL = 1
# Repair reads the sign-off constraints of func for setup and hold, then those
# of scan for the shift paths' hold, and func again for a last setup and design
# pass. angle_off and mbist time subsets of func's paths (mbist.sdc is func.sdc,
# angle_off.sdc adds case analysis), so they are checked after it, not repaired.
export ECO_REPAIR_STEPS = {constraints/doa_top/func.sdc {design setup hold}} {constraints/doa_top/scan.sdc {hold}} {constraints/doa_top/func.sdc {setup design}}
# Routed again from scratch, the channel nets of run top-h gained 20 to 43% of
# wire capacitance over the extraction that the repair had read, and five
# ended over the slew limit, so the repair kept 35% of the slew limit. In a
# trial ECO stage on top-j's database with the clock nets kept, one net along
# the horizontal channel (place6370, BUFx3 to det_mask[5] of u_angle2 and
# u_angle3, 218 um) ended at 0.358 ns at SS, where the placement estimate reads
# 0.222 ns. Run top-k then kept 50%: its design repair inserted 1,068 buffers
# in 621 nets (254 in 230 at 35%), the incremental global route spent 40
# minutes in maze routing, and the new routes detoured along the horizontal
# channel (net6894: 123 um apart, 146 fF of wire, 4.8 ns of slew at SS), which
# left setup at -1,862 ps. The repair keeps 35% again.
export ECO_SLEW_MARGIN = 35
# The sign-off SDCs hold these ports by case analysis, which design repair
# would otherwise read as a reason to leave their trees alone (flow/lib/eco.tcl).
export ECO_DESIGN_FREE_PORTS = test_mode scan_en scan_in*
# The cube input's port registers have the least hold of the whole design in
# flat timing (run top-j: +0.2 ps at FF on u_input.beat_data[51], whose leaf
# clock net the ECO stage had routed 8.7 ps slower), so hold keeps 10 ps here.
export ECO_HOLD_MARGIN = 10
# In the same trial the repair ended at +8.5 ps of setup at SS on its estimate,
# and the new routes took 8.1 ps of it (u_input.row_count[7] at +0.39 ps), so
# setup keeps 12 ps.
export ECO_SETUP_MARGIN = 12
# The top is placed and routed on the partition's base views, and its ECO stage
# (FLOW_VARIANT eco) repairs, reports and merges its GDS on those of the
# partition's ECO stage, on which the partition is signed off. Run top-j merged
# the base GDS into its ECO stage's GDS, and sign-off's lvs then found the
# partition's cell differing from the database.
ifeq ($(FLOW_VARIANT),eco)
export ANGLE_RESULTS = build/flow/doa_angle/results/asap7/doa_angle/eco
endif
