Mutant survivors
================

The mutant check of the sign-off command left five survivors in ``doa_top`` and four in ``doa_angle`` in runs top-m and angle-i, and the same ones in run clean-a, at commit 3649e4b (release 1.0).
Three of them disturb the March C- sequence of a memory BIST controller, and the bench now catches them with a lower bound on the length of a BIST run.
The other six change nothing that the specification constrains at the ports. They are listed below with the RTL lines that show why, and no test was added for them.
The RTL was not changed.

Bench change
------------

``run_bist`` in ``tb/doa_tb.sv`` notes the clk_core cycle before it writes ``BIST_CONTROL``.
While ``STATUS[4]`` reads busy, it reads one of ``BIST_TOP`` and ``BIST_ANGLE0`` to ``BIST_ANGLE3`` after each ``STATUS`` read, in turn.
The run fails when a done bit is read as set, or busy as clear, sooner than 2,560 clk_core cycles after that write.
March C- makes ten accesses to each of 256 words, and a single-port macro takes one access a cycle, so no controller can be done sooner (specification, section Memory BIST).
The cycles of the register crossing count towards the bound, which can only make the check more lenient.

``run_bist`` serves the workload run of both levels and the BIST run of the top, so the plusargs of both levels are unchanged.
In the by-hand runs of the changed bench on the plain RTL, busy read clear 2,704 cycles after the write for the top-only BIST while OFF, and 2,706 cycles after it while IDLE, with 26 busy reads each time.
The extra register reads move the workload window of the power check by about 55 ns, from 23,758.2 to 44,658.3 ns before to 23,813.2 to 44,713.7 ns now (run mutants-a), with its length unchanged to within 0.4 ns.

Survivors
---------

===== ====== ======================================== ================================================= ==============================
level number place                                    change                                            answer
===== ====== ======================================== ================================================= ==============================
top   9      ``rtl/top/link_credits.sv:25``           credit count of partition 3 rises in idle cycles  cycle timing only, no test
top   12     ``rtl/common/mbist_controller.sv:110``   bit 2 of the next ``element_reg`` inverted        caught by the BIST length
top   93     ``rtl/angle/angle_sequencer.sv:146``     ``last_reg`` of ``u_angle2`` inverted             equivalent
top   99     ``rtl/top/cfar.sv:156``                  ``reach_reg`` loaded in every state               equivalent in operation
top   103    ``rtl/common/mbist_controller.sv:122``   ``done`` of ``u_angle1`` one cycle early          needs a failing macro
angle 2      ``rtl/common/mbist_controller.sv:110``   as top 12                                         caught by the BIST length
angle 18     ``rtl/common/mbist_controller.sv:124``   ``bist_select`` falls one cycle early             idle macro pins only
angle 27     ``rtl/common/mbist_controller.sv:84``    bit 2 of the ``element_reg`` input inverted       caught by the BIST length
angle 109    ``rtl/angle/angle_scheduler.sv:79``      mask written over the queue's second entry        needs a mask beyond the credits
===== ====== ======================================== ================================================= ==============================

Caught
~~~~~~

Mutants 12 (top) and 2 (partition) invert bit 2 of the output of the multiplexer for ``active_reg && last_operation``, which feeds ``element_reg`` in every cycle outside reset and start.
Mutant 27 inverts the same bit after the reset multiplexer, so also in reset.
The march then makes fewer than half of its accesses and ends about 1,000 cycles after its start.
No compare unit sees a mismatch, so the fail bits stay clear and the status registers read 0x00000001 as before, which was all that the bench checked.

By-hand runs of the changed bench on the mutated netlists of runs top-m and angle-i gave these first errors:

* top 12, ``+test=bist``: ``error: BIST busy cleared 1114 cycles after the start, sooner than March C- allows``, then ``BIST_TOP`` done at 1,348 cycles in the IDLE run, 4 errors,
* top 12, ``+test=workload``: ``error: register 0x20 shows done 1347 cycles after the BIST start, sooner than March C- allows``, 3 errors,
* partition 2 and 27, ``+test=workload``: ``error: register 0x23 shows done 1160 cycles after the BIST start, sooner than March C- allows``, then the other partitions, 10 errors.

Without a mutant, every run of both mutated netlists passed.

Without a test
~~~~~~~~~~~~~~

Top 9. The credit counter of partition 3 counts up in every cycle without ``take`` or ``give``, instead of holding, so it wraps through 2, 3, 0 and 1.
In the plain design a det credit never gates a mask. A row of partition p is taken only into a free slot (``rtl/top/cube_input.sv:158`` and ``:164``), and a slot comes back no earlier than the credit of its mask, because ``credit_reg`` follows ``pop`` and ``free_reg`` follows ``drop`` or the release after the last detection's azimuth phase (``rtl/angle/angle_scheduler.sv:144-145``).
At most two masks of a partition are therefore in flight, and a probe bound into ``dispatch`` counted 235 angle masks offered in the twelve top runs, none of them without a credit.
With the mutant, a mask of partition 3 can wait one cycle, and ``drained`` can rise up to three cycles late (``rtl/top/dispatch.sv:184``).
The port logs of 8 of the 12 runs differ from the plain netlist's. The same points of a frame leave in another order, and ``pwr_ang_req`` falls 3 cycles later in the power and workload runs.
The interface chapter lets points of different partitions leave in any order (section Point output) and gives no cycle count for the power-down, so only a cycle-exact comparison against the plain RTL could tell. The credit counter is redundant with the slot counter, which leaves this survivor.

Top 93. The mutant inverts the flop's output, which also feeds its own hold path (``rtl/angle/angle_sequencer.sv:146-153`` has no else), so the stored value toggles in every cycle between takes.
Its only reader is ``release_reg`` in the last azimuth cycle (line 117). A take moves the engine into AZIMUTH with a count of 0, and AZIMUTH counts to 511 without a stall (lines 108, 119-129 and 136-139), so that cycle comes 512 edges after the take, an even number, and the value read there equals ``next_last``.
A probe counted 356 takes in the twelve runs, each with its azimuth end at an even distance. The same holds with two lanes (1,024 cycles).

Top 99. ``reach_reg`` is loaded from ``select_reach`` in every state instead of only in IDLE. ``select_reach`` is the reach of the entry under test, written at the first beat of a row into that entry (``rtl/top/row_ring_status.sv:43-50``).
A row starts only in a retired entry (``rtl/top/cube_input.sv:148``, and the assertion at ``rtl/top/row_ring_status.sv:60``), and the entry under test is retired at the earliest at its own mask handshake, at which the CFAR returns to IDLE (``rtl/top/cfar.sv:576-586``).
A probe counted 363,709 cycles of the CFAR out of IDLE in the twelve runs, none with ``select_reach`` unequal to ``reach_reg``.

Top 103. In the tail of the run ``done_reg`` of ``u_angle1`` is set when ``tail_reg`` is 2 instead of 1, one edge before the compare units load the result of the last read (``rtl/common/mbist_controller.sv:122-128``, ``rtl/common/mbist_compare.sv:37``).
``STATUS[4]`` is the OR over the four partitions, whose other three finish at the same edge as before, so busy and ``cube_tready`` do not move (``rtl/top/doa_regs.sv:103``).
``BIST_ANGLE1`` shows done one cycle early, and shows an incomplete fail bit only if the last word read fails, which the fault-free macro models never do.
No register read can be aimed at that cycle, and the port logs of all twelve runs equal the plain netlist's.

Partition 18. ``select_reg`` falls at the edge at which ``tail_reg`` is 2 instead of 1, one cycle after the last access, with ``enable_reg`` already low (line 112).
In that cycle the wrappers pass the functional controls to the macros (``rtl/common/sram_sp.sv:26-29``, ``rtl/common/sram_1r1w.sv:29-33``), whose enables are low, because the top holds the cube input and the table writes while BIST runs and the lanes are idle.
The last word is already in the wrapper's read register, which ``bist_select`` does not switch. Only the address and data pins of idle macros differ.
A probe counted 215,208 cycles with ``bist_select`` high in the ``sram_sp`` wrappers, none with the functional enable high, and the partition port logs of the twelve runs equal the plain netlist's.

Partition 109. ``push_first`` differs only when a mask arrives in a cycle that pops the queue while both entries are valid (``rtl/angle/angle_scheduler.sv:79``).
That is a third mask for a partition with two det credits, against the partition link rules of the interface chapter, and the top never sends one, for the reason given at top 9.
In the twelve runs the probe saw both entries valid in no cycle, over 235 masks.

Method
------

The mutant benches were built the way the command builds them, with Verilator 5.046 and the command's flags, from copies of ``mutated.v``, ``nets.v``, the unmutated copy and ``models.sv`` of each level and the working copy's bench.
Each of the twelve top runs was simulated with no mutant and with each survivor of its level (``+signoff_mutant=N``), 132 simulations in all. At the partition level this includes the eleven runs that its sign-off does not use.
A port log bound into ``doa_tb`` wrote every change of the top's outputs and ``point_tready`` at the falling edges, and at the partition level a second one wrote every change of the four partitions' outputs. Each log was compared with the log of the same run without a mutant.
The probes quoted above were bound into ``dispatch``, ``angle_scheduler``, ``angle_sequencer``, ``cfar`` and ``sram_sp`` on the plain RTL and run over the twelve top runs.
The port logs and probes were run by hand from the build folder and are not part of the repository.

The twelve runs of the changed bench on the plain RTL all ended with ``BENCH PASS``, in 12.2 s of wall time together.

Sign-off command
----------------

Run mutants-a is the command run at both levels on the working copy with the changed bench, with ``--only design,bench,mutants,coverage -j 3``.
It drew the same mutants as top-m and angle-i, and only the three targeted survivors changed verdict.

========= ====================== ==================================== ====================================
level     check                  top-m, angle-i, clean-a              mutants-a
========= ====================== ==================================== ====================================
doa_top   mutants, all           28 of 30 (93.3%)                     29 of 30 (96.7%)
doa_top   mutants, control       17 of 20 (85%)                       17 of 20 (85%)
doa_angle mutants, all           27 of 30 (90%)                       29 of 30 (96.7%)
doa_angle mutants, control       19 of 20 (95%)                       19 of 20 (95%)
doa_top   coverage               99.5% lines, 99.2% branches          99.5% lines, 99.2% branches
doa_angle coverage               98.9% lines, 98.1% branches          98.9% lines, 98.1% branches
========= ====================== ==================================== ====================================

Design, bench, coverage and mutants passed at both levels (``SIGNOFF PARTIAL``, the other checks not run). The mutants check took 727 s at the top and 283 s in the partition.
The command still lists top 9, 93, 99 and 103 and partition 18 and 109 as survivors.

The same run also ran the gate simulation check (``--only gatesim -j 3``) on the synthesis and final netlists of angle-i and top-m (byte for byte those of clean-a), from the command's four initial states each.
It passed 24 of 24 items at the top in 238 s and 2 of 2 in the partition in 293 s, and every BIST in it read busy clear 2,704 or 2,706 cycles after the start, as on the RTL.

Not checked
-----------

* Power and IR drop were not run again on the moved workload window.
* No memory fault was planted, so the fail bits that top 103 could show early were not seen.
* The equivalence arguments for top 93 and 99 and partition 18 and 109 rest on the RTL lines above and on the probes over the twelve runs, not on a proof.

Guard read of the CFAR
----------------------

A hand-made one-line fault in ``rtl/top/cfar.sv`` passed every bench run at commit 6bb13d0: in the CFAR's read group 2, the guard rows' read of each step kept the default word ``step_word`` in place of ``word = step_word - 5'd1``.
The 5-bin guard sum slides from bin 10 in steps of two bins, and that read takes out the pair that leaves the guard, bins d-2 and d-1.
With the fault it takes out bins d and d+1, and summed over the steps the training cells of bin x keep its guard bins x-2 and x-1 and lose bins 8 and 9 (specification: the guard block in section Arithmetic, CFAR; the sliding sums in section Top micro-architecture, CFAR).
No case had a cell near its threshold with a strong cell one or two bins below it in its guard rows, so no decision changed.

Frame 2 of the ``frames`` case now has a target at row 2, bin 48 and a noise-free weak target at bin 50 that passes its threshold by 25 percent (``model/make_cases.py``; model README, section Cases).
With the fault its training cells include the strong target and it falls to 82 percent of its threshold.
``make_cases.py`` models the fault (``faulty_cfar`` with ``guard_late``) and asserts that the scene shows it. With the strong target cut to amplitude 300 in a scratch copy, that assertion failed.

Run mutants-b is ``signoff run signoff/doa_top.toml --only lock,design,bench,mutants,coverage -j 4`` on the working copy at commit f54029c.

* Plain RTL: bench 12 of 12 runs pass. Mutants 30 of 30 and 17 of 20 in control, coverage 99.5% of lines and 99.3% of branches, as in top-o's sign-off. The survivors are still top 93, 99 and 103.
* A scratch copy with the fault, ``--only design,bench``: ``+test=frames``, ``+test=core_reset`` and ``+test=reg_reset``, the three runs that play the ``frames`` case, fail with the four points of row 2, bin 50 missing from frame 2 and ``POINT_COUNT`` reading 0x61 against 0x65. The other nine pass.
* The same copy with the old case files passed all twelve runs, as the fault had.
