r18e: the revision ECO on run r18's routed base
===============================================

Run r18e ran the revision ECO of ``eco/`` on run r18's routed base
(``6_final.odb`` with its SDC and SPEF), stages 1 to 3 at 4 threads. Detailed
routing was tried first with the base's wires kept (commit 9900642's
``eco/route.tcl``, 8 threads) and then, after that attempt was stopped, with
every signal wire removed (``ECO_ROUTE_FRESH=1``, 12 threads), which is how
the recorded revision was routed. The repair round on the revision's own
extraction (``ECO_ROUNDS=1``) was not run.

Edge, placement and repair
--------------------------

::

    edge: rows 27163.3 um2, less macros with 2.0 um halos and 13 placement blockages: free placement area 26562.8 um2
    edge: one eleventh is 2414.8 um2 over 172.80 um of rows at the east edge, 13.9746 um, snapped to 259 sites of 0.054 um: 13.986 um
    edge: core east edge 359.046 -> 345.060 um, die east edge 360.126 -> 346.140 um
    edge: removed 155720 fill and decap cells; moved 640 end taps to the new edge and removed 64 other taps in the strip; 2213 cells stand in the strip
    edge: moved 83 east pins by 13.986 um
    edge: 207 more nets cross the new die edge or the moved stripes
    place: 2267 cells moved, mean 26.16 um, longest 127.60 um
    repair: timing after legalization: worst slack max -429.74, min -26.65, tns max -4267.09
    repair: 971 cells added, 470 resized, 193 moved by legalization, 0 removed
    repair: timing after repair: worst slack max -63.97, min -10.65, tns max -1282.33

The repair times the nets that kept their wires with the base's extraction
and the rerouted nets with placement estimates. Global routing of the 4,616
nets without wires ended with an overflow of 92 (35 on M4, 54 on M6).

Detailed routing with kept wires
--------------------------------

``eco/free_overlaps.py`` found 4,008 cells added, moved or resized and 2,025
kept nets with M1 wires or V1 vias on them, whose wires were removed; 6,641
nets were left to route. Round 0 held 38 GB at 8 threads and counted 8,266,
14,159 and 19,694 violations at 30%, 60% and 80%; at 90%, about 40 minutes
in, it stopped with DRT-1231 on ``u_xbar1.g_entry[0].word[249]/SE``, the same
pin as in run r18r. That pin's net, the scan enable, had lost its wires
because cells on it moved, and the router found no access point for the pin
among the kept wires of its neighbours. ``flow/route_kept.tcl`` removed the
wires of the 5 nets on that cell and routed again in the same session; the
second round 0 started from the first one's 19,694 markers and added about
as many again, so the attempt was stopped at 60% of it, 55 minutes after
detailed routing began.

Round 0 with kept wires took longer than round 0 of the whole design (25 min
at 12 threads in run r18), because the router builds every worker of the die
whatever the number of nets left to route, and it still left some 20,000
violations.

Detailed routing afresh
-----------------------

With every signal wire removed (``ECO_ROUTE_FRESH=1``, now the default) and
12 threads, detailed routing took 1 h 38 min and held 43.1 GB, and ended with
no violation after round 7 (r16e: 2 violations after round 9, 2 h 52 min):

=====  ======  =====  =====  ===  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7
=====  ======  =====  =====  ===  ==  ==  ==  ==
left   49,847  8,793  6,756  331  64  13  13  0
=====  ======  =====  =====  ===  ==  ==  ==  ==

``check_antennas`` found no violation. The stage then failed after writing
``4_route.odb``: the Tcl interpreter stopped on the text ``detail,`` of a
comment of ``eco/route.tcl``, which had been edited (two comment lines
added) while the stage ran, so that the running process read the changed
file at a shifted offset. The database had been written before; the fill,
final report and GDS stages ran on it.

Timing
------

The flow's final report on the routed revision (its own extraction, read for
both corners), against the base's (run r18):

=========================  ==============  ================
figure                     base r18        revision r18e
=========================  ==============  ================
setup, worst               -72.43 ps       -137.39 ps
hold, worst                -24.40 ps       -70.10 ps
setup TNS                  -2.86 ns        -4.47 ns
=========================  ==============  ================

The worst setup endpoint is ``u_pipe1.p1_plru[5]`` and the worst hold
endpoint at SS is ``u_pipe1.g_plru[23].bits[4]`` (SI, -56.8 ps), both in
pipe 1, whose cells stood nearest the strip, as in run r16e. The repair's
-64.0 ps on estimated parasitics became -137.4 ps once routed: the repair
round on the revision's own extraction, which would address this, was not
run (``ECO_ROUNDS=1``).

Comparison with the base
------------------------

``make rev-compare`` on the routed revision (``scripts/compare_revisions.py``):

::

    PASS outline: die east edge 360.126 -> 346.140 um, core east edge 359.046 -> 345.060 um, strip 13.986 um; west, south and north edges kept
    PASS macros: 22 of 22 macros at their base place and orientation
    PASS north pins: 1282 of 1282 pins on the same layer and coordinates
    PASS south pins: 594 of 594 pins on the same layer and coordinates
    PASS west pins: 39 of 39 pins on the same layer and coordinates
    PASS east pin order: 83 pins on the east edge, north to south from ahb_hsel to err_irq, same order
    PASS east pin shift: 83 of 83 pins moved by exactly 13.986 um, same layer and height
    compare_revisions: standard cells (fill and decaps left out): 106810 in the base, 2944 moved, 64 removed, 470 resized, 971 added
    PASS cells moved: 3008 of 106810 base cells moved or removed, 2.8% (at most 20%)
    PASS starting utilization: 13455 um2 of cells at the base's floorplan: 49.5% of the base's rows (27163 um2), 54.4% of the revision's (24747 um2), against 54.5% +- 0.5% for a strip of one eleventh

``make rev-compare-bad`` (one macro moved, two east pins swapped, the 58
northernmost rows removed, 3.1% of the row area) failed on macros, east pin
order and shift, and starting utilization (56.1% against 54.5%), as it must.

Sign-off
--------

``signoff run signoff/llc_slice_rev.toml --record -j 7`` on the routed
revision (commit 32af637's configuration) ended SIGNOFF FAIL: 26 checks
passed, among them ``equiv``, ``rtl``, ``gatesim``, ``frozen`` (logic, ports,
pin order and pins, the east pins excepted), ``lvs``, ``drc``, ``routing``,
``ir``, ``power``, ``mutants`` and ``goals`` (cells moved within a fifth).
It failed:

- ``crossings``: the four reset handshake registers had no ``[[crossing]]``
  entry in the revision's configuration (the base's lists them). With them
  added, ``signoff run --only crossings`` passed;
- ``slack``: setup -137.4 ps at SS (102 endpoints), output setup -12.0 ps,
  hold -56.8, -65.3 and -70.2 ps at SS, TT and FF;
- ``clocks``: port register skew 106.0 ps at SS; clock slew 307.0 ps at TT on
  43 pins in pipe 1 beside the strip;
- ``electrical``: slew on 254 pins at SS and 3 capacitance misses.

The figures are in ``runs/signoff.csv``. The base's ``signoff run
--release`` on r18 ended SIGNOFF FAIL with slack, clocks and electrical
failing and its record check passing (18 of 18 figures); the revision's
``--release`` run was not made in this session.
