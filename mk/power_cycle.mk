# power cycle of VDD_ANG on the final netlists
POWER_CYCLE_TOP_NETLIST ?= $(top_final)/6_final.v
POWER_CYCLE_ANGLE_NETLIST ?= $(angle_signoff)/6_final.v
POWER_CYCLE_WORK ?= build/checks/power_cycle
POWER_CYCLE_SECONDS ?= 7200

power_cycle = $(POWER_CYCLE_WORK)
power_cycle_run = start=$$(date +%s); code=0; \
    timeout $(POWER_CYCLE_SECONDS) vvp -n $(power_cycle)/power_cycle.vvp $2 > $(power_cycle)/$1.log 2>&1 || code=$$?; \
    echo "vvp exit $$code, wall time $$(( $$(date +%s) - start )) s" >> $(power_cycle)/$1.log

# The negative runs release the isolation one cycle before pwr_ang_ack rises,
# and open the clamp of one partition output when pwr_ang_ack falls. Both stop
# soon after their first error, so they share the second thread.
POWER_CYCLE_OPEN_CLAMP = u_angle1.pk_valid

.PHONY: power-cycle
power-cycle: $(POWER_CYCLE_TOP_NETLIST) $(POWER_CYCLE_ANGLE_NETLIST)
	rm -rf $(power_cycle)
	mkdir -p $(power_cycle)
	python3 scripts/power_cycle_lists.py --top $(POWER_CYCLE_TOP_NETLIST) --angle $(POWER_CYCLE_ANGLE_NETLIST) \
	    --work $(power_cycle) | tee $(power_cycle)/lists.log
	iverilog -g2012 -s power_cycle_tb -I $(power_cycle) -o $(power_cycle)/power_cycle.vvp tb/power_cycle_tb.sv \
	    $(POWER_CYCLE_TOP_NETLIST) $(POWER_CYCLE_ANGLE_NETLIST) rtl/models/*.sv $(power_cycle)/cells_{R,L,SL}.v \
	    > $(power_cycle)/iverilog.log 2>&1
	( $(call power_cycle_run,normal) ) & \
	( $(call power_cycle_run,early_release,+release_early); \
	  $(call power_cycle_run,open_clamp,+open_clamp=$(POWER_CYCLE_OPEN_CLAMP)) ) & wait
	for run in normal early_release open_clamp; do grep -H -E '^(power_cycle|error|vvp)' $(power_cycle)/$$run.log; done
	grep -q '^power_cycle: PASS$$' $(power_cycle)/normal.log
	grep -q '^vvp exit 0,' $(power_cycle)/normal.log
	grep -q '^power_cycle: isolation released early' $(power_cycle)/early_release.log
	grep -q '^error: clamp output of u_angle[0-3]\..* is x while isolation is on' $(power_cycle)/early_release.log
	grep -q '^error: top flop .*, which captures u_angle[0-3]\..*, went unknown while the rail is off' $(power_cycle)/early_release.log
	grep -q '^power_cycle: FAIL' $(power_cycle)/early_release.log
	grep -q '^power_cycle: isolation input of the clamp of $(POWER_CYCLE_OPEN_CLAMP) tied inactive' $(power_cycle)/open_clamp.log
	grep -q '^error: clamp output of $(POWER_CYCLE_OPEN_CLAMP) is x while isolation is on' $(power_cycle)/open_clamp.log
	grep -q '^power_cycle: FAIL' $(power_cycle)/open_clamp.log
