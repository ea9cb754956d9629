# memory bist on the final netlists
MBIST_TOP_NETLIST ?= $(top_final)/6_final.v
MBIST_ANGLE_NETLIST ?= $(angle_signoff)/6_final.v
MBIST_WORK ?= build/checks/mbist
MBIST_SECONDS ?= 1200

mbist = $(MBIST_WORK)
mbist_run = start=$$(date +%s); code=0; \
    timeout $(MBIST_SECONDS) vvp -n $(mbist)/mbist.vvp $2 > $(mbist)/$1.log 2>&1 || code=$$?; \
    echo "vvp exit $$code, wall time $$(( $$(date +%s) - start )) s" >> $(mbist)/$1.log

# The negative run holds one bit of one bank of u_angle2 at 1, which only that
# bank's fail bit may report. Both runs go side by side, one thread each.
MBIST_STUCK = u_angle2.u_bank5.g_macro.macro

.PHONY: mbist-sim
mbist-sim: $(MBIST_TOP_NETLIST) $(MBIST_ANGLE_NETLIST)
	rm -rf $(mbist)
	python3 scripts/mbist_bench.py --top-netlist $(MBIST_TOP_NETLIST) --angle-netlist $(MBIST_ANGLE_NETLIST) --work $(mbist)
	iverilog -g2012 -s mbist_tb -I $(mbist) -o $(mbist)/mbist.vvp tb/mbist_tb.sv \
	    $(MBIST_TOP_NETLIST) $(MBIST_ANGLE_NETLIST) rtl/models/*.sv $(mbist)/cells_{R,L,SL}.v > $(mbist)/iverilog.log 2>&1
	( $(call mbist_run,normal) ) & ( $(call mbist_run,stuck,+stuck=$(MBIST_STUCK)) ) & wait
	cat $(mbist)/normal.log
	grep -E '^(stuck|register|$(subst .,\.,$(MBIST_STUCK)) |mbist:|vvp|error)' $(mbist)/stuck.log
	grep -q '^mbist: 44 passed, 0 failed$$' $(mbist)/normal.log
	grep -q '^mbist: PASS$$' $(mbist)/normal.log
	grep -q '^mbist: 43 passed, 1 failed$$' $(mbist)/stuck.log
	grep -Eq '^$(subst .,\.,$(MBIST_STUCK)) +fakeram_256x128 +256x128 +FAIL ' $(mbist)/stuck.log
	grep -q '^mbist: PASS$$' $(mbist)/stuck.log
