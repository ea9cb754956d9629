Clean sign-off run clean-a
==========================

Run clean-a is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 3649e4b (release 1.0), with its build folder an empty directory, started at 10:29 UTC on 2026-12-25.
It rebuilds both levels from the committed files (synthesis, floorplan, placement, clock tree, routing, GDS, views, both ECO stages), runs the sign-off command on each level and then the project's own checks on the final databases.
Its parts run side by side (``SIGNOFF_JOBS`` 4) once the stages that they read are built; each stage runs at the thread count that the Makefile pins for it (partition 8, its ECO stage 7; top 7, its ECO stage 14), the counts at which runs angle-i and top-m were made.

Stage hashes
------------

Each stage's stamp is the hash of its inputs' content (``Makefile``, ``mk/eco.mk``).
The 15 stamps of clean-a (8 of the partition, 7 of the top) were compared with those of the build that holds angle-i and top-m: all 15 are equal, so clean-a reads the same inputs at every stage.

Stage outputs against angle-i and top-m
---------------------------------------

Each stage's output was compared byte for byte with the same file of the recorded build as the run went on (the SPEF files without their ``*DATE`` line).

=============================================== =============================
file                                            against angle-i / top-m
=============================================== =============================
partition: synthesis netlist, 1_synth.odb       equal
partition: floorplan, placement, clock tree     equal (2_floorplan, 3_place, 4_cts)
partition: routed database, final netlist, SPEF equal (5_route, 6_final.v, 6_final.spef)
partition: base views (slow Liberty, LEF)       equal
partition ECO: 6_1_fill.odb, 6_final.v, SPEF    equal
partition ECO: views (slow, fast Liberty, LEF)  equal
top: synthesis netlist                          equal
top: floorplan, placement, clock tree, route    equal (2_floorplan, 3_place, 4_cts, 5_route)
top: final netlist, SPEF                        equal
top ECO: 6_1_fill.odb, 6_final.v, SPEF          equal
=============================================== =============================

The flow repeats itself at the pinned thread counts: the databases that clean-a builds from an empty folder are those of runs angle-i and top-m, so the figures of their sign-off runs and own checks stand for the committed files.

How the run went
----------------

``make signoff SIGNOFF_ARGS=--record`` was invoked three times in the same clone and build folder, and no committed file changed in between:

1. The first invocation (10:29 UTC) built every stage of both levels and passed the partition's sign-off and the own checks marked first below. Its log ends at 16:02 UTC, and its processes were found ended at 16:28, with the top's sign-off, the power-cycle simulation and the scan negative of the top unfinished. A release run of the partition, started outside make in the same clone, was ended with it.
2. The second invocation (16:38 UTC) found every stage stamp unchanged and rebuilt nothing. It ran every part of the target again. All parts passed but the top's sign-off, whose ``levels`` check failed (below), so the drop maps, which wait for both sign-off runs, were not drawn, and make ended with exit 2 at 18:16 UTC, when the power-cycle simulation had ended.
3. The top's part was then run again alone (``make signoff-top SIGNOFF_ARGS=--record``), followed by ``make ir-maps``, the recipe of the drop maps' part.

The ``levels`` check failed with ``fail doa_angle: no run of its own has judged this GDS``. The partition's recorded run of the same invocation had passed on the same GDS at 17:20, but at 17:20 ``signoff run signoff/doa_angle.toml --release`` was also started in the same build folder, outside make (``build/signoff/doa_angle.release``), and it was still running, with no report written, when the top's run reached ``levels`` at 17:56.
The top's power figure of that run read 20.5 mW, the top's own cells and macros without the four copies of the partition (205.1 mW with them), so the partition's runs were not read either.
With the release run of the partition ended (``SIGNOFF PASS``, 18:15), the third run of the top's part (18:17 to 19:31) passed ``levels``. The top's sign-off must therefore not run while a run of the partition is under way in the same build folder, and the README says so.

Results
-------

The logs are the run's own and are not committed. Every figure below equals that of runs angle-i and top-m.

Sign-off command:

=========================== ================================================================================================================================
invocation                  verdict
=========================== ================================================================================================================================
first, partition            ``SIGNOFF PASS doa_angle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
second, partition           ``SIGNOFF PASS doa_angle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
second, top                 ``SIGNOFF FAIL doa_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record``
third, top part alone       ``SIGNOFF PASS doa_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``
=========================== ================================================================================================================================

``--record`` left ``runs/signoff.csv`` unchanged after the partition's runs and after the third run of the top. The failed top run of the second invocation had written a power of 20.5 mW into the clone's copy, and the third wrote 205.149 mW back, so the recorded figures are those of angle-i and top-m:

- partition: setup +4.3 ps at SS, hold +7.8 ps at FF, drop 0.38% on VDD and 0.37% on VSS, power 46.2 mW on the dense-scene frame (estimate: fakeram views), 27 of 30 mutants and 19 of 20 in control, 98.9% of lines and 98.1% of branches, 32,269 cells after synthesis, utilization 52.86%;
- top: setup +13.5 ps at SS, hold +6.8 ps at FF, drop 1.40% on VDD, 1.15% on VDD_ANG and 1.26% on VSS, power 205.1 mW on the dense-scene frame with each partition copy at 46.16 mW of its own run (estimate: fakeram views), 28 of 30 mutants and 17 of 20 in control, 99.5% of lines and 99.2% of branches, 23,430 cells after synthesis, 38,043 timed endpoints.

``lock`` is not applicable in the clone because no locked-limits folder lies beside it. ``signoff lock`` in the working copy, whose ``signoff/`` folder is that of 3649e4b, reads ``LOCK PASS``.

Own checks, each a part of ``make signoff`` on the ECO databases of both levels:

============================= ================= =========================================================================================================
part                          invocation        result
============================= ================= =========================================================================================================
``check-floorplan-routed``    first and second  52.9% of 32,979 um2 (limit 53%), routing layers M2 to M6, bank gaps 12.000 um: passes
``check_slvt.py``, partition  first and second  15.11% of 39,896 standard cells: passes
``check_slvt.py``, top        first and second  4.23% of 27,464 standard cells: passes
``scan-shift-angle``          first and second  4,753 scan flops on 4 chains, shift clean, both negative inputs rejected: passes
``scan-shift-top``            second            23,222 scan flops on 20 chains, 0 on none, shift clean, the cut chain's negative input fails: passes
``check-domains``             first and second  292 of 292 partition outputs on their own clamp, the three negative inputs fail: passes
``check-channels``            first and second  11.976, 12.000 and 11.964 um, the moved-block negative fails: passes
``flat-timing``               first and second  setup +4.3 ps, hold +23.2 ps at SS; setup +194.1 ps, hold +9.0 ps at FF
``mbist-sim``                 first and second  44 of 44 macros pass, and the stuck bit in ``u_angle2.u_bank5`` fails that macro alone (270 s and 262 s)
``power-cycle``               second            passes (4,607 s), and the early-release and open-clamp runs fail as required (2,030 s and 1,664 s)
``ir-maps``                   third             VDD 1.40%, VDD_ANG 1.145%, VSS 1.26% at the top, VDD_ANG 0.38% in the partition; the headless input fails
============================= ================= =========================================================================================================

The power-cycle run printed the same lines as on top-m and angle-i (``power-cycle.rst``): 56,608.8 ns simulated, the rail off from 12,837.8 to 32,643.1 ns, 4 frames with 52 points equal to the model's, 4,014 of 4,218 top flops watched, 292 clamp outputs with no cycle other than 0 under isolation.

The drop maps in runs/ are those of this run (``make ir-maps IR_TOP_RUN_NAME=CLEAN-A IR_ANGLE_RUN_NAME=CLEAN-A``, the same figures as the target's own call, which titles them TOP and ANGLE).
The top's VDD_ANG map has four points only, because the sign-off command reports VDD_ANG at the top at the four partition instances. The drop along the top's VDD_ANG straps is therefore not drawn, and the drop inside a copy is the partition's map.

Release runs
------------

``signoff run --release`` cannot be combined with ``--record``, because a release compares its figures with the record, so each level's release run was made in the same clone outside make, after its recorded run:

=========================================================== ===========================================================================================================
command                                                     verdict
=========================================================== ===========================================================================================================
``signoff run signoff/doa_angle.toml --release -j 3``       ``SIGNOFF PASS doa_angle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
``signoff run signoff/doa_top.toml --release -j 8``         ``SIGNOFF FAIL doa_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults``
``signoff run signoff/doa_top.toml --release -j 12``        ``SIGNOFF PASS doa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
=========================================================== ===========================================================================================================

The partition's release run compared its 17 figures with the record and passed them all.
The top's first release run was started at 17:56 by a script that waited for the top's verdict of the second invocation, which was that run's failure. It compared its figures with the clone's ``runs/signoff.csv``, which then held the 20.5 mW written by the failed run, and failed ``record`` with ``fail power_mw: 205.15, recorded as 20.503``. Its other 28 checks passed, ``levels`` among them.
The second release run of the top was started at 19:31, once the third recorded run of the top had ended and had written the record back to the committed figures (``git status`` clean in the clone). It compared its 18 figures with the record and passed them all, and ended at 20:35.

Views
-----

``make views-angle`` (2 threads, between the first invocation's stages) and ``make views-top NUM_CORES=2`` (16:43 to 16:50 UTC) wrote every view of both levels in the clone and ended with exit 0.
Against the views written from angle-i and top-m in the working build, the netlists, Liberty models, partition LEF and UPF are byte for byte equal; the GDS files are equal without their date records; the SPEF files differ only in ``*DATE``; and the mode SDC files differ in the order of the macros' ``set_timing_derate`` lines.
The top's LEF of clean-a is 59,868 bytes against 61,948: in the working build the ECO stage's ``vars.tcl`` held the flow's variables three times, because the flow's ``vars`` target appends to it, and the views read ``DIE_AREA`` from it, which tripled the L's polygon in the obstructions. The clean build's file holds them once, and the rule that writes it now deletes it first.
