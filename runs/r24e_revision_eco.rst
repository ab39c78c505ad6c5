r24e: the revision on run r24, up to global routing
===================================================

Run r24e is the revision's ECO (``eco/eco.mk``) on run r24's routed base,
the first on the grid with M8 straps every 10.8 um. It ran at commit
92b3fc0, 4 threads, beside r24's sign-off run, and stopped by plan after
global routing, because its two detailed routes (the ECO's and its repair
round's, about three hours each at 12 threads on this grid) did not fit in
the working session. Detailed routing, the round, fill, GDS, views and
sign-off are still to run; ``make rev`` goes on from ``4_grt.odb``.
Command::

    make rev-grt

The stages
----------

From the logs (``build/eco/logs``):

- Edge: the strip is 259 sites, 13.986 um (one eleventh of 26,562.8 um2 of
  free rows over 172.80 um); core east edge 359.046 to 345.060 um; 157,197
  fill and decap cells removed, 640 end taps moved in, 64 taps removed,
  2,279 cells in the strip; 83 east pins moved; the M5 pair at x = 346.920
  and 347.112 um moved in by 2.736 um with its via stacks; 16 M8 straps of
  each supply kept and cut at the edge; the wires of 2,835 nets removed.
- Placement: 2,319 cells moved, 26.53 um on average, 138.46 um at most;
  2,641 nets freed.
- Repair: timing after legalization setup -265.79 ps at SS, hold -21.30 ps
  at FF; after the repair -6.82 and -9.74 ps on estimates; 420 cells added,
  399 resized, 196 moved by legalization; 1,375 nets freed.
- Global routing of 3,603 nets (418 clock nets on the tree's rule): no
  overflow.

Static drop before routing
--------------------------

The revision's M7 straps stop at x = 327.78 um (a pair every 21.6 um; the
next pair, at 349.38 um, lies in the strip and is removed), so the rows
between it and the new edge, up to 17 um, draw their current through M6
alone. Before routing, OpenROAD's own drop analysis
(``runs/r21_ir_probe.tcl``: sources over the M8 straps, the data and tag
macros at the specification's 4 and 2 mW, a uniform cell activity of 0.2;
the platform's resistances, so the figures are relative) was run on the
revision's placed database and on r24's final one:

===========================  ==============  ==============
worst drop, mV (VDD / VSS)   r24, routed     r24e, placed
===========================  ==============  ==============
whole block                  7.85 / 8.50     7.85 / 8.56
the 18 um column at the
east edge                    3.4 / 4.4       6.0 / 6.9
===========================  ==============  ==============

Both reach their worst at the same place, the top rows beside pipe 0's
valid macro (x = 89 um); in the revision the east edge rises to 6.0 and 6.9 mV
but stays under that worst. Sign-off read 8.75 mV (1.25%) on r24 where this
analysis reads 7.85 mV, so the revision is expected within the block's
1.5% without a change to the grid; its sign-off figure is still to be
measured.
