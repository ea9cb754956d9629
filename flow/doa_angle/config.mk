# design
export PLATFORM = asap7
export DESIGN_NAME = doa_angle
export DESIGN_NICKNAME = doa_angle
export BLOCK_DIR = flow/doa_angle

export VERILOG_FILES := $(filter-out rtl/models/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/doa_angle.json'))['files']))"))
export SDC_FILE = constraints/doa_angle/common.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The first threshold voltage named gives the flops and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl
export SCAN_CHAINS = clk_core {0 1 2 3}

# synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# The kit's adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# floorplan
# The bank row fills the width: four pairs of 16.72 um banks with a 12 um gap.
# The core keeps 2.16 um (eight rows, and a whole number of M4 tracks) from the
# north and south edges, because pdngen drops the vias of rails on the die edge.
# The height is set for 53% once routed (floorplan chapter of the specification,
# partition outline): the first routed partition took 17,180 um2 of cells, taps
# and macros, which needs a core of at least 32,415 um2.
export DIE_AREA = 0 0 181.764 185.76
export CORE_AREA = 0 2.16 181.764 183.6

# Timing repair at the floorplan, on wire load models, took five minutes for
# little gain. The buffers are removed instead and placement repairs the design.
export REMOVE_ABC_BUFFERS = 1

export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = flow/lib/scan_swap.tcl
export POST_PDN_TCL = flow/lib/supply_check.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.62
# Repair leaves room for the routed wires, which load the placed buffer trees
# more than the placement estimate.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/lib/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(BLOCK_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL = flow/lib/supply_check.tcl

# clock tree
# Port budgets count from the registers' mean clock arrival, so the SDC is read
# again once the tree is built and timing is repaired after that.
export FLOW_SDC = constraints/doa_angle/common.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/lib/post_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Routing took up to 19 ps of hold and 6 ps of setup from the repaired tree, and
# sign-off reads hold 4 to 6 ps worse inside a block once it is timed flat.
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 10

# routing
export SKIP_REPORT_METRICS = 0

# final
# The fakeram and register file views have no layout, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fake.*

# eco
# Repair reads the sign-off constraints of func for setup and hold, those of
# scan for the shift paths' hold, and func again for a last setup and design
# pass; mbist.sdc is func.sdc read unchanged. Every net is routed afresh from
# the global routes, because the incremental detailed route can stop on a pin
# without access (DRT-1231, seen at the top in run top-h).
export ECO_REPAIR_STEPS = {constraints/doa_angle/func.sdc {design setup hold}} {constraints/doa_angle/scan.sdc {hold}} {constraints/doa_angle/func.sdc {setup design}}
export ECO_SLEW_MARGIN = 35
# The sign-off SDCs hold these ports by case analysis, which design repair
# would otherwise read as a reason to leave their trees alone (flow/lib/eco.tcl).
export ECO_DESIGN_FREE_PORTS = test_mode scan_en
export ECO_REROUTE_ALL = 1
# The flops at both ends of each failing setup path take their SLVT twin before
# the repair, which may not resize a scan flop (eco_pre_repair.tcl).
export ECO_PRE_REPAIR_TCL = $(BLOCK_DIR)/eco_pre_repair.tcl
export ECO_ALLOW_CONGESTION = 1
