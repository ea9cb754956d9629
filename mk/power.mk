# macro views without power
kit_nldm = $(FLOW_HOME)/platforms/asap7/lib/NLDM
macro_names = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
macro_kit_libs = $(macro_names:%=$(kit_nldm)/%.lib)
macro_libs = build/macro_libs

# Sign-off adds the specified power of each macro (macro_mw) to every instance,
# so the views that it reads must carry no power of their own.
$(macro_libs)/strip.done: scripts/strip_power.py $(macro_kit_libs)
	python3 scripts/strip_power.py --out $(macro_libs) $(macro_kit_libs)
	printf 'read_liberty %s\n' $(macro_names:%=$(macro_libs)/%.lib) > $(macro_libs)/read.tcl
	sta -no_init -no_splash -threads 1 -exit $(macro_libs)/read.tcl > $(macro_libs)/read.log
	! python3 scripts/strip_power.py --check $(kit_nldm)/fakeram_256x128.lib > $(macro_libs)/negative.log
	grep -q 'still has .*internal_power' $(macro_libs)/negative.log
	! python3 scripts/strip_power.py --out $(macro_libs)/negative $(macro_libs)/fakeram_256x128.lib >> $(macro_libs)/negative.log
	grep -q 'no power group or attribute to remove' $(macro_libs)/negative.log
	touch $@

.PHONY: macro-libs
macro-libs: $(macro_libs)/strip.done

# flat timing
# Both levels are timed together from their final netlists and parasitics, one
# corner a session, with each partition copy annotated from the partition's SPEF.
kit_cell_libs = $(foreach vt,L R SL,$(addprefix $(kit_nldm)/asap7sc7p5t_,AO_$(vt)VT_$1_nldm_211120.lib.gz \
    INVBUF_$(vt)VT_$1_nldm_220122.lib.gz OA_$(vt)VT_$1_nldm_211120.lib.gz \
    SIMPLE_$(vt)VT_$1_nldm_211120.lib.gz SEQ_$(vt)VT_$1_nldm_220123.lib))

flat_work = build/flat_timing
flat_top_netlist = $(top_final)/6_final.v
flat_top_spef = $(top_final)/6_final.spef
flat_block_netlist = $(angle_signoff)/6_final.v
flat_block_spef = $(angle_signoff)/6_final.spef
flat_sdc = constraints/doa_top/func.sdc

flat = FLAT_TOP_NETLIST=$(flat_top_netlist) FLAT_TOP_SPEF=$(flat_top_spef) \
    FLAT_BLOCK_NETLIST=$(flat_block_netlist) FLAT_SDC=$(flat_sdc) \
    sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl

.PHONY: flat-timing
flat-timing:
	mkdir -p $(flat_work)
	! FLAT_CORNER=slow FLAT_LIBS='$(call kit_cell_libs,SS) $(macro_kit_libs)' \
	    FLAT_BLOCK_SPEF=$(flat_work)/missing.spef FLAT_REPORT=$(flat_work)/negative.rpt \
	    $(flat) > $(flat_work)/negative.log 2>&1
	grep -q 'missing file $(flat_work)/missing.spef' $(flat_work)/negative.log
	FLAT_CORNER=slow FLAT_LIBS='$(call kit_cell_libs,SS) $(macro_kit_libs)' \
	    FLAT_BLOCK_SPEF=$(flat_block_spef) FLAT_REPORT=$(flat_work)/slow.rpt \
	    $(flat) > $(flat_work)/slow.log 2>&1
	FLAT_CORNER=fast FLAT_LIBS='$(call kit_cell_libs,FF) $(macro_kit_libs)' \
	    FLAT_BLOCK_SPEF=$(flat_block_spef) FLAT_REPORT=$(flat_work)/fast.rpt \
	    $(flat) > $(flat_work)/fast.log 2>&1
	! grep -H -E '^Warning [0-9]+: .*(not found|no valid objects)' $(flat_work)/slow.log $(flat_work)/fast.log
	grep -H -E '^(setup|hold)_slack_ps' $(flat_work)/slow.rpt $(flat_work)/fast.rpt

# supply drop maps
# The drop is drawn against the typical corner's supply, at which [power] runs,
# over the workload window of three dense frames. The run names go into the titles.
ir_run = build/signoff/doa_top
ir_angle_run = build/signoff/doa_angle
ir_maps = build/ir_maps
ir_supply = 0.7
IR_TOP_RUN_NAME ?= TOP
IR_ANGLE_RUN_NAME ?= ANGLE
ir_caption = 3 DENSE FRAMES, RUN $1

.PHONY: ir-maps
ir-maps:
	mkdir -p $(ir_maps)
	printf 'Instance,Terminal,Layer\nu_cell,VDD,M1\n' > $(ir_maps)/headless.voltage.csv
	! python3 scripts/ir_map.py $(ir_maps)/headless.voltage.csv $(ir_maps)/headless.png > $(ir_maps)/negative.log
	grep -q 'has no x column' $(ir_maps)/negative.log
	for net in VDD VDD_ANG VSS; do \
	    python3 scripts/ir_map.py --supply $(ir_supply) --rail "$$net IN DOA_TOP" \
	        --caption "$(call ir_caption,$(IR_TOP_RUN_NAME))" \
	        $(ir_run)/ir/$$net.voltage.csv $(ir_maps)/doa_top_ir_$$net.png; \
	done
	python3 scripts/ir_map.py --supply $(ir_supply) --rail "VDD_ANG IN DOA_ANGLE" \
	    --caption "$(call ir_caption,$(IR_ANGLE_RUN_NAME))" \
	    $(ir_angle_run)/ir/VDD.voltage.csv $(ir_maps)/doa_angle_ir_VDD_ANG.png

# layout pictures for the run records
# The pictures are drawn from the databases, so no power mesh or routing hides
# the placement. Both levels take PICTURE_RUN unless given their own run name.
PICTURE_RUN ?=
PICTURE_TOP_RUN ?= $(PICTURE_RUN)
PICTURE_ANGLE_RUN ?= $(PICTURE_RUN)
PICTURE_DIR ?= runs
picture_work = build/pictures
layout_dump = $(OPENROAD) scripts/layout_dump.tcl
layout_png = python3 scripts/layout_png.py --partition doa_angle

.PHONY: pictures
pictures:
	mkdir -p $(picture_work) $(PICTURE_DIR)
	! LAYOUT_ODB=$(picture_work)/missing.odb LAYOUT_DUMP=$(picture_work)/missing.txt \
	    $(layout_dump) > $(picture_work)/negative.log 2>&1
	grep -q 'missing database $(picture_work)/missing.odb' $(picture_work)/negative.log
	! $(layout_png) --run 'run#1' $(picture_work)/missing.txt $(picture_work)/font.png > $(picture_work)/negative_font.log
	grep -q 'run name run#1 has characters the font lacks: #' $(picture_work)/negative_font.log
	LAYOUT_ODB=$(top_final)/6_final.odb LAYOUT_DUMP=$(picture_work)/doa_top.txt \
	    $(layout_dump) > $(picture_work)/doa_top.log
	$(layout_png) --run '$(PICTURE_TOP_RUN)' --width 640 $(picture_work)/doa_top.txt $(PICTURE_DIR)/doa_top_route.png
	LAYOUT_ODB=$(angle_signoff)/6_final.odb LAYOUT_DUMP=$(picture_work)/doa_angle.txt \
	    $(layout_dump) > $(picture_work)/doa_angle.log
	$(layout_png) --run '$(PICTURE_ANGLE_RUN)' --width 480 $(picture_work)/doa_angle.txt $(PICTURE_DIR)/doa_angle_route.png
