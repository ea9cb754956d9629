Memory BIST on the final netlists
=================================

``make mbist-sim`` runs the memory BIST of all five controllers on the final netlists and reports the result of every macro from the register map.
The run below simulated the ECO-stage netlist of ``doa_top`` from run top-h with four copies of the final ``doa_angle`` netlist from run angle-f, in Icarus Verilog 13.0.
The macros are the behavioural models of ``rtl/models``. The cells are the kit's RVT Verilog models, with the LVT and SLVT cells as renamed copies.
The simulation has no delays apart from a 10 ps clock-to-output on every flop, which keeps a flop behind a deeper clock buffer from sampling its neighbour's new value.

Testbench
---------

``tb/mbist_tb.sv`` drives only the register port and the rail handshake. ``scan_en``, ``scan_in``, ``test_mode`` and the cube input are held low, and ``point_tready`` high.
The bench holds both resets for 16 clk_core cycles, reads ``ID`` and writes ``ANGLE_POWER`` to ``CONTROL``.
It answers ``pwr_ang_req`` with ``pwr_ang_ack`` 40 cycles later and polls ``STATUS`` until the sequencer is IDLE, so that the top controller also starts the four partition controllers.
It then writes 1 to ``BIST_CONTROL``, polls ``STATUS`` until BIST busy clears, and reads ``BIST_TOP``, ``BIST_ANGLE0`` to ``BIST_ANGLE3`` and ``FLAGS``.
The clocks are clk_core at 0.909 ns and clk_reg at 5 ns.

``scripts/mbist_bench.py`` finds the macros in the two netlists, checks them against the memories of the specification and maps each to its status bit.
It writes the bench's probes, which count the cycles in which each macro is enabled and plant the stuck bit of the negative run.
The generator fails if a netlist has a macro without a status bit, lacks one, or has other than the four partition instances.

A macro passes when its fail bit reads 0. The bench also fails on any of these:

* a done bit of ``BIST_TOP`` or ``BIST_ANGLE0`` to ``BIST_ANGLE3`` that reads other than 1,
* an unknown bit in any register read, or a set flag in ``FLAGS``,
* BIST busy never seen, or still set 20,000 cycles after the start,
* a macro enabled in other than 10 cycles a word, which is the length of March C-,
* a fail bit other than that of the planted macro.

The compare units check every read word directly against the all-zero or all-one data, so no signature is formed.

Result
------

The controllers were done within 2,624 clk_core cycles of the ``BIST_CONTROL`` write, as seen by 51 busy reads of ``STATUS``.
Every status register read 0x00000001. The cycles column counts the clk_core cycles in which the macro was enabled.

=================================== =================== ========= ====== ======
instance                            macro               size      result cycles
=================================== =================== ========= ====== ======
u_detect.u_ring0.g_macro.macro      fakeram_256x64      256x64    pass   2560
u_detect.u_ring1.g_macro.macro      fakeram_256x64      256x64    pass   2560
u_point_unit.u_cosine.g_macro.macro fakeram7_256x32     256x32    pass   2560
u_point_unit.u_queue.g_macro.macro  fakeram_256x64      256x64    pass   2560
u_angle0.u_bank0.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank1.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank2.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank3.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank4.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank5.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank6.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_bank7.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle0.u_weights.g_macro.macro    fakeram7_256x32     256x32    pass   2560
u_angle0.u_beams.g_macro.macro      fakeregfile_128x64  128x64    pass   1280
u_angle1.u_bank0.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank1.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank2.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank3.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank4.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank5.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank6.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_bank7.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle1.u_weights.g_macro.macro    fakeram7_256x32     256x32    pass   2560
u_angle1.u_beams.g_macro.macro      fakeregfile_128x64  128x64    pass   1280
u_angle2.u_bank0.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank1.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank2.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank3.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank4.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank5.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank6.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_bank7.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle2.u_weights.g_macro.macro    fakeram7_256x32     256x32    pass   2560
u_angle2.u_beams.g_macro.macro      fakeregfile_128x64  128x64    pass   1280
u_angle3.u_bank0.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank1.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank2.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank3.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank4.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank5.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank6.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_bank7.g_macro.macro      fakeram_256x128     256x128   pass   2560
u_angle3.u_weights.g_macro.macro    fakeram7_256x32     256x32    pass   2560
u_angle3.u_beams.g_macro.macro      fakeregfile_128x64  128x64    pass   1280
=================================== =================== ========= ====== ======

The bench closed with ``mbist: 44 passed, 0 failed``.

Negative run
------------

The second run of the target passes ``+stuck=u_angle2.u_bank5.g_macro.macro`` to the same compiled bench.
The bench then writes 1 into bit 13 of word 77 of that model's memory at every falling clk_core edge, so the cell reads 1 after every write.
The model files are not changed, and without the plusarg no probe writes to a memory.
The target passes only if this run reports that macro as failing and the other 43 as passing.

======== ========== ===========================================
register normal run negative run
======== ========== ===========================================
0x20     0x00000001 0x00000001
0x21     0x00000001 0x00000001
0x22     0x00000001 0x00000001
0x23     0x00000001 0x00000041 (done, bank5 failed)
0x24     0x00000001 0x00000001
======== ========== ===========================================

The row of ``u_angle2.u_bank5.g_macro.macro`` read FAIL, every other row pass, and the bench closed with ``mbist: 43 passed, 1 failed``.
Two further runs of the bench by hand planted the same bit in ``u_angle3.u_beams.g_macro.macro`` and in ``u_point_unit.u_queue.g_macro.macro``.
They read 0x00000401 in ``BIST_ANGLE3`` and 0x00000011 in ``BIST_TOP``, each with that macro alone failing.
A run of the target with ``MBIST_STUCK`` naming no macro failed, as it should.

Run time
--------

The target was run as ``make -f Makefile -f mk/mbist.mk mbist-sim`` with the default netlists.
It took 244 s of wall time, of which about 15 s went to the generator and the compile.
The two simulations ran side by side on one thread each, for 226 s and 224 s. Each simulates 2,855 ns.
An earlier run of the same target took 222 s.
``MBIST_TOP_NETLIST`` and ``MBIST_ANGLE_NETLIST`` point the target at other databases, and every run has a time-out of 1,200 s (``MBIST_SECONDS``).

Not checked
-----------

* Timing. No SDF was read, so the clock tree, setup and hold of the netlists were not simulated.
* The macros themselves. Their behaviour comes from the models in ``rtl/models``, not from kit views, and the stuck bit is the only fault planted. Coupling, address decoder and retention faults were not tried.
* The other BIST cases of the interface chapter, section Requests that meet: a start while OFF, refused starts, a second start, and ``cube_tready`` held low while BIST runs. They are covered on the RTL by the bench's ``+test=bist`` run only.
* Power intent. VDD_ANG is never switched off in this simulation, and the clamps are simulated as logic only.
* Icarus does not model three edge-sensitive ``ifnone`` paths of the kit's ``DFFASRHQNx1`` and says so at compile time, once for each threshold copy. They carry timing only.

Run again on the final netlists of top-l and angle-i (``make mbist-sim``): 44 of 44 macros pass, and the stuck-bit run reports ``u_angle2.u_bank5.g_macro.macro`` failing and the other 43 passing.

Run again on the final netlists of top-m and angle-i (``make mbist-sim``): 44 of 44 macros pass, and the stuck-bit run reports ``u_angle2.u_bank5.g_macro.macro`` failing and the other 43 passing.

Run again in the clean checkout of run clean-a (commit 3649e4b), as a part of ``make signoff``, on its final netlists, which are byte for byte those of top-m and angle-i: 44 of 44 macros pass (``mbist: 44 passed, 0 failed``, 270 s), and the stuck-bit run reports ``u_angle2.u_bank5.g_macro.macro`` failing and the other 43 passing (262 s).
