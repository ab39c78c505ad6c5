r18: the routed base rebuilt from committed files
================================================

Run r18 rebuilt the base from an empty build folder at commit 0ca893e's flow
(the same RTL, constraints and scripts as run r17; ``flow/extract.tcl`` took
its database name from the environment from commit 3cec7ff on, with the same
default), with the thread counts that r17's stages had: synthesis to detailed
placement at 12 threads, the tree stage at 8, global and detailed routing and
the stages after them at 12. Commit 1debc30 pins these counts in
``flow/flow.mk`` (``FLOW_PLACE_THREADS``, ``FLOW_CTS_THREADS``,
``FLOW_ROUTE_THREADS``), so that ``make gds`` from a clean checkout repeats
this run. Commands::

    make detailed-place NUM_CORES=12
    make cts NUM_CORES=8
    make gds NUM_CORES=12

Result
------

Every figure that the stages print equals run r17's, so r18's database is
r17's rebuilt (``runs/r17_routed_base.rst`` gives the causes and the sign-off
items):

=============================  ======================  ======================
figure                         r17                     r18
=============================  ======================  ======================
after the tree's repair        -53.02 / -24.16 ps,     -53.02 / -24.16 ps,
(setup / hold, setup TNS)      -796.85 ps              -796.85 ps
global routing, after the      -37.25 / -2.84 ps,      -37.25 / -2.84 ps,
hold step                      -566.02 ps              -566.02 ps
detailed routing, violations   45,013, 7,435, 5,905,   45,013, 7,435, 5,905,
after rounds 0 to 7            247, 26, 10, 10, 0      247, 26, 10, 10, 0
routed, extracted              -93.94 / -26.65 ps      -93.94 / -26.65 ps
after the swaps (312 faster,   -72.42 / -26.65 ps,     -72.42 / -26.65 ps,
915 slower)                    -2.64 ns                -2.64 ns
final report                   -72.43 / -24.40 ps,     -72.43 / -24.40 ps,
                               -2.86 ns                -2.86 ns
slew and capacitance misses    483                     483
=============================  ======================  ======================

Stage times
-----------

From the flow's log summary (``build/flow/logs``), on a machine without
other work except where noted:

=======================================  ============  ===================
stage                                    elapsed       peak memory
=======================================  ============  ===================
synthesis                                1 min 58 s    0.9 GB
floorplan, macros, taps and grid         1 min 50 s    1.2 GB
global placement                         5 min 7 s     2.1 GB
resizing and detailed placement          5 min 7 s     1.6 GB
clock tree and its repair (8 threads,    13 min 9 s    2.7 GB
a CI run beside it for 10 min)
global routing, setup repair, hold step  15 min 26 s   4.8 GB
detailed routing (12 threads)            1 h 21 min    43.3 GB
stage after routing                      3 min 55 s    3.0 GB
final report                             5 min 6 s     3.9 GB
=======================================  ============  ===================

The whole build took 2 h 15 min. From the tree on, r18's stages took 1 h 59
min and r17's 2 h 52 min (r17's table), most of the difference in detailed
routing.
