# Release 1.1: one isolation register for each link, as a functional ECO on
# release 1.0's final top database (flow/doa_top/eco_isolation.tcl). Release
# 1.0's RTL, constraints and scripts are unchanged, so its stages and stamps
# stay as they were; the RTL change is eco/link_isolation.patch, applied to a
# copy of the RTL under the build folder.
iso_config = flow/doa_top/iso.mk
iso_src = build/eco_iso/src
iso_design = $(iso_src)/design.json
iso_results = $(top_final)
iso_logs = $(top_work)/logs/asap7/doa_top/iso
iso = $(ORFS) DESIGN_CONFIG=$(iso_config) WORK_HOME=$(top_work) FLOW_VARIANT=iso
iso_vars = $(top_final_vars)
# the thread count of the ECO stage's recorded run
ISO_THREADS = 12
$(top_work)/iso.done: override NUM_CORES = $(ISO_THREADS)

$(iso_vars): $(iso_config) $(top_config)
	rm -f $@
	$(iso) vars PRESERVE_PATHS=1 >/dev/null

# the patched copy of the RTL
# Its design.json names the copy's files and is otherwise the released one.
$(top_work)/iso_src.hash: FORCE
	@mkdir -p $(@D)
	@{ cat design.json $(call design_files,design.json) eco/link_isolation.patch scripts/iso_design.py; } | $(update_stamp)

$(top_work)/iso_src.done: $(top_work)/iso_src.hash $(call rebuild_if_missing,$(iso_design))
	rm -rf $(iso_src)
	mkdir -p $(iso_src)
	cp -r rtl $(iso_src)/rtl
	patch -p1 --no-backup-if-mismatch -d $(iso_src) < eco/link_isolation.patch
	python3 scripts/iso_design.py --src $(iso_src) design.json > $(iso_design)
	touch $@

# synthesis of the patched copy
# Its netlist is the ECO configuration's files.synth, against which sign-off's
# equivalence check proves the ECO's layout.
$(top_work)/iso_synth.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE)'; $(call section,$(top_config),design synthesis); \
	   cat design.json $(call design_files,design.json) constraints/doa_top/* flow/doa_top/synth.tcl \
	       $(iso_config) eco/link_isolation.patch scripts/iso_design.py scripts/compare_synth.py; } | $(update_stamp)

# The patched netlist must differ from release 1.0's by the three registers
# only, and the comparison fails on release 1.0's netlist against itself.
iso_added = link[1].u_link.isolate_q,link[2].u_link.isolate_q,link[3].u_link.isolate_q

$(top_work)/iso_synth.done: $(top_work)/iso_synth.hash $(top_work)/iso_src.done $(top_work)/synth.done $(call rebuild_if_missing,$(iso_results)/1_2_yosys.v)
	$(iso) VERILOG_FILES="$$(python3 -c "import json; print(' '.join(f for f in json.load(open('$(iso_design)'))['files'] if '/rtl/models/' not in f))")" \
	    do-yosys-canonicalize do-yosys
	python3 scripts/compare_synth.py --expect-added '$(iso_added)' $(top_results)/1_2_yosys.v $(iso_results)/1_2_yosys.v \
	    | tee $(iso_logs)/compare_synth.log
	! python3 scripts/compare_synth.py --expect-added '$(iso_added)' $(top_results)/1_2_yosys.v $(top_results)/1_2_yosys.v \
	    > $(iso_logs)/compare_synth_negative.log
	grep -q '^registers added: none$$' $(iso_logs)/compare_synth_negative.log
	touch $@

.PHONY: iso-src synth-iso
iso-src: $(top_work)/iso_src.done
synth-iso: $(top_work)/iso_synth.done

# the ECO stage
# It reads release 1.0's final top database, SDC and SPEF, and writes the
# 6_1_fill database of FLOW_VARIANT iso, from which the flow writes the final
# database, netlist, SPEF and GDS. Its own check times the result in every
# mode from its own extraction, fails on an unrouted net, and fails on a hold
# miss at FF in scan.
iso_sdc = constraints/doa_top/func.sdc constraints/doa_top/angle_off.sdc constraints/doa_top/scan.sdc constraints/doa_top/mbist.sdc
iso_check = FLOW_VARS=$(iso_vars) ECO_CHECK_ODB=$1 ECO_CHECK_SDC=$2 ECO_CHECK_SPEF=$3 ECO_CHECK_RESULT=$4 \
    $(OPENROAD) flow/lib/eco.tcl

$(top_work)/iso.hash: $(top_work)/eco.hash $(top_work)/iso_synth.hash FORCE
	@{ cat $(filter-out FORCE,$^); cat $(iso_config) flow/doa_top/eco_isolation.tcl flow/doa_top/iso_route.tcl flow/doa_top/channel_feeds.tcl scripts/iso_hold.py $(iso_sdc); } | $(update_stamp)

# The stage waits for the patched synthesis (order only, since its stamp is in
# this stage's hash): its netlist is the ECO configuration's files.synth, and
# its comparison with release 1.0's netlist must have passed first.
$(top_work)/iso.done: $(top_work)/iso.hash $(top_work)/eco.done $(call rebuild_if_missing,$(iso_results)/6_final.gds) | $(iso_vars) $(top_work)/iso_synth.done
	mkdir -p $(iso_logs) $(iso_results)/check
	FLOW_VARS=$(iso_vars) ISO_SOURCE=$(top_eco) ISO_OUT=$(iso_results) ISO_SDC_FILES='$(iso_sdc)' \
	    $(OPENROAD) flow/doa_top/eco_isolation.tcl > $(iso_logs)/6_0_iso.log
	rm -f $(iso_results)/check/*
	for sdc in $(iso_sdc); do \
	    mode=$$(basename $$sdc .sdc); \
	    $(call iso_check,$(iso_results)/6_1_fill.odb,$$sdc,$(iso_results)/check/iso.spef,$(iso_results)/check/$$mode.figures) \
	        > $(iso_logs)/6_0_check_$$mode.log 2>&1; \
	done
	python3 scripts/iso_hold.py --figures $(iso_results)/check/scan.figures --corner fast | tee $(iso_logs)/6_0_hold.log
	printf '%s\n' 'hold_wns_fast -0.5 setup_wns_slow 10.0' > $(iso_results)/check/negative.figures
	! python3 scripts/iso_hold.py --figures $(iso_results)/check/negative.figures --corner fast > $(iso_logs)/6_0_hold_negative.log
	grep -q 'hold at fast is -0.5' $(iso_logs)/6_0_hold_negative.log
	$(call eco_negative,$(iso_vars),$(top_eco),$(iso_results)/negative)
	$(iso) do-6_report do-gds
	touch $@

.PHONY: eco-iso
eco-iso: $(top_work)/iso.done

# distance from each isolation register to its farthest clamp, before and after
reach = build/checks/reach

.PHONY: isolation-reach
isolation-reach:
	mkdir -p $(reach)
	! REACH_ODB=$(reach)/missing.odb $(OPENROAD) scripts/isolation_reach.tcl > $(reach)/negative.log 2>&1
	grep -q 'reach: missing database $(reach)/missing.odb' $(reach)/negative.log
	REACH_ODB=$(top_signoff)/6_final.odb $(OPENROAD) scripts/isolation_reach.tcl | grep '^reach' | tee $(reach)/release.log
	REACH_ODB=$(top_final)/6_final.odb $(OPENROAD) scripts/isolation_reach.tcl | grep '^reach' | tee $(reach)/iso.log

# nets whose routing differs from release 1.0's, for the run record
iso_wires = build/checks/iso_wires

.PHONY: iso-wire-diff
iso-wire-diff:
	mkdir -p $(iso_wires)
	! openroad -python -no_splash scripts/iso_wire_diff.py $(iso_wires)/missing.odb $(top_eco)/6_final.odb \
	    > $(iso_wires)/negative.log 2>&1
	grep -q 'iso_wire_diff: no database $(iso_wires)/missing.odb' $(iso_wires)/negative.log
	openroad -python -no_splash scripts/iso_wire_diff.py $(top_eco)/6_final.odb $(top_final)/6_final.odb \
	    > $(iso_wires)/diff.log 2>&1
	grep -v '^\[WARNING ORD-0039\]' $(iso_wires)/diff.log | tail -n 1
