# Torbernite-DOA

Torbernite-DOA is the detection-and-angle point former of a 4-D imaging radar processor, in ASAP7 at 1.1 GHz.
The top level `doa_top` takes the range-Doppler cube on a 128-bit AXI4-Stream, sums channel magnitudes into a row ring, runs a 2-D cell-averaging CFAR and turns detections into 64-bit points on a 64-bit AXI4-Stream.
Four placed copies of one hardened partition, `doa_angle`, hold the channel vectors of their rows and form a 32 by 8 azimuth-elevation spectrum for each detection on the switchable rail VDD_ANG.

![routed top doa_top with its four partitions](runs/doa_top_route.png)

The design is not signed off.
The figures in the table below come from the last complete sign-off runs, angle-f for the partition and top-h for the top.
Since then the RTL of the partition was changed once, for a fault found by the gate simulation: its reset flop now takes `rst_n` on an asynchronous set, so that the partition is in reset at the first edge of a clock that the top ungates during reset.
The top's own chains now start and end at the flops nearest their scan pins and pass an AND with `test_mode` before their `scan_out` pin, and the ECO stage of both levels repairs on the sign-off constraints of func and scan read on the routed tree (`runs/closure.rst`).
Both levels were rebuilt with these changes (runs angle-g and top-i). Sign-off of run angle-g's base database failed on setup (-20.1 ps) and slew, and its ECO stage had not finished; run top-i's ECO stage reads setup +4.2 ps and hold +1.7 ps on the sign-off constraints but has not been signed off. Every open item is in `signoff/pending` with its figure.

## Targets and results

Figures that involve the fakeram macros rest on their typical-only views and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core, partition | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, every mode, SS, TT and FF | setup +3.8 ps, hold +7.2 ps worst over func, scan and mbist at SS, TT, FF | sign-off, angle-f |
| clk_core, top | as above | setup -45.1 ps (`scan_out[16]`) and -8.0 ps on 18 register endpoints, hold +7.6 ps, worst over func, angle_off, scan and mbist at SS, TT, FF | sign-off, top-h |
| flat timing | both levels together | setup -27.8 ps, hold +25.7 ps at SS; setup +170.2 ps, hold +6.9 ps at FF, with the port reference then taken over every register (now the top's own, as sign-off does) | `make flat-timing`, top-h |
| top static drop | at most 2.0% | VDD 1.04%, VDD_ANG 1.14%, VSS 1.26% (maps in `runs/doa_top_ir_*.png`) | sign-off ir, top-h |
| top power | | 203.5 mW on the dense-scene frame, 189.6 mW of it macros and partitions | sign-off power, top-h |
| detection time | at most 768 cycles | 768 (`FIGURE detection_cycles`) | bench `+test=workload` |
| mutants | 85% of 30 caught, 70% of 20 in control | partition 27 of 30, 19 of 20; top 28 of 30, 17 of 20 | sign-off (bench), angle-f and top-h |
| coverage | 90% of lines and branches | partition 98.9% lines, 98.1% branches; top 99.5%, 99.2% | sign-off (bench) |
| partition cells | about 26,000 | 32,372 after synthesis at LANES 4 | sign-off, angle-f |
| partition utilization | at most 53% routed | 52.6% | `make check-floorplan-routed`, angle-f |
| partition static drop | at most 0.4% | 0.38% | sign-off ir, angle-f |
| partition power | | 45.8 mW on the dense-scene frame, macros at the specified figures | sign-off power, angle-f |
| channels | at most 12 um | 11.976, 12.000, 11.964 um | `make check-channels`, top-h |
| clamps | every partition output through its clamp before any top cell | 292 of 292 | `make check-domains`, top-h |
| SLVT share | at most 32% | partition 12.8% routed | `scripts/check_floorplan.tcl`, angle-f |
| cube latency | beat to bank write within 5 cycles | 4 cycles (E0 to E4), held by an RTL assertion | bench |
| top gate simulation | bench on the synthesis and final netlists from three initial states | final netlist: all 12 tests from all three; synthesis netlist: fails from seed 3 (peak assertion of a partition at 85 ns) | sign-off gatesim, top-h |
| top DRC, LVS | clean | clean (DRC on 464 of 2320 windows, as the command samples) | sign-off, top-h |
| scan | every chain shifts | partition: 4 chains of 1188 and 1189 flops; top: all 20 chains (16 through the partitions, 23,226 scan flops) shift clean | `make scan-shift-angle`, angle-f; `make scan-shift-top`, top-h |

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
| tb | the self-checking testbench `doa_tb` and the four-state reset bench |
| model | the bit-accurate reference model and the generator of the bench cases |
| tests/cases | generated bench cases, and inputs for the negative tests of the project's own checks |
| constraints | SDC per level and mode, and the flow's own SDC of the top |
| flow | the Tcl flow library and the per-block setup, floorplan, pin and grid scripts |
| upf | power intent of `doa_top` |
| scripts | the project's own checks and the picture and IR map scripts |
| mk | make rules of the own checks, the ECO stages, flat timing, the memory BIST simulation of the final netlists (`make mbist-sim`) and the hand-off views (`make views`) |
| signoff | sign-off configurations, locked limits and the pending list |
| doc | specification, interface, floorplan and clocking, integration notes, design review |
| runs | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with numpy.
Where the command does not measure a target, the project's own scripts do, each with a negative input that it must reject: the scan shift simulation (`scripts/scan_shift.py`), the power-domain check (`scripts/check_domains.py`), the channel check (`scripts/check_channels.tcl`), flat timing across both levels (`scripts/flat_timing.tcl`), the four-state reset check of both levels (`scripts/xprop_check.sh`), the SLVT share (`scripts/check_slvt.py`) and the floorplan check (`scripts/check_floorplan.tcl`).

## Use

The test command, which CI runs from a clean checkout, is

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the model's self-tests and case check, the four-state reset check and the SLVT check with their negative inputs, the partition flow through placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan check with its negative inputs.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and the own checks on the final databases. It takes several hours and runs outside CI.
The stages can also be run one by one (`make final-angle`, `make abstract-angle`, `make final-top`, `make eco-top`); each stage reruns when the content of its inputs changes. The top is signed off on the database of its ECO stage (`make eco-top`), which repairs the routed top's last timing and slew misses and routes it afresh. `make cases` regenerates the bench cases, and `make pictures` the layout pictures in runs/.
