# hand-off views
VIEWS_ANGLE_RESULTS ?= $(angle_signoff)
VIEWS_TOP_RESULTS ?= $(top_final)
VIEWS_DIR ?= build/views

views_work = $(VIEWS_DIR)/work
views_negative = $(VIEWS_DIR)/negative
views_ctp_negative = $(views_negative)/clock_tree_paths
views_corners = slow typical fast
views_angle_modes = func scan mbist
views_top_modes = func angle_off scan mbist

views_of = $(addprefix $3/$1/,$1.gds $1.lef $(views_corners:%=$1_%.lib) $1.views.sdc \
    $1.v $1_physical.v $1.spef $(2:%=$1_%.sdc) $(notdir $4))

# Tie cells stay in the logical netlist, because removing them would leave
# their nets undriven in simulation and equivalence checks.
$(views_work)/netlist.tcl: mk/views.mk
	mkdir -p $(@D)
	printf '%s\n' 'read_db $$::env(VIEWS_ODB)' \
	    'set physical {}' \
	    'foreach lib [[ord::get_db] getLibs] {' \
	    '    foreach master [$$lib getMasters] {' \
	    '        if {[$$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {' \
	    '            lappend physical [$$master getName]' \
	    '        }' \
	    '    }' \
	    '}' \
	    'write_verilog -include_pwr_gnd $$::env(VIEWS_PHYSICAL)' \
	    'write_verilog -remove_cells $$physical $$::env(VIEWS_NETLIST)' > $@

# The port budgets find their reference pins from the clock arrivals as the
# SDC is read, so the layout and its parasitics are loaded first, at the
# corners of the flow.
$(views_work)/mode.tcl: mk/views.mk
	mkdir -p $(@D)
	printf '%s\n' 'source $$::env(FLOW_VARS)' \
	    'define_corners {*}$$::env(CORNERS)' \
	    'foreach corner $$::env(CORNERS) {' \
	    '    foreach lib $$::env([string toupper $$corner]_LIB_FILES) {' \
	    '        read_liberty -corner $$corner $$lib' \
	    '    }' \
	    '}' \
	    'read_db $$::env(VIEWS_ODB)' \
	    'foreach corner $$::env(CORNERS) {' \
	    '    read_spef -corner $$corner $$::env(VIEWS_SPEF)' \
	    '}' \
	    'set ::clock_tree_built 1' \
	    'read_sdc $$::env(VIEWS_SDC)' \
	    'set_propagated_clock [all_clocks]' \
	    'write_sdc -no_timestamp $$::env(VIEWS_OUT)' > $@

# $1 design, $2 database folder, $3 flow variables, $4 the database's SDC,
# $5 modes, $6 further files, $7 output folder
# Every step runs, and the check of the views at the end decides the result.
define write_views
out=$7/$1; work=$7/work/$1; status=0; \
rm -rf $$out $$work; \
mkdir -p $$out $$work/source; \
ln -s $(abspath $2)/6_final.odb $$work/source/6_final.odb; \
ln -s $(abspath $2)/6_final.spef $$work/source/6_final.spef; \
ln -s $(abspath $4) $$work/source/6_final.sdc; \
printf '%s\n' 'source $3' "set ::env(RESULTS_DIR) $$work/source" > $$work/vars.tcl; \
\
cp $2/6_final.gds $$out/$1.gds || status=1; \
cp $2/6_final.spef $$out/$1.spef || status=1; \
for file in $6; do cp $$file $$out/ || status=1; done; \
\
for corner in $(views_corners); do \
    FLOW_VARS=$$work/vars.tcl VIEW_SOURCE=6_final VIEW_CORNER=$$corner VIEW_OUT=$$out \
        $(OPENROAD) flow/lib/abstract.tcl > $$work/abstract_$$corner.log 2>&1 || status=1; \
    if grep -H -E $(sdc_unmatched) $$work/abstract_$$corner.log; then status=1; fi; \
    FLOW_VARS=$$work/vars.tcl VIEW_SOURCE=6_final VIEW_CORNER=$$corner VIEW_OUT=$$out \
        $(OPENROAD) flow/lib/clock_tree_paths.tcl > $$work/clock_tree_paths_$$corner.log 2>&1 || status=1; \
    if grep -H -E $(sdc_unmatched) $$work/clock_tree_paths_$$corner.log; then status=1; fi; \
    grep -h '^clock_tree_paths:' $$work/clock_tree_paths_$$corner.log; \
done; \
$(call views_outline,$3,$$out/$1.lef) > $$work/$1.lef && mv $$work/$1.lef $$out/$1.lef || status=1; \
\
VIEWS_ODB=$2/6_final.odb VIEWS_NETLIST=$$out/$1.v VIEWS_PHYSICAL=$$out/$1_physical.v \
    $(OPENROAD) $(views_work)/netlist.tcl > $$work/netlist.log 2>&1 || status=1; \
\
for mode in $5; do \
    FLOW_VARS=$3 VIEWS_ODB=$2/6_final.odb VIEWS_SPEF=$2/6_final.spef VIEWS_SDC=constraints/$1/$$mode.sdc \
        VIEWS_OUT=$$out/$1_$$mode.sdc $(OPENROAD) $(views_work)/mode.tcl > $$work/sdc_$$mode.log 2>&1 || status=1; \
    if grep -H -E $(sdc_unmatched) $$work/sdc_$$mode.log; then status=1; fi; \
done; \
\
for view in $(call views_of,$1,$5,$7,$6); do \
    if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; status=1; fi; \
done; \
if [ $$status = 0 ]; then ls -l $$out; fi; \
exit $$status
endef

# write_abstract_lef obstructs the whole bounding box, which for the top's L
# would block the notch where the chip places its FFT engine. Where the die
# is a polygon, each obstruction of the whole box becomes that polygon.
views_outline = awk -v die="$$(awk -F'"' '/^set env\(DIE_AREA\)/ {print $$2}' $1)" \
    'BEGIN {polygon = (split(die, xy) > 4)}; \
    $$1 == "SIZE" {box = "0 0 " $$2 " " $$4}; \
    polygon && $$1 == "RECT" && $$2 " " $$3 " " $$4 " " $$5 == box {sub(/RECT.*/, "POLYGON " die " ;")}; \
    {print}' $2

.PHONY: views views-angle views-top views-negative
views: views-angle views-top

# Each timing model's clock tree paths are written again as the latency to the
# registers, counting a partition model's own tree (flow/lib/clock_tree_paths.tcl).
# Its negative input is the partition's slow model with its first minimum
# clock tree path value made 1,000 ps longer, which this timing did not write.
views-angle: views-negative $(views_work)/netlist.tcl $(views_work)/mode.tcl
	$(call write_views,doa_angle,$(VIEWS_ANGLE_RESULTS),$(angle_vars),$(angle_results)/6_final.sdc,$(views_angle_modes),,$(VIEWS_DIR))
	rm -rf $(views_ctp_negative)
	mkdir -p $(views_ctp_negative)
	awk '/min_clock_tree_path/ {moved = 1} moved && sub(/values\("/, "values(\"1") {moved = 0} {print}' \
	    $(VIEWS_DIR)/doa_angle/doa_angle_slow.lib > $(views_ctp_negative)/doa_angle_slow.lib
	! FLOW_VARS=$(VIEWS_DIR)/work/doa_angle/vars.tcl VIEW_SOURCE=6_final VIEW_CORNER=slow VIEW_OUT=$(VIEWS_DIR)/doa_angle \
	    CTP_LIB=$(views_ctp_negative)/doa_angle_slow.lib $(OPENROAD) flow/lib/clock_tree_paths.tcl > $(views_ctp_negative)/check.log 2>&1
	grep -q '^clock_tree_paths: FAIL: clk_core min rise: the model holds 1[0-9.]* ps, but the report picks' $(views_ctp_negative)/check.log

# The ECO stage writes its constraints as 6_1_fill.sdc, which holds the last
# functional SDC of its repair. The timing models are written from the flow's
# constraints of the base variant, as the partition's views are, with the flow
# variables of the ECO stage, whose partition views are those of the
# partition's ECO stage.
views-top: views-negative $(views_work)/netlist.tcl $(views_work)/mode.tcl | $(top_final_vars)
	$(call write_views,doa_top,$(VIEWS_TOP_RESULTS),$(top_final_vars),$(top_results)/6_final.sdc,$(views_top_modes),upf/doa_top.upf,$(VIEWS_DIR))

# The negative input is a partition database folder that does not exist.
views-negative: $(views_work)/netlist.tcl $(views_work)/mode.tcl
	rm -rf $(views_negative)
	mkdir -p $(views_negative)
	! ( $(call write_views,doa_angle,$(views_negative)/nowhere,$(angle_vars),$(angle_results)/6_final.sdc,$(views_angle_modes),,$(views_negative)) ) \
	    > $(views_negative)/views.log 2>&1
	grep -q 'views: $(views_negative)/doa_angle/doa_angle.gds is missing or empty' $(views_negative)/views.log
	grep -q 'views: $(views_negative)/doa_angle/doa_angle_mbist.sdc is missing or empty' $(views_negative)/views.log
