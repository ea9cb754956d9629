Clean sign-off run clean-a
==========================

Run clean-a is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 3649e4b, with its build folder an empty directory, started at 10:29 UTC on 2026-12-25.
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

Results
-------

Parts of clean-a that had ended when this record was written (16:02 UTC); the log is the run's own, not committed:

- Partition sign-off (``signoff run signoff/doa_angle.toml --record -j 4``)::

      SIGNOFF PASS doa_angle: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  The recorded figures are those of angle-i: ``--record`` left ``runs/signoff.csv`` unchanged (setup +4.3 ps at SS, hold +7.8 ps at FF, drop 0.38% on VDD and 0.37% on VSS, power 46.2 mW on the dense-scene frame as an estimate on the fakeram views, 27 of 30 mutants and 19 of 20 in control, 98.9% of lines and 98.1% of branches, 32,269 cells after synthesis, utilization 52.86%).
  ``lock`` is not applicable there because no locked-limits folder lies beside the fresh clone; ``signoff lock`` in the working copy, whose ``signoff/`` folder is that of 3649e4b, reads ``LOCK PASS`` (0 of 2 locked files missing or changed).
- ``make check-floorplan-routed``: utilization 52.9% of 32,979 um2 (limit 53%), SLVT 13.6% of all cells, routing layers M2 to M6, bank gaps 12.000 um: passes.
- ``scripts/check_slvt.py`` on the partition's final netlist: 15.11% (39,896 standard cells): passes.
- ``make scan-shift-angle``: 4,753 scan flops on 4 chains, 0 on none, shift clean; both negative inputs rejected (the part ended without error).
- ``make flat-timing`` on the final netlists and SPEF of both levels: setup +4.3 ps and hold +23.2 ps at SS, setup +194.1 ps and hold +9.0 ps at FF, as on angle-i and top-m.
- ``make check-domains``: passes (``check_domains: PASS``).
- ``make check-channels``: 11.976, 12.000 and 11.964 um: passes.
- ``scripts/check_slvt.py`` on the top's final netlist: 4.23% (27,464 standard cells: 19,122 RVT, 7,181 LVT, 1,161 SLVT): passes.
- ``make scan-shift-top``: 23,222 scan flops on the 20 chains, 0 on none, shift clean; its negative input had not ended.
- ``make views-angle`` in the same clone (2 threads, by hand, after the partition's ECO stage): every view written, exit 0.

Still running when this record was written: the top's sign-off (``signoff run signoff/doa_top.toml --record -j 8``, started when the top's ECO stage ended at about 15:45), the negative input of ``scan-shift-top``, ``make mbist-sim``, ``make power-cycle``, the drop maps (which wait for both sign-off runs), and ``signoff run --release`` on the partition (by hand in the same clone).
Their results are not in this record.
