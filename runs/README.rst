Runs
====

Every run below was made with 8 threads unless this note says otherwise: angle-i with 7, top-l and top-m with 14 (their ECO stages), iso-e and iso-f with 12, angle-j with 8 and 7 in its ECO stage, top-n with 7 and 14 in its ECO stage, top-o with 14. Placement rows give the slow corner (ASAP7 SS) with the func constraints, at placement parasitics and ideal clocks. Routed rows give the sign-off command's worst figures over every mode and corner, on its own extraction, unless the row says otherwise.
Figures that involve the fakeram macros rest on their typical-only views and are estimates.

========= ========== ================ ========== ========== ============ ========= ========== ============== ===================
run       level      stage reached    WNS (ps)   TNS (ns)   hold (ps)    overflow  DRC count  area (um2)     cells
========= ========== ================ ========== ========== ============ ========= ========== ============== ===================
angle-a   doa_angle  detailed place   -196.5     -39.6      not recorded not read  not run    15,922 synth   32,497 synth, 42,554 placed
angle-b   doa_angle  detailed place   -37.1      -0.48      -11.2        0.194     not run    15,981 synth   32,382 synth, 38,248 placed
angle-c   doa_angle  detailed place   -12.8      -0.054     -10.9        0.194     not run    16,828 placed  32,382 synth
top-a     doa_top    synthesis        not run    not run    not run      not run   not run    5,457 synth    23,175 synth
top-b     doa_top    detailed place   -875.0     -9.75      -5.4         0.098     not run    134,871        23,175 synth
angle-d   doa_angle  GDS              -1.2       not read   -6.6         0         0          17,180 placed  see angle-route.rst
angle-e   doa_angle  GDS              -0.8       -0.001     met          0         0          17,354 placed  not read
angle-f   doa_angle  GDS, sign-off    +3.8       0          +7.2         0         0          17,355 placed  43,580 placed
top-c     doa_top    global route     -73.5      -0.63      not read     0         not run    not read       stopped in repair
top-d     doa_top    global route     +25.9      0          +10.6 flow   0         not run    not read       stopped in repair
top-e     doa_top    detailed route   not read   not read   not read     0         5,254      not read       DRT-0206 at the notch pins
top-f     doa_top    GDS, sign-off    -110.4     -0.112     -234.6       0         0          222,470 core   26,488 placed
top-g     doa_top    GDS, flow report -103.7     -0.104     -100.0 flow  0         0          not read       not read
top-h     doa_top    ECO, sign-off    -45.1      -0.085     +7.6         0         0          222,473 core   26,933 placed
angle-h   doa_angle  ECO, sign-off    +4.7       0          +8.2         0         0          not read       32,269 synth
top-j     doa_top    ECO, own check   +3.3       0          -0.6         0         0          not read       not read
angle-i   doa_angle  ECO, sign-off    +4.3       0          +7.8         0         0          17,306 placed  39,896 placed
top-k     doa_top    ECO, own check   -1,862.4   -326.3     +2.7         not read  0          not read       failed: detours
top-l     doa_top    ECO, own check   +15.9      0          +0.7         0         0          not read       not read
top-m     doa_top    ECO, sign-off    +13.5      0          +6.8         0         0          3,916 cells    27,464 placed
iso-a     doa_top    ECO, det. route  +15.2 est. 0          not read     not read  108        not read       failed: route
iso-b     doa_top    ECO, det. route  +15.2 est. 0          +4.9 est.    not read  108        not read       failed: route
iso-c     doa_top    ECO, det. route  +15.2 est. 0          +4.9 est.    not read  2,888 stop not read       stopped: route
iso-d     doa_top    ECO, det. route  +15.2 est. 0          +4.9 est.    not read  108        not read       stopped after route
iso-e     doa_top    ECO, det. route  not read   not read   not read     not read  0          not read       route only, trial
iso-f     doa_top    ECO, sign-off    +15.4      0          +5.0         not read  0          3,914 cells    27,458 placed
angle-j   doa_angle  ECO, sign-off    +4.3       0          +7.8         0         0          5,438 cells    32,269 synth
top-n     doa_top    ECO, own check   -1,940.3   -45.6      -135.3       0         0          not read       failed: u_angle3 clock
top-o     doa_top    ECO, sign-off    +21.5      0          +9.5         0         0          3,900 cells    27,350 placed
========= ========== ================ ========== ========== ============ ========= ========== ============== ===================

top-g's figures are the flow's final report (flow SDC); top-h's and angle-h's are the sign-off command's on the ECO stage's database; top-j's are the ECO stage's own check on the sign-off SDCs, since sign-off has not run on it. angle-g and top-i, which had the same base databases as angle-h and top-j, are described in ``closure.rst``, and so are angle-i and top-k, the ECO stages that were run again on the base databases of angle-h and top-j. angle-i's area is the sign-off command's cell and macro area (52.86% of the core). top-k's and top-l's figures are the ECO stage's own check on the sign-off SDCs (top-l's hold is scan's; func reads +6.7 ps). top-m's are the sign-off command's (SIGNOFF PASS); its area is the standard cells' (macros and partitions: 137,516 um2).

Records: ``angle-place.rst`` and ``angle-route.rst`` for the partition, ``top-synthesis.rst``, ``top-place.rst`` and ``top-route.rst`` for the top.
``closure.rst`` holds the closure rounds from angle-g and top-i on, and ``clean-run.rst`` the clean ``make signoff`` run clean-a of release 1.0 (commit 3649e4b), which rebuilt both levels at the pinned thread counts, reproduced angle-i's and top-m's files byte for byte and passed sign-off, the release runs and every own check; it is not a row of its own, since its figures are theirs.
``mutants.rst`` records run mutants-a, the bench's BIST length check after the release and the mutants that still survive, and run mutants-b, the ``frames`` case's test of the CFAR's guard read; ``views.rst`` records the hand-off views.
``isolation-eco.rst`` records the runs of release 1.1's ECO stage (iso-a to iso-f), with run iso-f's sign-off of the ECO configuration and its before-and-after table, the clean runs of release 1.1 that were abandoned (clean-b, clean-c), and the first invocation of clean run clean-d; iso-f's row gives the command's figures on that configuration.
``clean-e.rst`` records run clean-e, one ``make signoff`` invocation from an empty build folder at commit c96ed98, which reproduced angle-j's and top-o's files and passed sign-off and every own check at both levels; it is not a row of its own, since its figures are theirs.
Run rebuild-a, at commit c0106e4, signed both levels off again after the ``frames`` case gained the test of the CFAR's guard read (run mutants-b); it is not a row of its own, since its figures are angle-j's and top-o's.
It rebuilt both levels from an empty build folder with ``make macro-libs build/flow/doa_angle/abstract_eco.done build/flow/doa_top/eco.done`` (22:04 to 00:40 UTC, beside the bench runs and a CI dry run), then ran the parts of ``make signoff SIGNOFF_ARGS=--record`` in two make invocations, the partition's first and the top's once its ECO stage was built, and then ``make release-top``.
The top's sign-off was first started while the partition's release run was still under way, against the rule in the README, and was stopped after two minutes; it was started again once that run had ended.
Results: ``SIGNOFF PASS doa_angle: 28 passed`` and its release run 29 passed; ``SIGNOFF PASS doa_top: 29 passed``, with the gate simulation passing 24 of 24 items on the changed bench; ``make release-top`` ``SIGNOFF PASS doa_top: 30 passed``, with the record check passing 21 of 21 figures. ``runs/signoff.csv`` came out unchanged.
Every own check passed, with the figures of the README: SLVT, both scan shifts, the routed floorplan, domains, channels, flat timing, memory BIST and the power cycle (3,811 s beside the sign-off runs).
The layout pictures drawn from its databases (``make pictures`` with run names top-o and angle-j) and its drop maps drawn with the same run names equal the committed pictures byte for byte.
``frame-mode.rst`` records runs angle-j, top-n and top-o, the layout of the current design: the mode change with frames back to back, the per-link isolation registers and their UPF, and the workload window of power and drop. angle-j's and top-o's rows give the sign-off command's figures, top-n's the ECO stage's own check.
The DRC count is the router's; the sign-off deck's result is in each record.
