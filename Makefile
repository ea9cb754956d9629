SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# The platform overwrites DONT_USE_CELLS from a design's config.mk, so the list
# goes on make's command line. DFFHQx4 is left out because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# ORFS's do- targets carry no order among themselves, so they must never run
# in parallel under the jobserver of make test.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$1'))['files']))")

# A stamp is rewritten only when the hash of its inputs changes, so each stage
# reruns on a change of content and never on a file date alone.
update_stamp = { tmp=$$(mktemp $@.XXXXXX); sha256sum > $$tmp; if cmp -s $$tmp $@; then rm -f $$tmp; else mv -f $$tmp $@; fi; }

# config.mk lines under the given stage labels
section = awk -v stages=' $2 ' '/^\# [a-z][a-z ]*$$/ {label = substr($$0, 3)} index(stages, " " label " ")' $1

rebuild_if_missing = $(if $(wildcard $1),,FORCE)

.PHONY: FORCE
FORCE:

.PHONY: all
all: place-angle place-top

# Thread counts are pinned per level and stage, since the detailed router's
# result depends on the count; these are the counts of the recorded runs
# (partition 8, its ECO stage 7; top 14, its ECO stage 14). They override
# NUM_CORES.
ANGLE_THREADS = 8
ANGLE_ECO_THREADS = 7
TOP_THREADS = 14
TOP_ECO_THREADS = 14

# partition
angle_config = flow/doa_angle/config.mk
angle_work = build/flow/doa_angle
angle_results = $(angle_work)/results/asap7/doa_angle/base
# the partition is signed off on its ECO stage's database (make eco-angle)
angle_signoff = $(angle_work)/results/asap7/doa_angle/eco
angle_logs = $(angle_work)/logs/asap7/doa_angle/base
angle = $(ORFS) DESIGN_CONFIG=$(angle_config) WORK_HOME=$(angle_work)
angle_vars = $(angle_work)/objects/asap7/doa_angle/base/vars.tcl

# the flow's vars target appends to vars.tcl, so a changed config.mk would leave
# the old settings in it as well (the views read DIE_AREA from it)
$(angle_vars): $(angle_config)
	rm -f $@
	$(angle) vars PRESERVE_PATHS=1 >/dev/null

$(angle_work)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE)'; $(call section,$(angle_config),design synthesis); \
	   cat designs/doa_angle.json $(call design_files,designs/doa_angle.json) constraints/doa_angle/*; } | $(update_stamp)

$(angle_work)/synth.done: $(angle_work)/synth.hash $(call rebuild_if_missing,$(angle_results)/1_synth.odb)
	$(angle) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(angle_work)/floorplan.hash: $(angle_work)/synth.hash FORCE
	@{ cat $<; $(call section,$(angle_config),floorplan); \
	   cat flow/doa_angle/{setup,floorplan,pdn}.tcl flow/lib/{macros,scan,scan_swap,supply_check}.tcl; } | $(update_stamp)

$(angle_work)/floorplan.done: $(angle_work)/floorplan.hash $(angle_work)/synth.done $(call rebuild_if_missing,$(angle_results)/2_floorplan.odb)
	$(angle) do-floorplan
	touch $@

$(angle_work)/place.hash: $(angle_work)/floorplan.hash FORCE
	@{ cat $<; $(call section,$(angle_config),placement); \
	   cat flow/doa_angle/pins.tcl flow/lib/{scan,scan_stitch,supply_check}.tcl; } | $(update_stamp)

$(angle_work)/place.done: $(angle_work)/place.hash $(angle_work)/floorplan.done $(call rebuild_if_missing,$(angle_results)/3_place.odb)
	$(angle) do-place
	touch $@

$(angle_work)/cts.hash: $(angle_work)/place.hash FORCE
	@{ cat $<; $(call section,$(angle_config),clock tree); cat flow/lib/post_cts.tcl; } | $(update_stamp)

$(angle_work)/cts.done: $(angle_work)/cts.hash $(angle_work)/place.done $(call rebuild_if_missing,$(angle_results)/4_cts.odb)
	$(angle) do-cts
	touch $@

$(angle_work)/route.hash: $(angle_work)/cts.hash FORCE
	@{ cat $<; $(call section,$(angle_config),routing); } | $(update_stamp)

$(angle_work)/route.done: $(angle_work)/route.hash $(angle_work)/cts.done $(call rebuild_if_missing,$(angle_results)/5_route.odb)
	$(angle) do-route
	touch $@

$(angle_work)/final.hash: $(angle_work)/route.hash FORCE
	@{ cat $<; $(call section,$(angle_config),final); } | $(update_stamp)

$(angle_work)/final.done: $(angle_work)/final.hash $(angle_work)/route.done $(call rebuild_if_missing,$(angle_results)/6_final.gds)
	$(angle) do-finish do-gds
	touch $@

# The top reads the partition's abstract and timing views, written from the
# routed database one corner a session, because a session with several corners
# writes the slow clock-to-output into every view.
$(angle_work)/abstract.hash: $(angle_work)/final.hash FORCE
	@{ cat $<; cat flow/lib/abstract.tcl; } | $(update_stamp)

$(angle_work)/abstract.done: $(angle_work)/abstract.hash $(angle_work)/final.done $(call rebuild_if_missing,$(angle_results)/doa_angle_fast.lib) | $(angle_vars)
	for corner in slow fast typical; do \
	    FLOW_VARS=$(angle_vars) VIEW_SOURCE=6_final VIEW_CORNER=$$corner \
	        $(OPENROAD) flow/lib/abstract.tcl > $(angle_logs)/abstract_$$corner.log; \
	done
	touch $@

# The partition's ECO stage keeps its pins and outline, so the top is built on
# the base views and signed off on those of the ECO stage, written the same way
# from the flow's constraints of the base variant.
$(angle_work)/abstract_eco.done: $(angle_work)/abstract.hash $(angle_work)/eco.done $(call rebuild_if_missing,$(angle_signoff)/doa_angle_fast.lib) | $(angle_vars)
	for corner in slow fast typical; do \
	    FLOW_VARS=$(angle_vars) VIEW_RESULTS=$(angle_signoff) VIEW_SOURCE=6_final VIEW_SDC=$(angle_results)/6_final.sdc \
	        VIEW_CORNER=$$corner VIEW_OUT=$(angle_signoff) \
	        $(OPENROAD) flow/lib/abstract.tcl > $(angle_work)/logs/asap7/doa_angle/eco/abstract_$$corner.log; \
	done
	touch $@

.PHONY: synth-angle floorplan-angle place-angle cts-angle route-angle final-angle abstract-angle abstract-angle-eco
synth-angle: $(angle_work)/synth.done
floorplan-angle: $(angle_work)/floorplan.done
place-angle: $(angle_work)/place.done
cts-angle: $(angle_work)/cts.done
route-angle: $(angle_work)/route.done
final-angle: $(angle_work)/final.done
abstract-angle: $(angle_work)/abstract.done
abstract-angle-eco: $(angle_work)/abstract_eco.done

# The flow fails on an unconstrained endpoint, a constraint that matches
# nothing, an illegal placement or an unconnected supply.
sdc_unmatched = '\[WARNING STA-[0-9]+\] (.* not found\.|no valid objects)'

.PHONY: check-place-angle
check-place-angle: $(angle_work)/place.done $(angle_vars)
	! grep -H -E $(sdc_unmatched) $(angle_logs)/1_synth.log
	! grep -H -E '(Placement violations [1-9]|\[ERROR)' $(angle_logs)/[23]_*.log
	for mode in func scan mbist; do \
	    CHECK_VARS=$(angle_vars) CHECK_ODB=$(angle_results)/3_place.odb CHECK_SDC=constraints/doa_angle/$$mode.sdc \
	        $(OPENROAD) flow/lib/check_placed.tcl | tee $(angle_work)/check_$$mode.log; \
	    if grep -E $(sdc_unmatched) $(angle_work)/check_$$mode.log; then exit 1; fi; \
	done

# top
top_config = flow/doa_top/config.mk
top_work = build/flow/doa_top
top_results = $(top_work)/results/asap7/doa_top/base
top_logs = $(top_work)/logs/asap7/doa_top/base
top = $(ORFS) DESIGN_CONFIG=$(top_config) WORK_HOME=$(top_work)
top_vars = $(top_work)/objects/asap7/doa_top/base/vars.tcl
# The top is signed off on the database of its ECO stage (mk/eco.mk), which
# repairs the routed database's last timing and electrical misses.
top_signoff = $(top_work)/results/asap7/doa_top/eco
top_signoff_done = $(top_work)/eco.done
top_final = $(top_signoff)
top_final_done = $(top_signoff_done)
top_final_vars = $(top_work)/objects/asap7/doa_top/eco/vars.tcl

$(top_vars): $(top_config)
	rm -f $@
	$(top) vars PRESERVE_PATHS=1 >/dev/null

$(top_work)/synth.hash: FORCE
	@mkdir -p $(@D)
	@{ echo '$(DONT_USE)'; $(call section,$(top_config),design synthesis); \
	   cat design.json $(call design_files,design.json) constraints/doa_top/* flow/doa_top/synth.tcl; } | $(update_stamp)

$(top_work)/synth.done: $(top_work)/synth.hash $(call rebuild_if_missing,$(top_results)/1_2_yosys.v)
	$(top) do-yosys-canonicalize do-yosys
	touch $@

$(top_work)/floorplan.hash: $(top_work)/synth.hash $(angle_work)/abstract.hash FORCE
	@{ cat $(filter-out FORCE,$^); $(call section,$(top_config),floorplan); \
	   cat flow/doa_top/{setup,pre_floorplan,floorplan,post_floorplan,pins,pdn,bumps}.tcl flow/lib/{macros,scan,scan_swap,supply_check}.tcl; } | $(update_stamp)

$(top_work)/floorplan.done: $(top_work)/floorplan.hash $(top_work)/synth.done $(angle_work)/abstract.done $(call rebuild_if_missing,$(top_results)/2_floorplan.odb)
	$(top) do-1_synth do-floorplan
	touch $@

$(top_work)/place.hash: $(top_work)/floorplan.hash FORCE
	@{ cat $<; $(call section,$(top_config),placement); \
	   cat flow/lib/{scan,scan_stitch,supply_check}.tcl flow/doa_top/place.tcl; } | $(update_stamp)

$(top_work)/place.done: $(top_work)/place.hash $(top_work)/floorplan.done $(call rebuild_if_missing,$(top_results)/3_place.odb)
	$(top) do-place
	touch $@

$(top_work)/cts.hash: $(top_work)/place.hash FORCE
	@{ cat $<; $(call section,$(top_config),clock tree); cat flow/lib/post_cts.tcl flow/doa_top/{pre,post}_cts.tcl flow/doa_top/channel_feeds.tcl; } | $(update_stamp)

$(top_work)/cts.done: $(top_work)/cts.hash $(top_work)/place.done $(call rebuild_if_missing,$(top_results)/4_cts.odb)
	$(top) do-cts
	touch $@

$(top_work)/route.hash: $(top_work)/cts.hash FORCE
	@{ cat $<; $(call section,$(top_config),routing); cat flow/doa_top/pre_global_route.tcl; } | $(update_stamp)

$(top_work)/route.done: $(top_work)/route.hash $(top_work)/cts.done $(call rebuild_if_missing,$(top_results)/5_route.odb)
	$(top) do-route
	touch $@

$(top_work)/final.hash: $(top_work)/route.hash $(angle_work)/final.hash FORCE
	@{ cat $(filter-out FORCE,$^); $(call section,$(top_config),final); cat flow/doa_top/final.tcl; } | $(update_stamp)

$(top_work)/final.done: $(top_work)/final.hash $(top_work)/route.done $(angle_work)/final.done $(call rebuild_if_missing,$(top_results)/6_final.gds)
	$(top) do-finish do-gds
	touch $@

.PHONY: synth-top floorplan-top place-top cts-top route-top final-top
synth-top: $(top_work)/synth.done
floorplan-top: $(top_work)/floorplan.done
place-top: $(top_work)/place.done
cts-top: $(top_work)/cts.done
route-top: $(top_work)/route.done
final-top: $(top_work)/final.done

$(angle_work)/%.done: override NUM_CORES = $(ANGLE_THREADS)
$(angle_work)/eco.done: override NUM_CORES = $(ANGLE_ECO_THREADS)
$(top_work)/%.done: override NUM_CORES = $(TOP_THREADS)
$(top_work)/eco.done: override NUM_CORES = $(TOP_ECO_THREADS)

include mk/checks.mk mk/power.mk mk/eco.mk mk/views.mk mk/mbist.mk mk/power_cycle.mk

# checks
.PHONY: bench model-check own-checks early early-angle early-top check-floorplan cases test

# mutants and coverage are judged on the RTL of each level; shortfalls stand in signoff/pending
bench: macro-libs
	signoff run signoff/doa_angle.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/doa_angle.bench
	signoff run signoff/doa_top.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/doa_top.bench

model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

# each own check also runs once on an input that it must reject
own-checks: $(top_work)/synth.done $(angle_work)/synth.done
	scripts/xprop_check.sh
	scripts/xprop_check.sh --expect-fail tests/cases/checks/power_sequencer.sv
	scripts/xprop_check.sh --angle
	scripts/xprop_check.sh --angle --expect-fail tests/cases/checks/doa_angle.sv
	scripts/schedule_check.sh
	scripts/schedule_check.sh --expect-fail tests/cases/checks/angle_sequencer.sv
	python3 scripts/check_slvt.py $(angle_results)/1_2_yosys.v
	python3 scripts/check_slvt.py $(top_results)/1_2_yosys.v
	python3 scripts/check_slvt.py --expect-fail tests/cases/checks/slvt_over_cap.v

early: early-angle early-top

early-angle: $(angle_work)/place.done
	signoff run signoff/doa_angle.toml --early $(angle_results)/3_place.odb -j 4 --out build/signoff/doa_angle.early

early-top: $(top_work)/synth.done
	signoff run signoff/doa_top.toml --early $(top_results)/1_2_yosys.v -j 4 --out build/signoff/doa_top.early

# The check must also fail where it should: once on a bank turned the wrong
# way and once on a partition routed one layer too high.
check-floorplan: $(angle_work)/place.done $(angle_vars)
	CHECK_ODB=$(angle_results)/3_place.odb CHECK_VARS=$(angle_vars) \
	    $(OPENROAD) scripts/check_floorplan.tcl
	mkdir -p $(angle_work)/negative
	sed 's/MAX_ROUTING_LAYER) "M6"/MAX_ROUTING_LAYER) "M7"/' $(angle_vars) \
	    > $(angle_work)/negative/vars.tcl
	! CHECK_ODB=$(angle_results)/3_place.odb CHECK_VARS=$(angle_work)/negative/vars.tcl \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(angle_work)/negative/layer.log
	grep -q 'FAIL routing layer' $(angle_work)/negative/layer.log
	printf '%s\n' 'read_db $(angle_results)/3_place.odb' \
	    'set bank [[ord::get_db_block] findInst u_bank0.g_macro.macro]' \
	    '$$bank setPlacementStatus PLACED' '$$bank setOrient R0' '$$bank setPlacementStatus FIRM' \
	    'write_db $(angle_work)/negative/rotated.odb' > $(angle_work)/negative/rotate.tcl
	$(OPENROAD) $(angle_work)/negative/rotate.tcl
	! CHECK_ODB=$(angle_work)/negative/rotated.odb CHECK_VARS=$(angle_vars) \
	    $(OPENROAD) scripts/check_floorplan.tcl > $(angle_work)/negative/rotated.log
	grep -q 'FAIL macro u_bank0' $(angle_work)/negative/rotated.log

cases:
	python3 model/make_cases.py

# The bench, the partition's flow and the top's synthesis run side by side.
test:
	$(MAKE) -j4 bench model-check place-angle synth-top
	$(MAKE) own-checks
	$(MAKE) check-place-angle
	$(MAKE) -j2 early-angle early-top
	$(MAKE) check-floorplan

# sign-off
# Rebuilds both levels to GDS from the committed files, runs the sign-off
# command on each level and the project's own checks on the final databases.
# It takes hours and runs outside CI. The parts run side by side, each once the
# stages that it reads are built, so the partition's ECO stage, sign-off and
# release run go on while the top is built. Every part runs, and the target
# fails at the end if any part failed (make -k).
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 4
final_vars = SCAN_TOP_ODB=$(top_final)/6_final.odb CHANNELS_ODB=$(top_final)/6_final.odb
angle_final_checks = scan-shift-angle check-floorplan-routed
top_final_checks = scan-shift-top check-domains check-channels flat-timing mbist-sim power-cycle
signoff_parts = signoff-angle signoff-angle-release signoff-top signoff-ir-maps signoff-slvt-angle signoff-slvt-top \
    $(addprefix signoff-,$(angle_final_checks) $(top_final_checks))

.PHONY: signoff release-top check-floorplan-routed $(signoff_parts)
signoff:
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(signoff_parts)

signoff-angle: $(angle_work)/abstract_eco.done macro-libs
	signoff run signoff/doa_angle.toml $(SIGNOFF_ARGS) -j 4 --out build/signoff/doa_angle

# The partition's release run follows its sign-off at once. The top's levels
# check waits for it, because a partition run still under way, with no report
# yet, fails that check.
signoff-angle-release: signoff-angle
	signoff run signoff/doa_angle.toml --release -j 4 --out build/signoff/doa_angle.release

signoff-top: $(angle_work)/abstract_eco.done $(top_signoff_done) macro-libs | signoff-angle-release
	signoff run signoff/doa_top.toml $(SIGNOFF_ARGS) -j 8 --out build/signoff/doa_top

# the top's release run, after its recorded sign-off
release-top: $(angle_work)/abstract_eco.done $(top_signoff_done) macro-libs
	signoff run signoff/doa_top.toml --release -j 8 --out build/signoff/doa_top.release

$(addprefix signoff-,$(angle_final_checks)): $(angle_work)/abstract_eco.done
$(addprefix signoff-,$(top_final_checks)): $(angle_work)/abstract_eco.done $(top_final_done)
$(addprefix signoff-,$(angle_final_checks) $(top_final_checks)):
	$(MAKE) $(patsubst signoff-%,%,$@) $(final_vars)

# the drop maps are drawn from both sign-off runs
signoff-ir-maps: signoff-angle signoff-top
	$(MAKE) ir-maps

signoff-slvt-angle: $(angle_work)/eco.done
	python3 scripts/check_slvt.py $(angle_signoff)/6_final.v

signoff-slvt-top: $(top_final_done)
	python3 scripts/check_slvt.py $(top_final)/6_final.v

check-floorplan-routed: $(angle_work)/eco.done $(angle_vars)
	CHECK_ODB=$(angle_signoff)/6_final.odb CHECK_VARS=$(angle_vars) \
	    $(OPENROAD) scripts/check_floorplan.tcl
