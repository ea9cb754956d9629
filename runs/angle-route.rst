Partition routing
=================

Run angle-d
-----------

The first run to GDS took ``doa_angle`` through the clock tree, routing and the final report on a die of 181.764 by 194.4 um (``make abstract-angle``, 8 threads).
The die had been made 17 um taller than the trial one, because the placed trial partition already stood at 53.6%.
The tree used BUFx12, BUFx8 and BUFx4 in LVT, with clock wires estimated on M5.
Timing was repaired after the tree with the flow's SDC read again, so that the port budgets counted from the mean clock arrival.

======================================= ================================
figure                                  angle-d
======================================= ================================
setup after the tree (placement RC)     +5.0 ps
hold after the tree (placement RC)      +12.0 ps
hold buffers after the tree             1,895
setup at global route                   -20.8 ps, 4 endpoints
global route overflow                   0
detailed route violations               0
setup, final report (flow, 2 corners)   -4.7 ps, 1 endpoint
design area at global route             17,180 um2, 49.7% of the core
======================================= ================================

The sign-off command was then run on the layout, timing, logic and deck groups (``--only logic,layout,timing,decks``).
Setup held inside the partition at every corner, but it failed on these items::

    fail shorts: 4 shorts: VSS to cw_data[118] on M5 at 92.160 194.388 um, VSS to cw_data[15] on M5 ...
    fail slew/func/SS: 45 pins over; worst _55663_/A 0.3971 ns (at most 0.32)
    fail hold/func/FF: -0.006577 ns (at least 0), rst_n to reset_n_reg$_DFF_P_/D; 6 of 10734 endpoints miss
    fail output_setup/func/SS: -0.001227 ns (at least 0), bist_fail[4]$_SDFF_PN0_/QN to bist_fail[4]
    fail constant_output: pk_power[31]
    fail unread_input: test_mode

The shorts came from the grid. The M5 straps ran to the die edge, and the pin placer put four north-edge M5 pins onto them.
The slew misses sit on one placement buffer tree of 90 loads, repaired on placement parasitics and loaded more by the routed wires.
The hold misses are on input pins after routing, which the flow does not repair again.
The constant output is the top bit of the peak power, which the specification keeps below 2^31, and the partition reads no ``test_mode``. Both were listed under ``[[allow]]`` with their reasons.

The 49.7% utilization also showed that the die was taller than 53% needs.
The next run (angle-e) therefore ends the M5 straps at the core, sets the die to 181.764 by 185.76 um from the routed area (17,180 um2 at 53% needs 32,415 um2 of core, and the core is 32,980 um2), gives repair 20% slew and capacitance margins, and raises the hold margin to 20 ps and the setup margin to 10 ps.
