r19e: the revision ECO on run r19's routed base
===============================================

Run r19e ran the revision ECO of ``eco/`` (``make rev``, commit 7efcb57's
scripts, the same as run r18e's) on run r19's routed base, stages 1 to 3 at
4 threads and detailed routing afresh from the guides at 12 threads. The
repair round on the revision's own extraction (``ECO_ROUNDS=1``) was not run.

Edge, placement and repair
--------------------------

::

    edge: rows 27163.3 um2, less macros with 2.0 um halos and 13 placement blockages: free placement area 26562.8 um2
    edge: one eleventh is 2414.8 um2 over 172.80 um of rows at the east edge, 13.9746 um, snapped to 259 sites of 0.054 um: 13.986 um
    edge: core east edge 359.046 -> 345.060 um, die east edge 360.126 -> 346.140 um
    edge: removed 155349 fill and decap cells; moved 640 end taps to the new edge and removed 64 other taps in the strip; 2224 cells stand in the strip
    edge: moved 83 east pins by 13.986 um
    edge: 204 more nets cross the new die edge or the moved stripes
    place: 2279 cells moved, mean 26.30 um, longest 129.98 um
    repair: timing after legalization: worst slack max -422.00, min -17.78, tns max -2088.61
    repair: 405 cells added, 414 resized, 189 moved by legalization, 0 removed
    repair: timing after repair: worst slack max -49.95, min -10.29, tns max -242.61

Global routing of the 3,528 nets without wires ended with an overflow of 54
(19 on M4, 34 on M6, 1 on M2). Every signal wire was then removed and 101,103
nets routed in detail from their guides, in 1 h 51 min at 12 threads (peak
42.2 GB), with no violation after round 9:

=====  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7   8   9
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==
left   51,061  9,258  7,461  345  49  21  21  5   5   0
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==  ==

Timing
------

The flow's final report on the routed revision, against its base and against
run r18e:

=========================  ============  ============  ============
figure                     base r19      rev r19e      rev r18e
=========================  ============  ============  ============
setup, worst               -38.69 ps     -185.32 ps    -137.39 ps
hold, worst                -16.25 ps     -49.67 ps     -70.10 ps
setup TNS                  -0.567 ns     -0.968 ns     -4.47 ns
=========================  ============  ============  ============

The worst setup endpoint is again ``u_pipe1.p1_plru[5]`` and the worst hold
endpoint ``u_pipe1.g_plru[23].bits[4]`` (SI), in pipe 1 beside the strip.
The ECO's repair reached -50.0 ps on the base's extraction and placement
estimates, and the routed result is 135 ps worse on that one group: the
estimate of the rerouted nets does not hold for the pipe-1 replacement
logic, and only the repair round on the revision's own extraction
(``ECO_ROUNDS=1``, not run) would repair it with routed parasitics.

Comparison with the base
------------------------

``make rev-compare`` (``scripts/compare_revisions.py``), from ``make rev``'s
log:

::

    PASS outline: die east edge 360.126 -> 346.140 um, core east edge 359.046 -> 345.060 um, strip 13.986 um; west, south and north edges kept
    PASS macros: 22 of 22 macros at their base place and orientation
    PASS north pins: 1282 of 1282 pins on the same layer and coordinates
    PASS south pins: 594 of 594 pins on the same layer and coordinates
    PASS west pins: 39 of 39 pins on the same layer and coordinates
    PASS east pin order: 83 pins on the east edge, north to south from ahb_hsel to err_irq, same order
    PASS east pin shift: 83 of 83 pins moved by exactly 13.986 um, same layer and height
    compare_revisions: standard cells (fill and decaps left out): 107539 in the base, 2927 moved, 64 removed, 414 resized, 405 added
    PASS cells moved: 2991 of 107539 base cells moved or removed, 2.8% (at most 20%)
    PASS starting utilization: 13455 um2 of cells at the base's floorplan: 49.5% of the base's rows (27163 um2), 54.4% of the revision's (24747 um2), against 54.5% +- 0.5% for a strip of one eleventh
    9 passed, 0 failed

Views and sign-off
------------------

``make rev-views`` and ``make rev-check-views``: 152 of 152 arcs; largest
clock-to-output difference at 10 fF -5.50 ps at SS and -6.75 ps at FF.
``signoff run signoff/llc_slice_rev.toml --record -j 7`` passed its first 12
checks (``lock``, ``rebuilt``, ``size``, ``placement``, ``design``,
``structure``, ``grid``, ``bench``, ``crossings``, ``equiv``, ``coverage``,
``frozen``) and then ended without a verdict, its process gone; it was
started again, and until it ends the revision's sign-off figures are those
of run r18e.

The second run of ``signoff run signoff/llc_slice_rev.toml --record -j 7``
ended SIGNOFF OPEN: 27 checks passed; slack (setup -185.3 ps at SS on 25
endpoints, outputs -18.2 ps, hold -34.6, -43.5 and -49.9 ps at SS, TT and
FF), clocks (port register skew 109.0 ps at SS, clock slew 224.3 ps at TT on
56 pins) and electrical (slew on 242 pins at SS, 2 capacitance misses) are
open with rows in ``signoff/pending``. On r19, ``signoff run --release``
ended SIGNOFF FAIL with 27 checks passed (``rebuilt`` and ``record`` among
them) and slack, clocks and electrical failing.
