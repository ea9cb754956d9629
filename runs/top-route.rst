Top clock tree and routing
==========================

These runs take ``doa_top`` from synthesis through the clock tree and routing on the 574 by 391.28 um L, with the four partitions as blocks from the routed partition's views (run angle-e for top-c, angle-f after that, whose signal pins are the same).
Each was run with the ORFS stages called directly into a work folder of its own, 6 or 8 threads, with the flow files of the commit named.
Timing figures marked "sign-off SDC" come from the func constraints on the database, slow corner, with placement parasitics, read by an own OpenROAD session; the others are the flow's, with its own SDC.

Run top-c
---------

The first top with the partitions' clamps kept, their pin nets held through placement, the rail request and acknowledge registers at their pins, the memories hung on the register tree's leaves, and the register tree checked against the partitions' latency (partition registers 593.7 ps, top registers 584.4 ps after the tree, so no delay was added).
Placed, the sign-off SDC read WNS -73.5 ps and TNS -628 ps, all of it on paths from the sequencer's isolation register through the 292 clamp enables across the L to the link registers of ``u_angle3``::

    u_sequencer.isolate_reg/QN -> AO21 -> 5 buffers (624 ps) -> link[3].u_link.u_clamp.g_bit[6].u_and -> 3 buffers -> link[3].u_link.bist_fail_q[6]/D   -73.5 ps

After the tree the flow's own SDC, which left ``test_mode`` free, read -195 ps, and at global route -509 ps, on test-mode paths from the rail acknowledge register through the same clamp enables. Its repair ran for more than 30 minutes without converging and the run was stopped.

Run top-d
---------

Each link now registers the isolation next to its clamps (kept off the scan chains, since in test mode it releases the partition chains' clamps), and the flow's SDC holds ``test_mode`` low as the functional modes do.

================================ ============== ==============
figure                           top-c          top-d
================================ ============== ==============
placed WNS, sign-off SDC         -73.5 ps       +25.9 ps
placed TNS, sign-off SDC         -628 ps        0
after the tree (flow)            -195 / -11.8   +7.0 / +10.6 ps (setup / hold)
hold buffers after the tree      2,971          2,183
global route overflow            0              0
================================ ============== ==============

The repair at global route again did not converge. It started at -171 ps on the enable of ``u_clock_gate3``, the clock gate of ``u_angle3``, whose clock arrives early at the gate, and stood at -54 ps after 40 minutes, when the run was stopped.

Run top-e
---------

Run top-e took top-d's clock tree database through routing without the repair at global route (``SKIP_INCREMENTAL_REPAIR``). Global route had no overflow (349,059 um of wire).
Detailed routing stopped after its first pass with 5,254 violations::

    Error: cube_tdata[61] 1 pin not visited #guides = 9
    ...
    [ERROR DRT-0206] checkConnectivity error.

The 62 pins were cube pins on the notch's edges, which touched the routing obstruction over the notch, so the router found no access to them.
The notch pins now stand 0.2 um clear of it, and the repair at global route is skipped in the flow's settings.
