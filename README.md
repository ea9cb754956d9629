# Torbernite-DOA

Torbernite-DOA is the detection-and-angle point former of a 4-D imaging radar processor, in ASAP7 at 1.1 GHz.
The top level `doa_top` takes the range-Doppler cube on a 128-bit AXI4-Stream, sums channel magnitudes into a row ring, runs a 2-D cell-averaging CFAR and turns detections into 64-bit points on a 64-bit AXI4-Stream.
Four placed copies of one hardened partition, `doa_angle`, hold the channel vectors of their rows and form a 32 by 8 azimuth-elevation spectrum for each detection on the switchable rail VDD_ANG.

![routed top doa_top with its four partitions](runs/doa_top_route.png)

Release 1.0 is commit 3649e4b. `make signoff SIGNOFF_ARGS=--record`, run on a clean checkout of it with an empty build folder (run clean-a, `runs/clean-run.rst`), rebuilt both levels and gave SIGNOFF PASS for `doa_angle` (27 checks passed, 52.9% routed utilization) and for `doa_top` (28 checks passed: setup +13.5 ps at SS, hold +6.8 ps at FF, DRC and LVS clean, drop 1.40% on VDD), and every own check passed: flat timing, scan shift at both levels, domains, channels, SLVT share at both levels, the routed floorplan, memory BIST, the power-cycle simulation of the final netlists and the drop maps. `signoff run --release` then passed on both levels in the same checkout (doa_angle 28 checks, doa_top 29 checks), and `make views` wrote every hand-off view there. The target was invoked three times on the same build folder, because the first invocation was stopped with the machine's processes and in the second the top's `levels` check failed while a release run of the partition was under way in the same folder; the record gives each invocation's verdicts. Nothing of the sign-off command is open. `signoff/pending` holds one open item of the project's own: synthesis merges the four links' isolation registers into one, where the specification places one beside each link's clamps.

Release 1.1 is in progress and not released yet. It gives each link its own isolation register and test-mode gate, as a functional ECO on release 1.0's final top database: the RTL change is `eco/link_isolation.patch`, which make applies to a copy (`make synth-iso`), the ECO is the scripted stage `make eco-iso`, and `signoff/doa_top_iso.toml` is its own sign-off configuration with the locked `doa_top` limits, a `[frozen]` table and goals. Release 1.0's RTL, constraints and scripts are unchanged, so `make` still rebuilds release 1.0's databases from its commit, and `make signoff-top` still signs off its top. The ECO's database of run iso-f (commit f95d9ba) gives `SIGNOFF PASS doa_top-iso` (30 checks: 13 cells added, 19 removed, none moved or resized, setup +15.4 ps at SS, hold +5.0 ps at FF in scan against release 1.0's +6.8 ps, 205.155 mW, drop 1.39% on VDD, all estimates where the fakeram views enter) and passes check-domains, scan shift and the other own checks (`runs/isolation-eco.rst`). `make signoff` signs off the partition, runs its release run, and builds and signs off the ECO with its own checks; its clean run for release 1.1 has not yet run to its end (runs clean-b and clean-c were abandoned; the second because at its commit `make signoff` did not build the patched synthesis netlist that the ECO's sign-off reads, fixed in c796e8d; run clean-d, at 5d531fa, rebuilt release 1.0's stages with stamps and outputs equal to clean-a's and passed the partition's sign-off and release run in its first invocation, and its second invocation, with the ECO stage, the ECO's sign-off and the own checks on the ECO database, is still to run), and until one has passed, `link_isolation` stays in `signoff/pending` and the figures below stay those of release 1.0.

The figures below come from run clean-a. Every database, netlist and SPEF that it built is byte for byte that of runs angle-i and top-m, the ECO stages run at commits 8c7fcc2 (partition) and 9741420 (top) on the routed databases of runs angle-h and top-j (`runs/closure.rst`), so its figures are theirs. After release 1.0, the bench gained a lower bound on the length of a BIST run (commit 17e8c5d, `runs/mutants.rst`), which catches three more mutants; the RTL, constraints and flow are those of the release.

## Targets and results

Figures that involve the fakeram macros rest on their typical-only views and are estimates.

| target | requirement | measured | run |
|---|---|---|---|
| clk_core, partition | 1.1 GHz (0.909 ns) at SS, 0.63 V, 100 C, every mode, SS, TT and FF | setup +4.3 ps, hold +7.8 ps, worst over func, scan and mbist at SS, TT and FF | sign-off, clean-a |
| clk_core, top | as above | setup +13.5 ps (func, SS), hold +6.8 ps (scan, FF), worst over func, angle_off, scan and mbist at SS, TT and FF | sign-off, clean-a |
| slew, capacitance | within the kit's limits at SS, TT and FF | none over at either level; clock slew at TT at most 53.8 ps against 60 ps at the top | sign-off, clean-a |
| flat timing | both levels together | setup +4.3 ps, hold +23.2 ps at SS; setup +194.1 ps, hold +9.0 ps at FF | `make flat-timing`, clean-a |
| top static drop | at most 2.0% | VDD 1.40%, VDD_ANG 1.15%, VSS 1.26% on the dense-scene frame (estimate: fakeram views) | sign-off ir, clean-a |
| top power | | 205.1 mW on the dense-scene frame at TT, 191.1 mW of it in the macros at their specified figures (estimate) | sign-off power, clean-a |
| detection time | at most 768 cycles | 768 (`FIGURE detection_cycles`) | bench `+test=workload` |
| mutants | 85% of 30 caught, 70% of 20 in control | partition 27 of 30, 19 of 20; top 28 of 30, 17 of 20 (clean-a). With the bench after the release, 29 of 30 at both levels, and 19 of 20 (partition) and 17 of 20 (top) in control (mutants-a) | sign-off (bench) |
| coverage | 90% of lines and branches | partition 98.9% lines, 98.1% branches; top 99.5%, 99.2% | sign-off (bench), clean-a |
| partition cells | about 26,000 | 32,269 after synthesis at LANES 4 | sign-off, clean-a |
| partition utilization | at most 53% routed | 52.9% (sign-off 52.86%) | `make check-floorplan-routed`, clean-a |
| partition static drop | at most 0.4% | 0.38% (estimate: fakeram views) | sign-off ir, clean-a |
| partition power | | 46.2 mW on the dense-scene frame, macros at the specified figures (estimate) | sign-off power, clean-a |
| channels | at most 12 um | 11.976, 12.000, 11.964 um | `make check-channels`, clean-a |
| clamps | every partition output through its clamp before any top cell | 292 of 292 (73 per copy) | `make check-domains`, clean-a |
| SLVT share | at most 32% | partition 15.1%, top 4.23%, routed | `scripts/check_slvt.py`, clean-a |
| cube latency | beat to bank write within 5 cycles | 4 cycles (E0 to E4), held by an RTL assertion | bench |
| gate simulation | bench on the synthesis and final netlists from three initial states | passes at both levels (24 of 24 runs at the top) | sign-off gatesim, clean-a |
| DRC, LVS | clean | clean at both levels (DRC on 73 of the partition's 361 windows and 464 of the top's 2,320, as the command samples) | sign-off, clean-a |
| scan | every chain shifts | partition: 4 chains, 4,753 scan flops, shift clean; top: 20 chains, 23,222 scan flops, shift clean; the negative inputs rejected at both levels | `make scan-shift-angle`, `make scan-shift-top`, clean-a |
| memory BIST | all 44 macros pass on the final netlists | 44 of 44, and 43 of 44 with a stuck bit planted in `u_angle2.u_bank5` | `make mbist-sim`, clean-a |
| power cycle | no X from the partitions reaches a top flop | passes on the final netlists: 4,014 top flops watched, 0 clamp outputs off 0 under isolation, 52 points in 4 frames equal to the model's; both negative inputs fail | `make power-cycle`, clean-a |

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

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command on each and the own checks on the final databases. Its parts run side by side (`SIGNOFF_JOBS`, default 4), each once the stages that it reads are built, so the partition's ECO stage and sign-off run while the top is built. Each stage's thread count is pinned in the Makefile (partition 8, its ECO stage 7; top 7, its ECO stage 14), because the detailed router's result depends on the count. It takes about seven hours and runs outside CI. `signoff run --release` follows it on each level by hand, partition first, because a release compares its figures with `runs/signoff.csv` and cannot be combined with `--record`. Run nothing of the partition's sign-off in the build folder while the top's sign-off runs: the top's `levels` check reads the partition's latest run there, and fails while that run has no report yet.
The stages can also be run one by one (`make final-angle`, `make abstract-angle`, `make final-top`, `make eco-top`); each stage reruns when the content of its inputs changes. Both levels are signed off on the databases of their ECO stages (`make eco-angle`, `make eco-top`), which repair the routed databases on the sign-off constraints and route them afresh. `make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv` after a change that moves the figures. `make views` writes the hand-off views from the ECO stages' databases into build/views. `make cases` regenerates the bench cases, and `make pictures` the layout pictures in runs/.
