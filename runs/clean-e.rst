Clean sign-off run clean-e
==========================

Run clean-e is one invocation of ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit c96ed98, with its build folder an empty directory, started at 12:01:32 UTC on 2026-12-27.
It rebuilt both levels from the committed files, ran the sign-off command on each level and the project's own checks on the final databases, and ended with exit 0 at 14:41:56 UTC (160 minutes).
Each stage ran at the thread count that the Makefile pins for it (partition 8, its ECO stage 7; top 14, its ECO stage 14), the counts of runs angle-j and top-o.
The commits after c96ed98 change no input of a stage: the layout picture script, the views' clock tree paths, the domain rule's polarity, the schedule bench and documents.

Stages
------

============================ ================= =================
stage                        partition ends    top ends
============================ ================= =================
synthesis                    12:02:53          12:02:09
floorplan                    12:03:55          12:48:57
placement                    12:09:46          12:55:05
clock tree                   12:15:12          12:57:21
routing                      12:44:02          13:23:18
final (GDS)                  12:46:44          13:26:28
abstract views               12:47:38          not a stage
ECO stage                    13:29:32          14:00:39
ECO views                    13:30:23          not a stage
============================ ================= =================

The top's floorplan waits for the partition's abstract views, and its ECO stage for the partition's ECO stage.

Against angle-j and top-o
-------------------------

The 15 stage stamps of clean-e (8 of the partition, 7 of the top) are equal to those of the working build that holds angle-j and top-o, so every stage read the same inputs.
Each stage's output was compared byte for byte with the same file of that build, after the run:

=============================================== ==============================================
file                                            against angle-j / top-o
=============================================== ==============================================
both levels: synthesis netlist, 1_synth.odb     equal
both levels: 2_floorplan, 3_place, 4_cts        equal
partition: 5_1_grt.odb                          differs
top: 5_1_grt.odb                                equal
both levels: 5_2_route, 5_route, 6_final.odb    equal
both levels: 6_final.v, 6_final.spef            equal (the SPEF without its ``*DATE`` line)
both levels: 6_final.gds                        equal without the dates of its library and cells
partition: base views (three Liberty models)    equal
both levels, ECO: 6_1_fill.odb, 6_final.odb,    equal (SPEF without ``*DATE``, GDS without
6_final.v, 6_final.spef, 6_final.gds            dates)
=============================================== ==============================================

The partition's global-route database differed in run clean-c of release 1.1 as well, and there too every routed database after it was equal.
The GDS files were compared record by record with a scratch script that skips the date fields of the BGNLIB and BGNSTR records.

Sign-off
--------

=========================================== ===============================================================================================
part                                        verdict
=========================================== ===============================================================================================
partition, recorded (13:49)                 ``SIGNOFF PASS doa_angle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record``
partition, release (14:08)                  ``SIGNOFF PASS doa_angle: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults``
top, recorded (14:38)                       ``SIGNOFF PASS doa_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record``
top, release (``make release-top``, 15:18)  ``SIGNOFF PASS doa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``
=========================================== ===============================================================================================

``lock`` is not applicable in the clone, because no locked-limits folder lies beside it.
``--record`` left the clone's ``runs/signoff.csv`` unchanged (``git status`` clean after the run): the figures are those of angle-j and top-o.
``make release-top`` was invoked in the clone once ``make signoff`` had ended (14:48 to 15:18 UTC); its ``record`` check compared 21 figures with the record and passed them all.
The sign-off command's figures: partition setup +4.3 ps at SS and hold +7.8 ps at FF, 39,896 placed cells, power 48.1 mW and drop 0.38% over the workload window; top setup +21.5 ps at SS and hold +9.5 ps at FF, 27,350 placed cells, power 213.5 mW and drop 1.37% on VDD (power and drop are estimates: fakeram views).

Own checks
----------

Each is a part of ``make signoff``, on the ECO databases of both levels, at commit c96ed98; the domain rule's polarity test and the schedule bench came later and did not run here.

============================= =========================================================================================================
part                          result
============================= =========================================================================================================
``check-floorplan-routed``    passes
``check_slvt.py``, partition  15.11% of 39,896 standard cells: passes
``check_slvt.py``, top        3.50% of 27,350 standard cells: passes
``scan-shift-angle``          4,753 scan flops on 4 chains, shift clean: passes
``scan-shift-top``            23,222 scan flops on 20 chains, 0 on none, shift clean: passes
``check-domains``             292 of 292 partition outputs on their own clamp, the UPF and five reduced negative inputs fail: passes
``check-channels``            11.976, 12.000 and 11.964 um, the moved-block negative fails: passes
``flat-timing``               setup +4.3 ps, hold +18.7 ps at SS; setup +207.9 ps, hold +9.5 ps at FF
``mbist-sim``                 44 of 44 macros pass, and the stuck bit in ``u_angle2.u_bank5`` fails that macro alone
``power-cycle``               passes (2,280 s): rail off from 12,837.8 to 32,643.1 ns, 4 frames with 52 points checked; the
                              early-release and open-clamp runs fail as required
``ir-maps``                   VDD 1.37%, VDD_ANG 1.19%, VSS 1.37% at the top, VDD_ANG 0.38% in the partition; the headless input
                              fails
============================= =========================================================================================================

Not done
--------

- The views were not written in the clone; ``make views`` ran in the working build on the same databases (``views.rst``).
- The drop maps and layout pictures in runs/ were not replaced by the clone's, which carry the target's default titles.
