r16: wider memory pin pitch and the hold step at global routing
===============================================================

Run r16 took commit a222b15 from the synthesis of run r15 (the RTL is the
same) through ``make gds NUM_CORES=12``. Against r15 it places the memory
port's pins at eight M5 tracks a pin (0.384 um, 228.1 um of the south edge in
place of 85.5 um), and runs the hold step (``flow/hold_pins.tcl``) at the end
of the global routing stage on the router's own routes. The cell padding of
r15 stays. The global routing stage failed twice in the hold step's
legalization, at commits a222b15 (``DPL-0036``: the padded placer found no
room for 32 of 2,294 new cells with the other cells locked) and 3f830e5
(``DPL-0033``: the padded check failed on 56 cells legalized without
padding), and was run a third time from the tree's database at commit
0f8f67f, which legalizes and checks the step's cells without padding.

Stage times
-----------

=======================================  ============  ===================
stage                                    elapsed       peak memory
=======================================  ============  ===================
floorplan, macros, taps and grid         2 min 21 s    1.2 GB
global placement                         6 min 24 s    2.1 GB
resizing after placement                 2 min 50 s    1.4 GB
detailed placement                       3 min 17 s    1.7 GB
clock tree and its repair                16 min 16 s   2.8 GB
global routing, setup repair, hold step  23 min 42 s   4.9 GB
=======================================  ============  ===================

Placement and the clock tree
----------------------------

The strip guide left 1,820 cells of 305.1 um2 in the strip before
legalization (r15: 1,714 of 281.7 um2). Legalization with the padding moved
cells by 1.3 um on average and 56.5 um at most. The tree came out shorter
than r15's, with the ungated registers' mean at 608.3 ps at SS against
669.2 ps, but the latest gated group 88.8 ps after it (r15: 31.6 ps); the
balance step added 128 buffers and fed 37 late gates from earlier nets.

::

    post_cts: core_clk ungated mean 608.3 ps, gated group means 600.3 to 697.1 ps, 128 buffers added, 37 gates fed again
    post_cts: core_clk mean insertion delay at slow: 613.6 ps
    post_cts: core_clk mean insertion delay at fast: 370.1 ps
    post_cts: 889 input pins given a delay cell ahead of their buffer
    worst slack max -45.67
    worst slack min -24.16
    tns max -614.54

Setup after the tree's repair is -45.7 ps, on the enable of the memory port's
skid register gate (``u_mem.g_skid[1].u_skid_gate.u_icg/ENA``), whose path
runs about 700 ps from a share's head register through the grant logic and
three buffers to the gate, which drives the pipe's 328 skid bits. With the
pins spread, those bits lie along 228 um of the edge.

Global routing
--------------

The first route overflowed by 14 (5 on M4, 9 on M6), against 132 in r15, and
none of its 21 overflowing gcells lies at the south edge; 11 are at x = 240 to
260 um, y = 40 to 60 um, beside pipe 1's data macros. Setup repair left the
skid gate enable at -38.1 ps (TNS -283 ps). The hold step then ran on the
router's own routes:

::

    hold_pins: timing after the repair at global routing
    worst slack max -38.14
    worst slack min -49.70
    hold_pins: pass 1, 2294 delay cells at 2285 pins (HB1 to HB4: 1713, 446, 117, 18), 114 pins still short of the margin, 1 left without setup room
    hold_pins: pass 2, 2467 delay cells at 173 pins (HB1 to HB4: 173, 0, 0, 0), 0 pins still short of the margin, 26 left without setup room
    hold_pins: timing after pass 2, with the router's parasitics
    worst slack max -38.14
    worst slack min -8.94
    tns max -283.07

After the step hold is -1.8 ps at SS (``u_xbar0.g_entry[1].word[315]``) and
-8.9 ps at FF (``u_mem.u_share0.head_word[0]``), with 2,467 cells, against
6,201 cells in r15's step on routes read back from the guide file.

=====================================  ===============  ================
figure at the end of global routing    r15              r16
=====================================  ===============  ================
overflow after the first route         132              14
setup, both corners                    +6.3 ps, TNS 0   -38.1 ps, TNS
                                                        -0.283 ns
hold, both corners                     -78.6 ps         -8.9 ps
                                       (before a step)  (after the step)
hold step cells                        6,201            2,467
=====================================  ===============  ================

Detailed routing
----------------

The router read 106,542 instances, tap cells and the step's 2,467 cells
included (r15: 111,552). Round 0 took 21 min at 12 threads and found 44,929
violations (r15: 59,592; r14: 44,045; r11: 35,436). Round 1 took 28 min and
left 7,464, a sixth of round 0's, where r15 had 35,961 at 60% of round 1 and
r14 23,125 at 70%, and r11 ended round 1 at 5,117. The router held up to
42.0 GB.

::

    round 0
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    660      0    827      0     97      0     10      0
    EOL                  0   1599      0    643      0    451      0     61      0      6      0      0
    Metal Spacing      247    901      0   2633      0   1139      0    415      0     39      0      0
    Recheck             30   6540      0   4999      0   1515      0    387      0     87      0     11
    Short                0   4056    226   1516     60   1179     77    819     23    221      9     21
    eolKeepOut           0   8736      0   2164      0   2128      0    348      0     48      0      0

    round 1
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    220      0    112      0     10      0      5      0
    EOL                  0    315      0    165      0    155      0     13      0      1      0      0
    Metal Spacing       86    130      0   1262      0    261      0     33      0      2      0      0
    Recheck             22    575      0    372      0     55      0      4      0      1      0      0
    Short                0    275     16    362      5    252      1     17      0      8      0      2
    eolKeepOut           0   1413      0    547      0    693      0     60      0     12      0      0

Round 2 took 19 min and left 6,106 (r11: 3,915). The run was stopped at the
start of round 3, so no routed database was written then.

Detailed routing to the end
---------------------------

The build folder kept r16's global routing database, and ``make gds
NUM_CORES=12`` at commit 6e6ed59, whose flow is that of 0f8f67f with the
router's report after every round (e44068f), ran detailed routing again from
it. Rounds 0 to 2 repeated the first attempt's counts exactly (44,929, 7,464
and 6,106). The stage took 1 h 41 min and held up to 43.0 GB, and the router
ended with no violation after round 7:

=====  ==========  =======
round  violations  elapsed
=====  ==========  =======
0      44,929      24 min 53 s
1      7,464       31 min 56 s
2      6,106       22 min 22 s
3      384         11 min 37 s
4      50          2 min 18 s
5      10          2 min 0 s
6      10          1 min 7 s
7      0           3 min 48 s
=====  ==========  =======

::

    round 3
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0     14      0      3      0
    EOL                  0      8      0      5      0     10      0      0
    Metal Spacing        1      6      0     57      0     20      0      2
    Recheck              1     44      0     31      0      3      0      0
    Short                0     24      2     20      0     19      1      3
    eolKeepOut           0     36      0     28      0     43      0      3

Total wire length 1,407,539 um, 1,237,590 vias. Round 2's 6,106 violations
lay spread over the die in 20 um bins: the most, 404, at x = 120 to 140 um,
y = 120 to 140 um, and 318 at x = 220 to 240, y = 120 to 140, both in the band
between the data macro row and the north macros.

After routing
-------------

The stage after routing (``flow/post_route.tcl``) extracted the design and
read it at both corners:

::

    worst slack max -87.77        (mem_req_data[77], output, SS)
    worst slack min -49.12        (u_mem.u_share1.g_slot[0].data[63] SI, FF)
    tns max -4957.98
    post_route: 473 slew and capacitance violations
    post_route: 304 cells swapped to a faster threshold voltage
    worst slack max -72.38

The first try of the new hold swaps (commit 56cf888) stopped with a crash in
``PathExpanded``: the setup slack query updated the timing and freed the
paths. With the paths' cells listed first (commit b4580f8), ``make
route-repair NUM_CORES=8`` ran the stage, fill, final report and GDS again
from the routed database:

::

    post_route: hold Vt round 1, 2680 paths under 2 ps, 781 cells swapped
    post_route: hold Vt round 2, 1620 paths under 2 ps, 394 cells swapped
    ...
    post_route: 1187 cells swapped to a slower threshold voltage
    post_route: timing after the swaps
    worst slack max -72.38
    worst slack min -43.83
    tns max -3084.13
    post_route: 467 slew and capacitance violations

The flow's final report after fill read setup -72.38 ps, hold -39.37 ps and
TNS -4.16 ns. Setup read 34 to 50 ps worse after detailed routing than at
global routing (-38.1 ps there), as in r11 (49.2 ps). The worst setup
endpoints are ``mem_req_data[77]``, whose skid register's SDFHx1 drives
34.9 fF with a 452 ps slew at SS through an earlier hold cell to the output
buffer, and the head words of ``u_mem.u_share1`` (-72 to -31 ps), reached
from ``u_pipe1.p4_far_data`` through a buffer tree of fanout 62. The worst
hold endpoints at FF are slot words of ``u_mem.u_share1`` (-49.1 to -17 ps),
whose gated group is clocked about 40 ps after their launching registers;
616 paths kept no cell with 30 ps of setup slack to slow.

::

    round 2
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      2      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0    176      0    100      0     10      0      4      0
    EOL                  0    264      0    151      0    139      0     16      0      2      0      2
    Metal Spacing       67    104      0   1032      0    213      0     29      0      3      0      2
    Recheck             18    377      0    283      0     45      0      1      0      0      0      0
    Short                0    254     17    251      2    222      5     17      0      3      0      0
    eolKeepOut           0   1092      0    492      0    624      0     75      0      6      0      6

Decision
--------

The wider memory pin pitch and the hold step on the router's own routes
are kept. With them, detailed routing converges at close to r11's rate
through round 2. This run changed two things against r15, the pin spread and
a hold step with 2,467 cells in place of 6,201, so it does not tell how much
of the gain each gave; the south edge's overflow, which the spread alone
removed, was the larger change at global routing. The skid gate enable's setup miss (-38.1 ps at
global routing) is the price of the spread and is to be fixed at its path.
Detailed routing now writes its violations after every round (commit
e44068f), so that a run shows where they lie from round 0 on.

Sign-off
--------

``signoff run signoff/llc_slice.toml -j 8 --record`` was started on the
routed database at commit 729faa5. These groups had ended when this record was
written (the routing and clock groups had not, so the run has no verdict and
wrote no record):

::

    PASS  lock, placement, size, structure, bench, design, grid, coverage,
          crossings, power, macros, parasitics, corners, ir, mutants
    FAIL  rebuilt      nothing fails under the pending row of the views (row dropped since)
    FAIL  gatesim      final/test=fences fails from seed1, seed2, seed3, ones: response id 53
                       matches no outstanding read at 7644.5 ns
    FAIL  equiv        178 of 21405 registers' next states differ from the synthesised netlist
    FAIL  rtl          303 of 21171 registers and 2 of 974 outputs differ from the RTL
    OPEN  lvs          150 wires, vias or pins of the database are missing from the GDS (M2)
    OPEN  electrical   slew: 467 pins over 0.32 ns at SS, 48 at TT, 40 at FF
    OPEN  slack        setup -72.4 ps at SS (97 endpoints, TNS -3.06 ns); output setup
                       -24.2 ps; hold -25.3 ps at TT, -43.8 ps at FF (259 endpoints); SS hold met
    OPEN  drc          134 of 666 windows: V1.M2.EN.2 36,598, M3.S.6 3,415, M2.S.6 536,
                       V1.S.3 39, M4.S.2 6, M2.S.2 2

``signoff run --only equiv`` with copies of the configuration that point at
r16's earlier databases passed on ``2_floorplan.odb``, ``3_3_place_gp.odb``
and ``3_place.odb`` and failed with the same 178 registers on
``4_cts.odb`` and ``5_1_grt.odb``: the clock tree stage changed the logic
(design review R44). Its repair swapped pins on 5 instances and cloned 4. The
flow now repairs without either (commit 1924903); a probe of the tree stage
from ``3_place.odb`` with that setting was started and stopped unfinished, so
the cause is not yet shown.

