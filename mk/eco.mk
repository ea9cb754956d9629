# timing and electrical repair on the routed database
# Each level's ECO reads the routed 6_1_fill of the base variant and writes that
# of the eco variant, from which ORFS writes the final database, netlist, SPEF
# and GDS.
eco = FLOW_VARS=$1 ECO_SOURCE=$2 ECO_OUT=$3 ECO_SDC_FILES='$4' $(OPENROAD) flow/lib/eco.tcl

# The route check of the ECO must also fail where it should, once on a copy of
# the routed database that has lost the wire of one signal net.
define eco_negative
mkdir -p $3
printf '%s\n' 'read_db $2/6_1_fill.odb' \
    'foreach net [[ord::get_db_block] getNets] {' \
    '    if {[$$net getSigType] eq "SIGNAL" && [$$net getWire] ne "NULL"} {' \
    '        odb::dbWire_destroy [$$net getWire]' \
    '        break' \
    '    }' \
    '}' \
    'write_db $3/unrouted.odb' > $3/unroute.tcl
$(OPENROAD) $3/unroute.tcl > $3/unroute.log
! FLOW_VARS=$1 ECO_CHECK_ODB=$3/unrouted.odb ECO_CHECK_SDC=$2/6_1_fill.sdc ECO_CHECK_SPEF=$3/unrouted.spef \
    ECO_CHECK_RESULT=$3/unrouted.figures $(OPENROAD) flow/lib/eco.tcl > $3/check.log 2>&1
grep -q 'has unrouted nets' $3/check.log
endef

# partition
# mbist.sdc is func.sdc read unchanged, so it is not timed a second time.
angle_eco = $(angle_work)/results/asap7/doa_angle/eco
angle_eco_logs = $(angle_work)/logs/asap7/doa_angle/eco
angle_eco_sdc = constraints/doa_angle/func.sdc constraints/doa_angle/scan.sdc

$(angle_work)/eco.hash: $(angle_work)/final.hash FORCE
	@{ cat $<; $(call section,$(angle_config),eco); cat flow/lib/eco.tcl flow/doa_angle/eco_pre_repair.tcl; } | $(update_stamp)

$(angle_work)/eco.done: $(angle_work)/eco.hash $(angle_work)/final.done $(call rebuild_if_missing,$(angle_eco)/6_final.gds) | $(angle_vars)
	$(call eco_negative,$(angle_vars),$(angle_results),$(angle_eco)/negative)
	mkdir -p $(angle_eco_logs)
	$(call eco,$(angle_vars),$(angle_results),$(angle_eco),$(angle_eco_sdc)) > $(angle_eco_logs)/6_0_eco.log
	$(angle) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

# top
top_eco = $(top_work)/results/asap7/doa_top/eco
top_eco_logs = $(top_work)/logs/asap7/doa_top/eco
top_eco_sdc = constraints/doa_top/func.sdc constraints/doa_top/angle_off.sdc constraints/doa_top/scan.sdc

# The top's ECO stage reads the views and GDS of the partition's ECO stage
# (FLOW_VARIANT eco in the top's config.mk), so it follows that stage.
top_eco_vars = $(top_work)/objects/asap7/doa_top/eco/vars.tcl

$(top_eco_vars): $(top_config)
	rm -f $@
	$(top) FLOW_VARIANT=eco vars PRESERVE_PATHS=1 >/dev/null

$(top_work)/eco.hash: $(top_work)/final.hash $(angle_work)/eco.hash $(angle_work)/abstract.hash FORCE
	@{ cat $(filter-out FORCE,$^); $(call section,$(top_config),eco); \
	   cat flow/lib/eco.tcl flow/doa_top/{eco_pre_repair,eco_post_repair,channel_feeds}.tcl; } | $(update_stamp)

$(top_work)/eco.done: $(top_work)/eco.hash $(top_work)/final.done $(angle_work)/abstract_eco.done $(call rebuild_if_missing,$(top_eco)/6_final.gds) | $(top_eco_vars)
	$(call eco_negative,$(top_eco_vars),$(top_results),$(top_eco)/negative)
	mkdir -p $(top_eco_logs)
	$(call eco,$(top_eco_vars),$(top_results),$(top_eco),$(top_eco_sdc)) > $(top_eco_logs)/6_0_eco.log
	$(top) FLOW_VARIANT=eco do-6_report do-gds
	touch $@

.PHONY: eco-angle eco-top
eco-angle: $(angle_work)/eco.done
eco-top: $(top_work)/eco.done
