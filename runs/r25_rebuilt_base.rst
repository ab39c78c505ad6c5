r25: the base rebuilt from an empty build folder
================================================

Run r25 is ``make gds`` from an empty build folder at commit 2fdafb3 (the
flow, RTL and constraints of runs r23 and r24; the commits between them
change the bench and documents only), with the thread counts that
``flow/flow.mk`` pins: synthesis to detailed placement at 12 threads, the
tree stage at 8, routing and the stages after it at 12. Command::

    make gds            # ROUTED_ROUNDS=2, empty build folder

Beside it ran the bench, mutant and coverage runs of commit 2fdafb3 from
placement to global routing, a gate-level bench run during global routing,
and ``.ci/run`` on commit 2fdafb3, which held the detailed routing lock for
12 minutes between detailed routing and the first repair round. Detailed
routing ran alone.

The build repeats run r18, not run r22
--------------------------------------

Every figure that the stages printed up to detailed routing equals run
r18's (on the former grid) and differs from run r22's, on which runs r23,
r24a and r24 were routed (setup and hold worst slack in ps, setup TNS in ps):

=============================  ======================  ======================  ======================
figure                         r18                     r22 and r23             r25
=============================  ======================  ======================  ======================
after the tree's repair        -53.02 / -24.16,        -66.74 / -20.61,        -53.02 / -24.16,
                               -796.85                 -1,859                  -796.85
global routing, after the      -37.25 / -2.84,         -34.04 / -6.67,         -37.25 / -2.84,
hold step                      -566.02                 -245                    -566.02
detailed routing, violations   45,013, 7,435, 5,905,   43,931, 6,908, 5,165,   45,013, 7,435, 5,905,
after rounds 0 to 7            247, 26, 10, 10, 0      228, 21, 9, 8, 8 (0     247, 26, 10, 10, 0
                                                       after round 8)
=============================  ======================  ======================  ======================

The M8 straps lie above every signal layer, so the grid of r22 on does not
reach placement, the tree or the detailed route's violations. Run r22's
record says that a change of comments in ``flow/pdn.tcl`` made its flow
redo the grid and placement a second time. The thread count of that second
pass is not recorded, and its placement is the one that differs. The routed
base that ``make gds`` builds from the committed files is therefore r25's,
and r24 cannot be rebuilt.

Stages
------

From the flow's logs (``build/flow/logs``):

=======================================  ============  ===================
stage                                    elapsed       peak memory
=======================================  ============  ===================
synthesis                                3 min 9 s     0.9 GB
floorplan, macros, taps and grid         2 min 41 s    1.2 GB
global placement                         8 min 34 s    2.1 GB
resizing and detailed placement          8 min 18 s    1.7 GB
clock tree and its repair (8 threads)    18 min 25 s   2.8 GB
global routing, setup repair, hold step  24 min 51 s   4.9 GB
detailed routing (12 threads)            1 h 44 min    43.4 GB
=======================================  ============  ===================

Detailed routing took 1 h 44 min against r18's 1 h 21 min and r23's 3 h 1
min.

The first repair round
----------------------

The round (``flow/routed_repair.tcl`` on ``5_2_drt.odb``) ran at 12 threads
and routed afresh from the guides. From its log
(``build/flow/logs/asap7/llc_slice/base/5_2_round.log``)::

    routed_repair: 493 slew and capacitance violations (5_2_round_in_electrical.rpt)
    buffer_chains: 7 buffers in a row from rebuffer34968 to rebuffer30537; keeping the last
    retap: _075361_ drives u_mem.g_skid[1].u_skid_gate.u_icg/ENA from _030610_, past 3 buffers; 288.4 um of detour
    routed_repair: 2 clock nets with a load slew over 100 ps got a buffer
    [INFO RSZ-0038] Inserted 261 buffers in 161 nets.
    [INFO RSZ-0040] Inserted 14 buffers.
    [INFO RSZ-0051] Resized 61 instances: 52 up, 0 up match, 5 down, 4 VT
    routed_repair: 3062 delay cells at 3061 pins (HB1 to HB4: 3002, 49, 7, 4), 31 pins still under the margin, 28 left without setup room
    routed_repair: 3339 cells added, 47 resized, 12 moved by legalization, 6 removed
    routed_repair: 5629 nets of changed cells freed for rerouting

The global route of the 5,629 freed nets ended with an overflow of 8 (3 on
M4, 5 on M6), which detailed routing cleared. Detailed routing took 1 h 28
min (peak 46.0 GB, the highest of any run so far on this machine):

=====  ======  =====  =====  ===  ==  =  =  =
round  0       1      2      3    4   5  6  7
=====  ======  =====  =====  ===  ==  =  =  =
left   46,733  7,997  6,299  281  31  9  9  0
=====  ======  =====  =====  ===  ==  =  =  =

Timing (worst slack, ps, setup at SS and hold at FF; setup TNS in ns):

===============================================  ======  ======  ======
state                                            setup   hold    TNS
===============================================  ======  ======  ======
detailed route, extracted                        -94.05  -26.47  -4.503
after the repair and the delay cells (estimates) -70.81  -10.43  -0.442
routed again, extracted                          -35.80  -13.94  -0.453
===============================================  ======  ======  ======

Slew and capacitance misses went from 493 to 63. Run r19's round on the
same detailed route, with the round's script of commit 7efcb57, read
-79.04 ps, -17.78 ps and -1.72 ns routed and extracted, with 61 misses.

The stage after routing then swapped 1,617 cells on failing setup paths to a
faster threshold voltage and 8 on hold paths to a slower one, which left
setup at -4.40 ps (TNS -0.012 ns) and hold at -8.49 ps, with the same 63
slew and capacitance misses (``5_2_post_route_electrical.rpt``).

Still to run
------------

The run stopped by plan before the second round, whose detailed route would
not have ended within the working session. The second round, the stage
after routing on its result, the final report, the GDS, the views and
sign-off are still to run; ``make gds`` goes on from the first round's
swapped database (``5_2_post_route.odb``). Until then run r24 stays the
recorded base.
