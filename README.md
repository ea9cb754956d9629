# Torbernite-DOA

Torbernite-DOA is the detection-and-angle point former of a 4-D imaging radar processor, in ASAP7 at 1.1 GHz.
The top level `doa_top` takes the range-Doppler cube on a 128-bit AXI4-Stream, sums channel magnitudes into a row ring, runs a 2-D cell-averaging CFAR and turns detections into 64-bit points on a 64-bit AXI4-Stream.
Four placed copies of one hardened partition, `doa_angle`, hold the channel vectors of their rows and form a 32 by 8 azimuth-elevation spectrum for each detection on the switchable rail VDD_ANG.

![routed top doa_top with its four partitions](runs/doa_top_route.png)

The design is signed off at both levels. Its layout is run angle-j for the partition, whose RTL and scripts are those of release 1.0, and run top-o for the top, laid out from its RTL; both were built by make from an empty build folder (`runs/frame-mode.rst`), and run clean-e rebuilt both in one `make signoff` invocation from an empty build folder, with every routed database and final file equal to theirs (`runs/clean-e.rst`). Run rebuild-a rebuilt both levels again from an empty build folder at the commit that added the CFAR guard test to the bench, and signed them off with the same figures (`runs/README.rst`). `signoff run` gives SIGNOFF PASS for `doa_angle` (28 checks) and `doa_top` (29 checks: setup +21.5 ps at SS, hold +9.5 ps at FF, DRC and LVS clean, drop 1.37% on VDD), and the release runs pass at both levels (29 and 30 checks). Every own check passes on the final databases. One requirement is not met: the statement of work's clock gating throughout (`signoff/pending`, `clock_gating`).

Against release 1.0, the top takes a change of `ANGLE_RUN` or `ANGLE_POWER` at the next frame also when frames arrive back to back, each link keeps its own isolation register, and the UPF names the register or gate that enables each partition's clamps. Power and drop are averaged over three dense frames streamed at the highest rate that the design sustains, where release 1.0 used one frame.

Release 1.0 is commit 3649e4b, run clean-a (`runs/clean-run.rst`), with SIGNOFF PASS at both levels. The isolation ECO that was planned on its database (`mk/iso.mk`, `flow/doa_top/iso.mk`, `flow/doa_top/eco_isolation.tcl`, `flow/doa_top/iso_route.tcl`, `eco/link_isolation.patch`, `signoff/doa_top_iso.toml` and the `iso_` scripts) is no longer part of the build, because the top is laid out from its RTL, which carries the patch's change. Those files run at commit 5d531fa (`runs/isolation-eco.rst`).

## Targets and results

Figures that involve the fakeram macros rest on their typical-only views and are estimates. The runs are angle-j and top-o, signed off at the commit that this README describes.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core, partition | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, every mode, SS, TT and FF | setup +4.3 ps, hold +7.8 ps, worst over func, scan and mbist at SS, TT and FF | sign-off, angle-j |
| clk_core, top | as above | setup +21.5 ps (func, SS), hold +9.5 ps (FF), worst over func, angle_off, scan and mbist at SS, TT and FF | sign-off, top-o |
| slew, capacitance | within the kit's limits at SS, TT and FF | none over at either level; clock slew at TT at most 45.3 ps against 60 ps at the top | sign-off, angle-j, top-o |
| flat timing | both levels together | setup +4.3 ps, hold +18.7 ps at SS; setup +207.9 ps, hold +9.5 ps at FF | `make flat-timing`, top-o |
| top static drop | at most 2.0% | VDD 1.37%, VDD_ANG 1.19%, VSS 1.37% over the workload window (estimate: fakeram views) | sign-off ir, top-o |
| top power | | 213.5 mW over the workload window at TT, 198.8 mW of it in the macros and the four partitions at their own figures (estimate) | sign-off power, top-o |
| workload window | full-rate input, all partitions busy | three dense frames streamed back to back: 40,960 beats in 43,469 cycles (94.2%), each partition's lanes busy about 71% of the window, from the last beat of row 7 of the first frame to the last beat. Full rate with every partition busy does not exist for this scene (design review R1) | bench `+test=workload` |
| detection time | at most 768 cycles | 768 (`FIGURE detection_cycles`) | bench `+test=workload` |
| mutants | 85% of 30 caught, 70% of 20 in control | partition 29 of 30, 19 of 20; top 30 of 30, 17 of 20 | sign-off (bench), angle-j, top-o |
| coverage | 90% of lines and branches | partition 98.9% lines, 98.1% branches; top 99.5%, 99.3% | sign-off (bench), angle-j, top-o |
| clock gating | full scan and clock gating throughout | not met: no flop is gated by its load enable; 19,016 of 23,237 flops (81.8%) sit behind the four partition clock gates, which close only while VDD_ANG is off | synthesis netlists |
| partition cells | about 26,000 | 32,269 after synthesis at LANES 4 | sign-off, angle-j |
| partition utilization | at most 53% routed | 52.9% (sign-off 52.86%) | `make check-floorplan-routed`, angle-j |
| partition static drop | at most 0.4% | 0.38% over the workload window (estimate: fakeram views) | sign-off ir, angle-j |
| partition power | | 48.1 mW over the workload window, macros at the specified figures (estimate) | sign-off power, angle-j |
| channels | at most 12 um | 11.976, 12.000, 11.964 um | `make check-channels`, top-o |
| clamps | every partition output through its clamp before any top cell | 292 of 292 (73 per copy), each link's from its own isolation register, all 292 enables of one polarity from their registers, and the UPF's eight strategies match them; the power-cycle simulation shows the clamps at 0 while isolation is on | `make check-domains`, `make power-cycle`, top-o |
| SLVT share | at most 32% | partition 15.1%, top 3.50%, routed | `scripts/check_slvt.py`, angle-j, top-o |
| cube latency | beat to bank write within 5 cycles | 4 cycles (E0 to E4), held by an RTL assertion | bench |
| gate simulation | bench on the synthesis and final netlists from three initial states | passes at both levels (24 of 24 runs at the top) | sign-off gatesim, angle-j, top-o |
| DRC, LVS | clean | clean at both levels (DRC on 73 of the partition's 361 windows and 464 of the top's 2,320, as the command samples) | sign-off, angle-j, top-o |
| scan | every chain shifts | partition: 4 chains, 4,753 scan flops, shift clean; top: 20 chains, 23,222 scan flops, shift clean; the negative inputs rejected at both levels | `make scan-shift-angle`, `make scan-shift-top`, angle-j, top-o |
| memory BIST | all 44 macros pass on the final netlists | 44 of 44, and 43 of 44 with a stuck bit planted in `u_angle2.u_bank5` | `make mbist-sim`, top-o |
| power cycle | no X from the partitions reaches a top flop | passes on the final netlists: 4,221 top flops watched, 0 clamp outputs off 0 under isolation, 52 points in 4 frames equal to the model's; both negative inputs fail | `make power-cycle`, top-o |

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
| tb | the self-checking testbench `doa_tb`, the four-state reset bench, the partition's schedule bench, and the memory BIST and power-cycle benches of the final netlists |
| model | the bit-accurate reference model and the generator of the bench cases |
| tests/cases | generated bench cases, and inputs for the negative tests of the project's own checks |
| constraints | SDC per level and mode, and the flow's own SDC of the top |
| flow | the Tcl flow library and the per-block setup, floorplan, pin and grid scripts |
| upf | power intent of `doa_top` |
| eco | the RTL patch of the isolation ECO on release 1.0's database, outside the build |
| scripts | the project's own checks and the picture and IR map scripts |
| mk | make rules of the own checks, the ECO stages, flat timing, the memory BIST and power-cycle simulations of the final netlists (`make mbist-sim`, `make power-cycle`) and the hand-off views (`make views`) |
| signoff | sign-off configurations, locked limits and the pending list |
| doc | specification, interface, floorplan and clocking, integration notes, design review |
| runs | run table and records |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3 with numpy.
Where the command does not measure a target, the project's own scripts do, each with a negative input that it must reject: the scan shift simulation (`scripts/scan_shift.py`), the power-domain check (`scripts/check_domains.py`), the channel check (`scripts/check_channels.tcl`), flat timing across both levels (`scripts/flat_timing.tcl`), the four-state reset check of both levels (`scripts/xprop_check.sh`), the partition's schedule of the lanes at its ports (`scripts/schedule_check.sh`), the SLVT share (`scripts/check_slvt.py`), the floorplan check (`scripts/check_floorplan.tcl`), the memory BIST simulation of the final netlists (`tb/mbist_tb.sv`) and the power-cycle simulation of the final netlists (`tb/power_cycle_tb.sv`).

## Use

The test command, which CI runs from a clean checkout, is

    make test

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the model's self-tests and case check, the four-state reset check, the schedule check and the SLVT check with their negative inputs, the partition flow through placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan check with its negative inputs.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and the own checks on the final databases. Its parts run side by side (`SIGNOFF_JOBS`, default 4), each once the stages that it reads are built, so the partition's ECO stage, sign-off and release run go on while the top is built. Each stage's thread count is pinned in the Makefile (partition 8, its ECO stage 7; top 14, its ECO stage 14), because the detailed router's result depends on the count. On this machine run clean-e took 160 minutes from an empty build folder: the stages 120 minutes, each sign-off or release run 20 to 40 minutes, and the power-cycle simulation 38 minutes beside them; it runs outside CI. `make release-top` runs the top's release after its recorded sign-off, because a release compares its figures with `runs/signoff.csv` and cannot be combined with `--record`. Run nothing of the partition's sign-off in the build folder while the top's sign-off runs: the top's `levels` check reads the partition's latest run there, and fails while that run has no report yet.
The stages can also be run one by one (`make final-angle`, `make abstract-angle`, `make final-top`, `make eco-top`); each stage reruns when the content of its inputs changes. Both levels are signed off on the databases of their ECO stages (`make eco-angle`, `make eco-top`), which repair the routed databases on the sign-off constraints and route them afresh. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the figures. `make views` writes the hand-off views from the ECO stages' databases into build/views. `make cases` regenerates the bench cases, and `make pictures` the layout pictures in runs/.
