# Torbernite-DOA

Torbernite-DOA is the detection-and-angle point former of a 4-D imaging radar processor, in ASAP7 at 1.1 GHz.
The top level `doa_top` takes the range-Doppler cube on a 128-bit AXI4-Stream, sums channel magnitudes into a row ring, runs a 2-D cell-averaging CFAR and turns detections into 64-bit points on a 64-bit AXI4-Stream.
Four placed copies of one hardened partition, `doa_angle`, hold the channel vectors of their rows and form a 32 by 8 azimuth-elevation spectrum for each detection on the switchable rail VDD_ANG.

![routed top doa_top with its four partitions](runs/doa_top_route.png)

The design is not signed off. The partition `doa_angle` passes sign-off at its targets (SIGNOFF PASS on run angle-i's ECO database, with 52.9% routed utilization). The top `doa_top` of run top-l has been through its ECO stage, whose own check on the sign-off constraints reads setup +15.9 ps at SS, hold +6.7 ps at FF (+0.7 ps in scan) and no pin over the slew or capacitance limits; a part run of the sign-off command on it (timing, LVS, routing, placement, grid, macros) passes every slack item (setup +15.8 ps, hold +0.8 ps) and fails on one open clock net (`clk_core` to `gate_clk_3_0`), the partition's LEF differing from the one in the top's database, four clock pins over the TT clock slew limit and seven scan output ports without a port buffer; the whole sign-off run was not finished. Release 1.0 has not been made. Every open item is in `signoff/pending` with its figure.

The figures below come from runs angle-i and top-l, the ECO stages run again at commits 8c7fcc2 (partition) and 2c5f164 (top) on the routed databases of runs angle-h and top-j, which were rebuilt from an empty build folder at commit 59a1b78 stage by stage rather than by one `make signoff` (`runs/closure.rst`). Rows that name an older run were not measured again.

## Targets and results

Figures that involve the fakeram macros rest on their typical-only views and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core, partition | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, every mode, SS, TT and FF | setup +4.3 ps, hold +7.8 ps, worst over func, scan and mbist at SS, TT and FF | sign-off, angle-i |
| clk_core, top | as above | not signed off; sign-off's slack items pass: setup +15.8 ps, hold +0.8 ps (scan, FF), read with `clk_core` partly open (`runs/closure.rst`) | sign-off (part run), top-l |
| slew, capacitance | within the kit's limits at SS, TT and FF | partition: none over (sign-off); top: sign-off's slew and capacitance items pass on top-l (57 slew pins before its ECO stage); clock slew at TT 61.5 ps on 4 pins against 60 ps (open) | sign-off, angle-i; sign-off (part run), top-l |
| flat timing | both levels together | setup +4.3 ps, hold +23.7 ps at SS; setup +193.5 ps, hold +7.5 ps at FF | `make flat-timing`, angle-i and top-l |
| top static drop | at most 2.0% | not measured on top-l (top-h read VDD 1.04%, VDD_ANG 1.14%, VSS 1.26%) | sign-off ir, top-h |
| top power | | not measured on top-l (top-h read 203.5 mW, estimate) | sign-off power, top-h |
| detection time | at most 768 cycles | 768 (`FIGURE detection_cycles`) | bench `+test=workload` |
| mutants | 85% of 30 caught, 70% of 20 in control | partition 27 of 30, 19 of 20 (angle-i); top 28 of 30, 17 of 20 (top-h; the top's RTL is unchanged since) | sign-off (bench) |
| coverage | 90% of lines and branches | partition 98.9% lines, 98.1% branches (angle-i); top 99.5%, 99.2% (top-h) | sign-off (bench) |
| partition cells | about 26,000 | 32,269 after synthesis at LANES 4 | sign-off, angle-i |
| partition utilization | at most 53% routed | 52.9% (sign-off 52.86%) | `make check-floorplan-routed`, angle-i |
| partition static drop | at most 0.4% | 0.38% (estimate: fakeram views) | sign-off ir, angle-i |
| partition power | | 46.2 mW on the dense-scene frame, macros at the specified figures (estimate) | sign-off power, angle-i |
| channels | at most 12 um | 11.976, 12.000, 11.964 um | `make check-channels`, top-l |
| clamps | every partition output through its clamp before any top cell | 292 of 292 (73 per copy) | `make check-domains`, top-l |
| SLVT share | at most 32% | partition 14.6%, top 4.2%, routed | `scripts/check_slvt.py`, angle-h and top-j |
| cube latency | beat to bank write within 5 cycles | 4 cycles (E0 to E4), held by an RTL assertion | bench |
| gate simulation | bench on the synthesis and final netlists from three initial states | partition: passes (angle-i); top: not run on top-l | sign-off gatesim |
| DRC, LVS | clean | partition: clean on angle-i (DRC on 73 of 361 windows, as the command samples); top: LVS on top-l finds one open, `clk_core` (open); DRC not run on top-l | sign-off |
| scan | every chain shifts | partition: 4 chains, 4,753 scan flops, shift clean (angle-i); top: 20 chains, 23,222 scan flops, shift clean (top-l with angle-i; its negative inputs had not ended when this was committed) | `make scan-shift-angle`, `make scan-shift-top` |
| memory BIST | all 44 macros pass on the final netlists | 44 of 44, and 43 of 44 with a stuck bit planted in `u_angle2.u_bank5` | `make mbist-sim`, top-l with angle-i |
| power cycle | no X from the partitions reaches a top flop | passes on the synthesis netlists of angle-h and top-j, and fails on both negative inputs; not run on the final netlists of angle-i and top-l (`runs/power-cycle.rst`) | `make power-cycle` |

## Lane count

`LANES` is set to 4. The cell counts at each value that was synthesized are below.
The counts by the project's flow (`make synth-angle`) and by a plain Yosys run differ because the flow keeps the arithmetic as separate blocks and maps for speed.

| LANES | flow synthesis | plain Yosys (`synth -flatten -booth`, abc) | kept arithmetic blocks | detection time |
|---|---|---|---|---|
| 4 | 32,382 cells | 23,680 cells | 31,759 cells | 768 cycles |
| 2 | not run | 18,904 cells | 24,144 cells | 1,536 cycles |

LANES 2 would come nearer the planned 26,000 cells, but it doubles the detection time, and the specification's goal for `detection_cycles` is at most 768. No value of 2 or 4 gives both, so LANES 4 was kept and the partition is about a quarter over the planned size. Values 3, 5 and 6 are not supported, because the lanes map onto the four elevation rows.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/common | wrappers of macros, clock gates, synchronizers, clamps; BIST controller; register port crossing; power sequencer |
| rtl/models | the project's behavioural models of the kit macros |
| rtl/angle | the partition `doa_angle` |
| rtl/top | the top `doa_top` |
| tb | the self-checking testbench `doa_tb`, the four-state reset bench, and the memory BIST and power-cycle benches of the final netlists |
| model | the bit-accurate reference model and the generator of the bench cases |
| tests/cases | generated bench cases, and inputs for the negative tests of the project's own checks |
| constraints | SDC per level and mode, and the flow's own SDC of the top |
| flow | the Tcl flow library and the per-block setup, floorplan, pin and grid scripts |
| upf | power intent of `doa_top` |
| scripts | the project's own checks and the picture and IR map scripts |
| mk | make rules of the own checks, the ECO stages, flat timing, the memory BIST and power-cycle simulations of the final netlists (`make mbist-sim`, `make power-cycle`) and the hand-off views (`make views`) |
| signoff | sign-off configurations, locked limits and the pending list |
| doc | specification, interface, floorplan and clocking, integration notes, design review |
| runs | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with numpy.
Where the command does not measure a target, the project's own scripts do, each with a negative input that it must reject: the scan shift simulation (`scripts/scan_shift.py`), the power-domain check (`scripts/check_domains.py`), the channel check (`scripts/check_channels.tcl`), flat timing across both levels (`scripts/flat_timing.tcl`), the four-state reset check of both levels (`scripts/xprop_check.sh`), the SLVT share (`scripts/check_slvt.py`), the floorplan check (`scripts/check_floorplan.tcl`), the memory BIST simulation of the final netlists (`tb/mbist_tb.sv`) and the power-cycle simulation of the final netlists (`tb/power_cycle_tb.sv`).

## Use

The test command, which CI runs from a clean checkout, is

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the model's self-tests and case check, the four-state reset check and the SLVT check with their negative inputs, the partition flow through placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan check with its negative inputs.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and the own checks on the final databases. It takes several hours and runs outside CI.
The stages can also be run one by one (`make final-angle`, `make abstract-angle`, `make final-top`, `make eco-top`); each stage reruns when the content of its inputs changes. Both levels are signed off on the databases of their ECO stages (`make eco-angle`, `make eco-top`), which repair the routed databases on the sign-off constraints and route them afresh. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the figures. `make views` writes the hand-off views from the ECO stages' databases into build/views. `make cases` regenerates the bench cases, and `make pictures` the layout pictures in runs/.
