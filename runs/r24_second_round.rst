r24: the second repair round on the routed base
===============================================

Run r24 is the second of the two repair rounds on the routed design's own
extraction (``ROUTED_ROUNDS=2``, the default), run on run r24a's result:
the round's marker ``5_2_round2.done`` was removed and ``make gds`` ran at
commit 1223d34 in r24a's build folder. The rule copies r24a's swapped
database (``5_2_post_route.odb``) to ``5_2_round1.odb`` and runs
``flow/routed_repair.tcl`` on it; the stage after routing, the final report
and the GDS then ran on the round's result. Together with r23 and r24a this
is the build that a clean checkout makes: r23's stages up to detailed
routing, r24a's first round and this second round, each at its pinned thread
count. Command::

    rm build/flow/results/asap7/llc_slice/base/5_2_round2.done
    make gds            # ROUTED_ROUNDS=2, on r24a's 5_2_post_route.odb

Stages
------

From the flow's logs (``build/flow/logs``), 12 threads, nothing else on the
machine during detailed routing:

======================================  ============  ===================
stage                                   elapsed       peak memory
======================================  ============  ===================
round: extraction, edits and repair     about 17 min  about 5 GB
round: detailed routing from guides     3 h 5 min     44.7 GB
stage after routing (swaps)             7 min 15 s    3.1 GB
final report                            13 min 16 s   4.0 GB
======================================  ============  ===================

The round, from its log (``5_2_round2.log``):

- Timing before the round on r24a's extraction: setup -3.84 ps at SS, hold
  -7.85 ps at FF, 100 slew and capacitance misses.
- No buffer chain, no driver to retap, no clock leaf with a load slew over
  100 ps.
- ``repair_design``: 22 slew violations, 30 buffers in 22 nets. Setup
  repair: 29 endpoints, 3 buffers, 17 cells resized.
- Hold: 349 endpoints under the 5 ps margin; 317 delay cells at 317 pins, 2
  pins still under the margin and 31 left without setup room.
- 350 cells added, 16 resized, none moved by legalization or removed; 656
  nets of changed cells routed globally; then the wires of 99,511 more nets
  were removed and 100,167 nets routed in detail.

Detailed routing, violations after each round:

=====  ======  =====  =====  ===  ==  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7   8
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==
r24    46,036  6,650  4,889  178  8   8   0
r24a   45,562  6,512  4,789  170  6   5   5   8   0
=====  ======  =====  =====  ===  ==  ==  ==  ==  ==

Timing
------

Worst slack in the flow's own reports (setup at SS, hold at FF; ps; TNS of
setup at SS in ns):

==============================================  =======  ======  =======
state                                           setup    hold    TNS
==============================================  =======  ======  =======
r24a after the swaps                            -3.84    -7.85   -0.012
round 2 after its repair, estimates             -7.92    -3.79   -0.008
round 2 routed, extracted                       -9.62    -8.06   -0.048
after the swaps (25 faster, 12 slower)          -1.72    -7.18   -0.003
final report (``6_report.log``)                 -19.34   -3.25   -1.304
==============================================  =======  ======  =======

After the swaps 28 slew and capacitance misses are left in the flow's
report (``5_2_post_route_electrical.rpt``), against 100 on r24a. The final
report extracts the final database again and reads the same worst setup
endpoint as sign-off (``u_xbar1.g_entry[0].word[288]``) 17.6 ps worse than
the stage after routing did on the round's extraction; on r23 the two
agreed. The cause of the difference was not looked for in this run.

Checks of the project
---------------------

- ``make base-views`` on a copy of the results; the Liberty models differ
  from r24a's, the LEF and pin order do not. ``make views-update
  VIEWS_LEVELS=llc_slice`` put them in ``views/``.
- ``make check-targets``: PASS; starting utilization 49.5%, routed 58.4%,
  SLVT 8.3% of instances (8,407 of 101,151), aspect 2.058, the east strip
  free. Core registers' clock at SS from 631.2 to 848.6 ps, 678.5 ps on
  average; macros from 655.9 to 699.7 ps.
- ``make floorplan-image`` on the copy drew the README's picture.
- ``make check-views`` on the same copy: PASS at both corners; largest
  differences 0.00 ps on setup, hold and clock-to-output with no load, and
  -4.11 ps (SS) and -4.64 ps (FF) at 10 fF.

Sign-off
--------

``signoff run signoff/llc_slice.toml -j 12 --record``, started with the
pending rows of r24a. Figures from its report:

- ``slack``: 33 of 36 items pass. ``setup/func/SS`` -12.1 ps, 66 of 46,037
  endpoints, TNS -0.290 ns (r24a: -11.9 ps, 46, -0.178 ns). Every failing
  path starts at an input port: 58 crossbar request entry words (30 of
  crossbar 0, 28 of crossbar 1), 5 error address and id registers, one
  ``cap_op`` register and two memory pin select registers from
  ``mem_req_ready``. The worst, ``xbar1_req_addr[5]`` to
  ``u_xbar1.g_entry[0].word[288]``, has 0.65 ns of input budget, an input
  buffer (``input669``, an HB3 driving 9 loads, 137 ps) and a delay cell of
  this round (``hold_5_2_round2_21238421``, 66 ps); its register's clock
  arrives 86 ps before that of the register at the mean arrival, from which
  the port budgets count.
  ``hold/func/FF`` and ``hold/shift/FF`` -9.6 ps, 35 endpoints, 89.8 ps in
  all, every one a crossbar request entry word from its input port (29 of
  crossbar 0, 6 of crossbar 1; worst ``xbar0_req_data[6]`` to
  ``u_xbar0.g_entry[2].word[6]``), no scan input (r24a: -7.9 ps, 37, 9 of
  them scan inputs). Hold at TT and SS passes.
- ``electrical``: 7 of 13 items pass; ``slew`` over 0.32 ns on 24 pins at
  SS, 7 at TT and 11 at FF in both modes (r24a: 88, 22 and 36). The worst
  are the inputs of the seven leaf buffers of one gated clock,
  ``u_mem.u_share0.g_slot[2].data_gclk`` (0.389 ns at SS): its clock gate
  drives the whole net, and the round's clock leaf step only buffers nets
  that drive register clock pins. The others are data pins up to 0.351 ns.
- ``ir``: PASS, VDD 8.75 mV (1.25%), VSS 8.37 mV (1.20%) at TT, 184 mW
  (r23: 8.74 mV, 1.249%).
- ``clocks``: 13 of 16 items pass. ``port_skew/func/{SS,TT,FF}/core_clk``
  74.7, 70.4 and 75.1 ps against 50 (132, 137 and 112 of 7,309 port
  registers; r24a: 74.6, 70.7 and 75.4 ps; r23: 74.0, 66.4 and 71.5 ps).
  Clock slew passes.
- The other checks pass: among them ``rebuilt``, ``equiv``, ``rtl``,
  ``gatesim``, ``bench``, ``mutants``, ``coverage``, ``crossings``, ``lvs``,
  ``drc``, ``routing``, ``power``, ``parasitics`` and ``corners``.
- The run ended SIGNOFF OPEN llc_slice: 26 passed; open: slack, clocks,
  electrical (1 h 12 min, beside ``.ci/run`` on commit 92b3fc0 for its first
  33 min). Every pending row had failures under it and nothing failed
  outside them, so the rows' keys are judged by this run; their figures
  were then set to r24's. The drop went into ``runs/signoff.csv`` through the
  goal ``block_ir_drop_pct``: 1.24971% (r23: 1.24857%).

Against the figures that the base must not fall behind (r20's setup, hold
and slew at sign-off; r23's port skew and drop), r24 is better on hold
(-9.6 against -15.6 ps) and worse on setup (-12.1 ps against passing) and
slew (24 pins at SS against 9; r20 had none at TT or FF). Port skew is 0.7 ps over r23's at SS
(4.0 ps at TT, 3.6 ps at FF) and the drop 0.01 mV over r23's (8.75 against
8.74 mV), at 184.1 mW against r23's 183.9 mW; the two rounds added 1,890
cells and resized 83 without touching the tree's branches.

What the misses have in common
------------------------------

Every setup and hold miss is on a path from an input port to a port
register, and the port registers' clock spreads over 74 ps against the 50
ps that the ``clocks`` check allows: the port budgets count from the mean
clock arrival at the registers, so a port register clocked early loses setup
time and one clocked late loses hold time. The rounds repair each side on the flow's
own timing of the round's extraction, which read setup -1.72 ps after the
swaps where sign-off reads -12.1 ps on the same database, so a delay cell
that the flow puts in for hold can cost the path its setup at sign-off, as
on the worst path above. Both rounds together took setup from -48.3 to
-12.1 ps and hold from -37.0 to -9.6 ps, but they work on the paths and not
on the tree; the tree
stage balances port registers with the rest of the register tree.
