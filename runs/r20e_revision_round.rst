r20e: the repair round on the routed revision
=============================================

Run r20e ran the repair round (``flow/routed_repair.tcl``) on run r19e's
routed revision (``make rev ECO_ROUNDS=1``: ``4_route.odb`` to
``5_route.odb``, then fill, GDS, the timing reports and the comparison), at 12
threads, with the round's own extraction of the revision. The round's script
was commit 49794de's less three steps added after it had started: the retap
of far drivers, the buffers on slow clock leaves and the optional clock
branch edit were not in it. Its hold step was the one of that commit: the
resizer's hold repair off, and a delay cell at each pin short of hold
(``flow/hold_cells.tcl``).

The round
---------

From the round's log (``build/eco/logs/asap7/llc_slice/rev/5_round.log``;
the log in that folder was later overwritten by a start of ``make rev-views``
that was stopped, and these lines come from the copy that ``make`` printed)::

    routed_repair: 244 slew and capacitance violations (5_round_in_electrical.rpt)
    [INFO RSZ-0026] Removed 6 buffers.
    [INFO RSZ-0038] Inserted 87 buffers in 60 nets.
    [INFO RSZ-0099] Repairing 45 out of 45 (100.00%) violating endpoints...
    [INFO RSZ-0040] Inserted 30 buffers.
    [INFO RSZ-0051] Resized 192 instances: 100 up, 0 up match, 22 down, 70 VT
    routed_repair: 1620 endpoints under the hold margin of 5 ps before the delay cells
    routed_repair: 1440 delay cells at 1438 pins (HB1 to HB4: 1422, 9, 6, 3), 20 pins still under the margin, 165 left without setup room
    routed_repair: 1557 cells added, 128 resized, 62 moved by legalization, 6 removed
    routed_repair: 2776 nets of changed cells freed for rerouting
    routed_repair: removed the wires of 99878 more nets; 102654 nets to route, 0 without guides

Global routing of the 2,776 freed nets ended with an overflow of 8. Detailed
routing afresh from the guides took 1 h 37 min at 12 threads (peak 44.5 GB)
and left no violation after round 7:

=====  ======  =====  =====  ===  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7
=====  ======  =====  =====  ===  ==  ==  ==  ==
left   51,661  8,694  6,908  308  21  7   7   0
=====  ======  =====  =====  ===  ==  ==  ==  ==

The round's timing (worst slack at both corners, ps; TNS at SS, ns):

=============================================  =======  ======  =====
state                                          setup    hold    TNS
=============================================  =======  ======  =====
r19e's route, its extraction                   -185.32  -49.88  -0.882
after the repair and the delay cells           -44.81   -10.09  -0.358
(changed nets estimated from placement)
routed again, extracted                        -68.91   -7.28   -0.474
=============================================  =======  ======  =====

The process then stopped with a Tcl error (``invoked "continue" outside of a
loop``) after its last report: OpenROAD reads its script as it runs it, the
script had been edited during the run, and the interpreter read on into the
new text. ``5_route.odb`` had been written before; ``make rev`` then ran the
fill, the GDS, the reports and the comparison on it. The flow's final report:
setup -62.92 ps, hold -2.37 ps, TNS -0.846 ns.

Comparison with the base (run r19)
----------------------------------

::

    PASS outline: die east edge 360.126 -> 346.140 um, core east edge 359.046 -> 345.060 um, strip 13.986 um; west, south and north edges kept
    PASS macros: 22 of 22 macros at their base place and orientation
    PASS north pins: 1282 of 1282 pins on the same layer and coordinates
    PASS south pins: 594 of 594 pins on the same layer and coordinates
    PASS west pins: 39 of 39 pins on the same layer and coordinates
    PASS east pin order: 83 pins on the east edge, north to south from ahb_hsel to err_irq, same order
    PASS east pin shift: 83 of 83 pins moved by exactly 13.986 um, same layer and height
    compare_revisions: standard cells (fill and decaps left out): 107539 in the base, 2932 moved, 68 removed, 493 resized, 1960 added
    PASS cells moved: 3000 of 107539 base cells moved or removed, 2.8% (at most 20%)
    PASS starting utilization: 13455 um2 of cells at the base's floorplan: 49.5% of the base's rows (27163 um2), 54.4% of the revision's (24747 um2), against 54.5% +- 0.5% for a strip of one eleventh
    compare_revisions: PASS

Views and sign-off
------------------

``make rev-views VIEWS_REV=...`` on a copy of the results and
``make rev-check-views``: PASS, 152 arcs compared, largest clock-to-output
difference at 10 fF -5.41 ps at SS and -6.45 ps at FF. The new Liberty models
are committed; the LEF and the pin order are unchanged.

``signoff run signoff/llc_slice_rev.toml --record -j 6`` ended SIGNOFF OPEN
with 27 checks passed and slack, clocks and electrical open:

===========================  ==========================  ==========================
figure                       r19e                        r20e
===========================  ==========================  ==========================
setup at SS                  -185.3 ps, 25 endpoints     -62.9 ps, 53 endpoints
output setup at SS           -18.2 ps                    -61.0 ps (mem_req_addr[7])
hold at FF                   -49.9 ps, 53 endpoints      -3.1 ps, 2 endpoints
hold at SS, TT               -34.6 ps, -43.5 ps          pass, pass
port register skew at SS     109.0 ps                    109.2 ps
clock slew at TT             224.3 ps, 56 pins           219.6 ps, 58 pins
slew over 0.32 ns            242 (SS), 80 (TT), 67 (FF)  35 (SS), 4 (TT), 0 (FF)
capacitance                  2 outputs over              none
===========================  ==========================  ==========================

The worst setup path is again the pipe-1 PLRU group beside the strip, from a
crossbar 1 entry word; the worst output is a memory request pin launched by
the skid registers. ``signoff run --release`` with ``--record`` in the same
run is refused (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``).
