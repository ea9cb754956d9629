# scan and power domains
CHECKS_WORK ?= build/checks
SCAN_ANGLE_ODB ?= $(angle_signoff)/6_final.odb
SCAN_TOP_ODB ?= $(top_results)/3_place.odb
DOMAINS_ODB ?= $(SCAN_TOP_ODB)
DOMAINS_PARTITION ?= $(angle_results)/1_2_yosys.v

scan_angle = $(CHECKS_WORK)/scan_angle
scan_top = $(CHECKS_WORK)/scan_top
domains = $(CHECKS_WORK)/domains
write_netlist = SCAN_ODB=$1 SCAN_NETLIST=$2 $(OPENROAD) scripts/scan_shift.tcl > $2.log
chain_flop = $$(awk '$$1 == $2 && $$2 == $3 {print $$3}' $1/chains.txt)

.PHONY: scan-shift-angle scan-shift-top check-domains

# The negative inputs cut chain 1 at its 600th flop, and swap the scan inputs of
# flops 100 and 900 of chain 2, which closes the 800 flops between into a ring.
scan_angle_check = python3 scripts/scan_shift.py --top doa_angle --config $(angle_config)

scan-shift-angle: $(SCAN_ANGLE_ODB)
	mkdir -p $(scan_angle)/cut $(scan_angle)/swap
	$(call write_netlist,$<,$(scan_angle)/doa_angle.v)
	$(scan_angle_check) --work $(scan_angle) $(scan_angle)/doa_angle.v | tee $(scan_angle)/check.log
	SCAN_CUT="$(call chain_flop,$(scan_angle),1,600)" $(call write_netlist,$<,$(scan_angle)/cut/doa_angle.v)
	$(scan_angle_check) --expect-fail --work $(scan_angle)/cut $(scan_angle)/cut/doa_angle.v > $(scan_angle)/cut/check.log
	grep -q '^chain 1: broken after flop' $(scan_angle)/cut/check.log
	grep -q '^chain 1: unknown scan_out' $(scan_angle)/cut/check.log
	SCAN_SWAP="$(call chain_flop,$(scan_angle),2,100) $(call chain_flop,$(scan_angle),2,900)" \
	    $(call write_netlist,$<,$(scan_angle)/swap/doa_angle.v)
	$(scan_angle_check) --expect-fail --work $(scan_angle)/swap $(scan_angle)/swap/doa_angle.v > $(scan_angle)/swap/check.log
	grep -q '^chain 2: [0-9]* flops, but' $(scan_angle)/swap/check.log
	grep -q '^scan flops: [0-9]* on chains, 800 on none' $(scan_angle)/swap/check.log

# The partition chains pass their clamps only with the rail acknowledge high and
# the core out of reset, since each link's isolation register keeps its reset
# value, and a tester holds both through shift. The negative input cuts chain 16.
scan_top_check = python3 scripts/scan_shift.py --top doa_top --config $(top_config) --config $(angle_config) \
    --hold pwr_ang_ack=1 --hold rst_core_n=1 --hold rst_reg_n=1

scan-shift-top: $(SCAN_TOP_ODB) $(SCAN_ANGLE_ODB)
	mkdir -p $(scan_top)/cut
	$(call write_netlist,$(SCAN_TOP_ODB),$(scan_top)/doa_top.v)
	$(call write_netlist,$(SCAN_ANGLE_ODB),$(scan_top)/doa_angle.v)
	$(scan_top_check) --work $(scan_top) $(scan_top)/doa_top.v $(scan_top)/doa_angle.v | tee $(scan_top)/check.log
	SCAN_CUT="$(call chain_flop,$(scan_top),16,50)" $(call write_netlist,$(SCAN_TOP_ODB),$(scan_top)/cut/doa_top.v)
	$(scan_top_check) --expect-fail --work $(scan_top)/cut $(scan_top)/cut/doa_top.v $(scan_top)/doa_angle.v \
	    > $(scan_top)/cut/check.log
	grep -q '^chain 16: broken after flop' $(scan_top)/cut/check.log

# The UPF's isolation strategies must name, for each partition's clamps, the
# register or gate that enables them; the UPF that named the sequencer's
# isolate for all 292 clamps is their negative input.
# The reduced netlists of tests/cases/checks stand in for the negative inputs,
# one with a buffer ahead of a clamp, one with a top flop in chain 6, one with
# top chain 18 wired to its pin without the test-mode gate, one with the
# chain-output clamps of link 1 on the test-mode gate of link 0, one with
# the clamps of link 1 enabled from the isolation register of link 0 and one
# with the enables of link 1 inverted against those of the other links.
domains_check = python3 scripts/check_domains.py --config $(top_config)

check-domains: $(DOMAINS_ODB) $(DOMAINS_PARTITION) upf/doa_top.upf
	mkdir -p $(domains)
	$(call write_netlist,$(DOMAINS_ODB),$(domains)/doa_top.v)
	$(domains_check) --partition $(DOMAINS_PARTITION) --upf upf/doa_top.upf --work $(domains) $(domains)/doa_top.v \
	    | tee $(domains)/check.log
	$(domains_check) --expect-fail --partition $(DOMAINS_PARTITION) --upf tests/cases/checks/doa_top_shared.upf \
	    --work $(domains)/upf $(domains)/doa_top.v > $(domains)/upf.log
	grep -q '^FAIL UPF ISO_ANGLE: isolation signal isolate sense high, but its functional clamps are enabled from link\[0\]' \
	    $(domains)/upf.log
	$(domains_check) --work $(domains)/reduced tests/cases/checks/domains_top.v > $(domains)/reduced.log
	$(domains_check) --expect-fail --work $(domains)/buffered tests/cases/checks/domains_buffered_clamp.v \
	    > $(domains)/buffered.log
	grep -q '^FAIL u_angle2 bist_fail\[1\] drives BUF' $(domains)/buffered.log
	$(domains_check) --expect-fail --work $(domains)/spliced tests/cases/checks/domains_spliced_flop.v \
	    > $(domains)/spliced.log
	grep -q '^FAIL chain 6: top flop .* on a partition chain' $(domains)/spliced.log
	$(domains_check) --expect-fail --work $(domains)/ungated tests/cases/checks/domains_ungated_chain.v \
	    > $(domains)/ungated.log
	grep -q '^FAIL chain 18: top chain has 0 test-mode gates' $(domains)/ungated.log
	$(domains_check) --expect-fail --work $(domains)/shared tests/cases/checks/domains_shared_gate.v \
	    > $(domains)/shared.log
	grep -q '^FAIL u_angle1: the test-mode gate .* also serves clamps of u_angle0' $(domains)/shared.log
	$(domains_check) --expect-fail --work $(domains)/register tests/cases/checks/domains_shared_register.v \
	    > $(domains)/register.log
	grep -q '^FAIL u_angle1: .* clamp enables reach the register link\[0\]\.u_link\.isolate_q' $(domains)/register.log
	$(domains_check) --expect-fail --work $(domains)/inverted tests/cases/checks/domains_inverted_enable.v \
	    > $(domains)/inverted.log
	grep -q '^FAIL clamp enables of both polarities: 21 inverted from their registers and 7 not' $(domains)/inverted.log

# channels between the partitions of the top
# The negative input moves u_angle2 1 um east, which opens its west channel to 13 um.
CHANNELS_ODB ?= $(top_final)/6_final.odb
channels = $(CHECKS_WORK)/channels

.PHONY: check-channels
check-channels: $(CHANNELS_ODB)
	mkdir -p $(channels)
	CHECK_ODB=$< $(OPENROAD) scripts/check_channels.tcl | tee $(channels)/check.log
	printf '%s\n' 'read_db $<' 'set inst [[ord::get_db_block] findInst u_angle2]' \
	    '$$inst setPlacementStatus PLACED' 'lassign [$$inst getLocation] x y' \
	    '$$inst setLocation [expr {$$x + 1000}] $$y' 'write_db $(channels)/moved.odb' > $(channels)/move.tcl
	$(OPENROAD) $(channels)/move.tcl > $(channels)/move.log
	! CHECK_ODB=$(channels)/moved.odb $(OPENROAD) scripts/check_channels.tcl > $(channels)/moved.log
	grep -q 'FAIL channel between' $(channels)/moved.log
