r16e: the revision as an ECO on r16's routed database
=====================================================

The revision ``llc_slice_rev`` was built by ``make rev NUM_CORES=8`` at
commit 6e6ed59 (the ECO scripts of ``eco/`` unchanged since run r11e) from
run r16's routed base (``6_final.odb`` after the stage after routing of
commit b4580f8). Stages 1 to 4 ran at 4 threads; detailed routing was run
again with ``ECO_ROUTE_THREADS=12`` from the saved global route, since the
first ``make rev`` would have routed at 8.

Edge and placement
------------------

::

    edge: rows 27163.3 um2, less macros with 2.0 um halos and 13 placement blockages: free placement area 26562.8 um2
    edge: one eleventh is 2414.8 um2 over 172.80 um of rows at the east edge, 13.9746 um, snapped to 259 sites of 0.054 um: 13.986 um
    edge: core east edge 359.046 -> 345.060 um, die east edge 360.126 -> 346.140 um
    edge: removed 155988 fill and decap cells; moved 640 end taps to the new edge and removed 64 other taps in the strip; 2215 cells stand in the strip
    edge: wires of 2791 nets removed for rerouting
    place: 2269 cells moved, mean 26.11 um, longest 125.77 um

The base's strip guide left 2,215 cells in the strip (r11e: 7,144).

Repair
------

::

    repair: timing after legalization
    worst slack max -412.46
    worst slack min -43.83
    tns max -5609.81
    [INFO RSZ-0038] Inserted 425 buffers in 227 nets.
    [INFO RSZ-0051] Resized 824 instances: 375 up, 0 up match, 10 down, 439 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    repair: 1332 cells added, 537 resized, 246 moved by legalization, 0 removed
    repair: timing after repair
    worst slack max -69.03
    worst slack min -6.47
    tns max -1856.60

The repair timed kept nets with the base's extraction and rerouted nets with
placement estimates.

Routing
-------

Global routing of the changed nets ended with an overflow of 122. Detailed
routing starts afresh from the guides (every signal wire removed, as in
``eco/route.tcl``). It took 2 h 52 min at 12 threads, peak 41.7 GB, and
ended after round 9 with 2 violations (metal spacing on M2):

=====  ======  =====  =====  =====  ====  ====  ====  ====  ====
round  0       1      2      3      4     5     6     7     8-9
=====  ======  =====  =====  =====  ====  ====  ====  ====  ====
left   51,142  8,502  6,989  420    65    20    20    6     6, 2
=====  ======  =====  =====  =====  ====  ====  ====  ====  ====

Timing
------

The flow's final report on the routed revision (``make rev-report``, each
database with its own extraction):

=========================  ==============  ================
figure                     base r16        revision r16e
=========================  ==============  ================
setup, worst               -72.38 ps       -228.53 ps
hold, worst                -43.83 ps       -68.17 ps
setup TNS                  -4.16 ns        -7.40 ns
=========================  ==============  ================

The worst setup endpoint of the revision is ``u_pipe1.p1_plru[2]`` and the
worst hold endpoint ``u_pipe1.g_plru[23].bits[4]`` (SI), both in pipe 1,
whose cells stood nearest the strip. The repair's -69.0 ps on estimated
parasitics became -228.5 ps once routed: the estimates of the rerouted nets
were far too light, and no repair ran on the routed revision.

Comparison with the base
------------------------

``scripts/compare_revisions.py`` on the routed revision:

::

    PASS outline: die east edge 360.126 -> 346.140 um, core east edge 359.046 -> 345.060 um, strip 13.986 um; west, south and north edges kept
    PASS macros: 22 of 22 macros at their base place and orientation
    PASS north pins: 1282 of 1282 pins on the same layer and coordinates
    PASS south pins: 594 of 594 pins on the same layer and coordinates
    PASS west pins: 39 of 39 pins on the same layer and coordinates
    PASS east pin order: 83 pins on the east edge, north to south from ahb_hsel to err_irq, same order
    PASS east pin shift: 83 of 83 pins moved by exactly 13.986 um, same layer and height
    compare_revisions: standard cells (fill and decaps left out): 106520 in the base, 2960 moved, 64 removed, 537 resized, 1332 added
    PASS cells moved: 3024 of 106520 base cells moved or removed, 2.8% (at most 20%)

Not run
-------

The revision's views (``make rev-views``) and ``signoff run
signoff/llc_slice_rev.toml`` were not run on this database. The base it
starts from fails gate-level simulation and the equivalence check (run r16),
so the revision inherits that fault.

Decision
--------

The ECO's edge, placement and comparison work as intended on a base with the
strip guide (2.8% of cells moved). Its repair must run again on the routed
revision with extracted parasitics, and detailed routing must end at zero.
