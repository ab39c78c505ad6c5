r24a: the first repair round on run r23's detailed route
=========================================================

Run r24a is the first half of the build with both repair rounds on the
routed design's own extraction (``ROUTED_ROUNDS=2``, again the default from
commit a3742f0). It ran ``make gds`` at that commit on run r23's build
folder. Synthesis to detailed routing were not run again: their scripts,
RTL and constraints are those of r22 and r23 (commit f8867fe; the commits
after it change only the routed rounds' default, sign-off configuration and
documents), and each stage repeats exactly at its pinned thread count, so
r23's detailed route is the one a clean checkout builds. The second round
was held back by hand (its marker ``5_2_round2.done`` was written while the
stage after routing ran), because its detailed route would not have left
time for sign-off in the same working session; ``make gds`` then wrote the
final report and GDS of the first round's result. The second round is still
to run on it (``rm 5_2_round2.done; make gds``). Command::

    make gds            # ROUTED_ROUNDS=2, on r23's 5_2_route.odb

Stages
------

From the flow's logs (``build/flow/logs``), 12 threads, nothing else on the
machine during detailed routing:

======================================  ============  ===================
stage                                   elapsed       peak memory
======================================  ============  ===================
round: extraction, edits and repair     about 16 min  about 5 GB
round: detailed routing from guides     2 h 49 min    45.6 GB
stage after routing (swaps)             5 min 32 s    3.0 GB
final report                            7 min 54 s    3.9 GB
======================================  ============  ===================

The round, from its log (``5_2_round.log``):

- Timing before the round on r23's extraction: setup -81.80 ps at SS, TNS
  -1.981 ns, hold -40.37 ps at FF, 559 slew and capacitance misses.
- One buffer chain (``rebuffer30757`` to ``rebuffer30635``, 7 buffers, 6
  removed); one driver retapped to the start of a chain (the skid clock
  gate enable ``u_mem.g_skid[1].u_skid_gate.u_icg/ENA``, 275.3 um of
  detour); one clock net with a load slew over 100 ps got a tree buffer
  (``clknet_2_3__leaf_u_mem.u_share0.g_slot[0].data_gclk``, 143.0 ps).
- ``repair_design``: 174 slew violations, 278 buffers in 174 nets. Setup
  repair: 101 endpoints, 16 buffers, 69 cells resized.
- Hold: 1,274 endpoints under the 5 ps margin; 1,245 delay cells at 1,232
  pins; 24 pins still under the margin and 38 left without setup room; the
  worst, ``u_mem.u_share1.g_slot[0].data[82]/D``, stayed at -37.26 ps at FF
  on estimates.
- 1,540 cells added, 67 resized, 9 moved by legalization (at most 40.5 um),
  6 removed; 2,729 nets of changed cells routed globally; then the wires of
  97,092 more nets were removed and 99,817 nets routed in detail.

Detailed routing, violations after each round:

=====  ======  =====  =====  ===  ==  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7   8
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==
r24a   45,562  6,512  4,789  170  6   5   5   8   0
r23    43,931  6,908  5,165  228  21  9   8   8   0
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==

Timing
------

Worst slack in the flow's own reports (setup at SS, hold at FF; ps; TNS of
setup at SS in ns):

==============================================  =======  ======  =======
state                                           setup    hold    TNS
==============================================  =======  ======  =======
r23 after the swaps (no round)                  -48.33   -37.04  -0.985
round 1 after its repair, estimates             4.88     -37.26  0
round 1 routed, extracted                       -100.10  -7.85   -0.480
after the swaps (150 faster, 20 slower)         -3.84    -7.85   -0.012
==============================================  =======  ======  =======

After the swaps 100 slew and capacitance misses are left in the flow's
report (``5_2_post_route_electrical.rpt``), against 553 on r23.

Checks of the project
---------------------

- ``make base-views`` on a copy of the results; the Liberty models differ
  from r23's, the LEF and pin order do not. ``make views-update
  VIEWS_LEVELS=llc_slice`` put them in ``views/``.
- ``make check-targets``: PASS; starting utilization 49.5%, routed 58.3%,
  SLVT 8.3% of instances (8,402 of 100,801), aspect 2.058, the east strip
  free.
- ``make floorplan-image`` on the copy drew the README's picture.
- ``make check-views`` on the same copy: PASS at both corners, 152 arcs
  each.

Sign-off
--------

``signoff run signoff/llc_slice.toml -j 12 --record``, started with the
pending rows keyed to r23's failing items. Figures from its report:

- ``slack``: 33 of 36 items pass. ``setup/func/SS`` -11.9 ps, 46 of 46,037
  endpoints, TNS -0.178 ns, all crossbar request registers (28 entry words
  of crossbar 0, 14 of crossbar 1, 4 error address and id registers; worst
  ``xbar1_req_addr[6]`` to ``u_xbar1.g_entry[2].word[289]``), against
  -48.3 ps on 139 endpoints on r23. ``hold/func/FF`` and ``hold/shift/FF``
  -7.9 ps, 37 endpoints, 89.4 ps in all (25 crossbar 0 entry words; 9 scan
  inputs), against -37.0 ps on 262; hold at TT and SS now passes.
- ``electrical``: 7 of 13 items pass; ``slew`` over 0.32 ns on 88 pins at
  SS, 22 at TT and 36 at FF in both modes (r23: 532, 51 and 76).
- ``ir``: PASS, VDD 8.80 mV (1.26%), VSS 8.38 mV (1.20%) at TT, 184 mW
  (r23: 8.74 mV, 1.249%, and 8.23 mV).
- ``equiv``, ``rtl``, ``gatesim``, ``bench``, ``mutants``, ``coverage``,
  ``crossings``, ``lvs``, ``drc``, ``routing``, ``power``, ``parasitics``,
  ``corners``, ``rebuilt`` and the other checks before the timing audit
  pass.
- ``clocks``: 13 of 17 items pass. ``port_skew/func/{SS,TT,FF}/core_clk``
  74.6, 70.7 and 75.4 ps against 50 (132, 139 and 98 of 7,309 port
  registers; r23: 74.0, 66.4 and 71.5 ps). Clock slew at TT now passes (the
  round buffered the slow leaf), so the check failed on its ``pending``
  item: the row ``llc_slice:clocks:slew/*/TT`` had nothing under it and is
  removed.
- The run ended SIGNOFF FAIL llc_slice: 26 passed; failed: clocks; open:
  slack, electrical (1 h 5 min, beside ``.ci/run`` on commit a3742f0). The
  drop went into ``runs/signoff.csv`` through the goal
  ``block_ir_drop_pct``.

After the run, ``signoff/pending`` keys hold to ``hold/*/FF`` (TT and SS
pass) and states r24a's figures in each row; these keys have not been
judged by a run. ``signoff run --release`` was not run on r24a.

Against the figures that the base must not fall behind (r20's setup, hold
and slew at sign-off; r23's port skew and drop), r24a is better on hold
(-7.9 against -15.6 ps) and worse on setup (-11.9 ps against passing), slew
(88 pins at SS against 9), port skew (74.6 against 74.0 ps) and drop (8.80
against 8.74 mV). The second round, part of the build, is the next step.
