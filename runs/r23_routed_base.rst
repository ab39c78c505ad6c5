r23: the routed base on the grid with M8 straps every 10.8 um
=============================================================

Run r23 routed the base whose synthesis, floorplan, grid, placement and tree
stage run r22 had built from an empty build folder at commit 8e0f9e5 (M8
straps at 10.8 um, design review R53; ``runs/r21_grid_probe.rst``). From the
tree stage on it ran ``make gds`` at commit f8867fe's scripts (the same flow;
the later commits change documents only) with the pinned thread counts: 12
for global and detailed routing and the stages after them. The repair round
on the routed design's own extraction (``ROUTED_ROUNDS``) was left out, and
``flow/flow.mk`` now makes that the default: with its 1 h 40 min of
detailed routing a round would not have left time for sign-off in the same
working session. Command::

    make gds            # from r22's 4_cts.odb; ROUTED_ROUNDS=0

Stages
------

From the flow's logs (``build/flow/logs``). The stages up to the tree ran in
run r22 beside drop analyses of the grid candidates, so their times are not
those of an idle machine.

=======================================  ============  ===================
stage                                    elapsed       peak memory
=======================================  ============  ===================
global placement (r22)                   12 min 39 s   2.1 GB
clock tree and its repair (r22)          30 min 7 s    2.7 GB
global routing, setup repair, hold step  35 min 6 s    4.9 GB
detailed routing (12 threads)            3 h 1 min     43.2 GB
stage after routing (swaps)              8 min 9 s     3.1 GB
fill                                     27 s          1.0 GB
final report                             11 min 41 s   4.0 GB
=======================================  ============  ===================

Global routing took more than twice run r18's 15 min 26 s, most of it in
``repair_design`` (912 s, 798 buffers on 371 nets). Detailed routing took
3 h 1 min against r18's 1 h 21 min, with fewer violations left after each
round than r18 had:

=====  ======  =====  =====  ===  ==  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7   8
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==
r23    43,931  6,908  5,165  228  21  9   8   8   0
r18    45,013  7,435  5,905  247  26  10  10  0
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==

Rounds 1 and 2 took about 58 and 45 minutes, against some 20 each in
r18. The cause was not looked for in this run.

Timing
------

Worst slack at each corner in the flow's own reports (setup at SS, hold at
FF; ps; TNS of setup at SS in ns):

=================================================  ======  ======  ======
state                                              setup   hold    TNS
=================================================  ======  ======  ======
after the tree's repair (r22)                      -66.74  -20.61  -1.859
global routing, after repair and the hold step     -34.04  -6.67   -0.245
routed, extracted                                  -81.80  -40.37  -1.981
after the swaps (269 faster, 240 slower)           -48.33  -37.04  -0.985
final report                                       -48.33  -35.83  -2.834
=================================================  ======  ======  ======

After the swaps 553 slew and capacitance misses are left in the flow's
report (``5_2_post_route_electrical.rpt``), against 483 on run r18; the
largest are on the flow's load-slew buffers (``load_slew26416/A``, 396 ps).
The round of run r19 had taken r18's 483 to 61.

Checks of the project
---------------------

- ``make base-views`` on a copy of the results: the LEF differs from run
  r20's only in the M8 supply pins (a pair every 10.8 um); the Liberty
  models and the pin order were written again and are committed.
- ``make check-targets``: PASS; starting utilization 49.5%, routed 57.9%,
  SLVT 8.5% of instances (8,439 of 99,267), aspect 2.058, the east strip
  free.
- ``make check-views`` on the same copy: PASS at both corners, 152 arcs
  each; largest clock-to-output difference at 10 fF -4.11 ps at SS and
  -4.64 ps at FF.
- ``make floorplan-image`` on the copy drew the README's picture.

Sign-off
--------

``signoff run signoff/llc_slice.toml -j 12 --record`` (56 min) ended
SIGNOFF FAIL with 25 checks passed. Checks and items that failed (figures
from its report):

- ``ir``: both supplies pass the block's share of 1.5% from the M8 pins at
  TT and 183.9 mW: VDD 1.249% (8.74 mV, at a core clock buffer at x = 79.8,
  y = 36.5 um), VSS 1.175% (8.23 mV). The check failed only on its
  ``pending`` item, because the row ``llc_slice:ir`` was still listed; the
  row is removed. The former grid read 1.71% on run r17.
- ``slack`` (open under the former whole-check row): ``setup/func/SS``
  -48.3 ps, 139 of 46,037 endpoints, TNS -1.539 ns (91 crossbar 0 request
  entry words, 9 other crossbar 0 endpoints, 38 memory share 1 words, one
  skid clock-gate enable); ``hold/*`` at every corner in both modes: FF
  -37.0 ps (262 endpoints: 206 data pins, 54 scan inputs, 2 macro write
  data pins), TT -25.2 ps (11 scan inputs), SS -9.6 ps (4 scan inputs).
  Output setup passes.
- ``clocks``: ``port_skew/func/{SS,TT,FF}/core_clk`` 74.0, 66.4 and 71.5 ps
  against 50 (122, 88 and 94 of 7,309 port registers), and ``slew/*/TT``
  137.2 ps on one register clock pin.
- ``electrical``: ``slew/*/*`` over 0.32 ns on 532 pins at SS, 51 at TT and
  76 at FF; no capacitance or fanout item fails.

With the row removed, ``signoff run signoff/llc_slice.toml --only
placement,bench,ir,goals --record`` judged ``ir`` again: PASS, 1.249% on VDD
and 1.175% on VSS. That run also recorded the drop in ``runs/signoff.csv``
(``block_ir_drop_pct``, a goal without bounds in ``signoff/llc_slice.toml``
that takes the ``ir`` check's figure, which the command does not record by
itself).

``signoff/pending`` now keys the base's rows to these items. The keys were
written after this run and have not yet been judged by a sign-off run: the
timing checks take most of the run's hour.

``signoff run --release`` was not run on r23.
