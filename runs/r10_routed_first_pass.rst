r10: first pass to detailed routing
===================================

A ``make signoff RECORD=1 NUM_CORES=8`` on a fresh checkout with an empty
``build/``. Synthesis, floorplan and placement ran from commit fc80551 (the
committed floorplan of run r08 V8). The clock tree ran from 8b34f32, which
added the balancing of the gated clock groups. Global routing ran three
times, and each change it called for was committed before the stage was
started again (25fcf6c, 9823536), as was the limit on detailed routing
(194a853). Commits after those change only later runs.

Global routing capacity
-----------------------

One-pass global routes of the placed database (``3_3_place_gp.odb``, 2
threads), with the platform's layer adjustment of 25% on M2 to M7 and with
10% on M4 to M7:

==========================================  ==========  ==========  ========
route                                       overflow    of it M3    time
==========================================  ==========  ==========  ========
FastRoute, one pass, 25% on every layer     120,526     82,298      31 s
FastRoute, one pass, 10% above M3           19,100      9,122       33 s
CUGR (``-use_cugr``), 25% on every layer    198,554                 98 s
FastRoute, ten rounds, 10% above M3         86          0           1,293 s
==========================================  ==========  ==========  ========

M3 carried most of the overflow at 25%, because vertical demand in the logic
areas could not move up to M5 and M7. The upper layers carry long straight
wires with few vias, so ``flow/global_route.tcl`` now keeps 10% of M4 to M7
back, against the platform's 25% on every layer. CUGR was not used.

Clock tree
----------

The tree builder makes each clock gate a sink of its own tree and balances
the gates against the registers with delay buffers at the root of the
register tree. The gated groups then arrived from 498.9 to 638.6 ps at the
slow corner against 593.5 ps for the ungated registers.
``flow/post_cts.tcl`` now adds one BUFx4 ahead of each gate whose group is
more than 8 ps early, and measures again:

=======  ============  =====================================
round    early gates   gated group means (ps)
=======  ============  =====================================
1        80            498.9 to 638.6
2        19            523.2 to 637.7
3        7             547.3 to 637.7
4        2             571.5 to 637.7
5        0             586.3 to 637.7
=======  ============  =====================================

108 buffers were added. The mean insertion delay of ``core_clk`` is then
596 ps at the slow corner and 358 ps at the fast one.

Repair after the tree
---------------------

=====================  =======================  ===================================================
figure                 before repair            after repair (1,007 s)
=====================  =======================  ===================================================
setup WNS, slow         -319.7 ps                -223.9 ps, ``u_xbar0.g_entry[3].u_gate.u_icg/ENA``
setup TNS              -75.2 ns                 -43.2 ns
hold WNS, fast          -113.6 ps                -28.2 ps, ``u_xbar0.g_entry[1].word[45]`` D
hold endpoints         18,455                   3,197 (read again, fast corner)
instances added                                 13,432, of them 13,400 HB4xp67 hold cells
=====================  =======================  ===================================================

Balancing the groups did not remove the hold cells. Read on ``4_1_cts.odb``,
9,404 of them drive only scan inputs and 1,817 drive a scan input and logic,
and 10,986 of the scan hops that they delay join flops on different leaf
nets of the tree. The chains were stitched by location before the tree
existed. A hold cell on a net that also feeds logic lies on setup paths: the
path from ``u_pipe1.p5_valid[0][49]`` to ``u_xbar1.u_rsp_gate`` passes one
HB4xp67 of 189.8 ps.

The 3,197 hold misses left are almost all request pins into the request
entries (``xbar1_req_data`` to ``u_xbar1.g_entry[*].word``: 2,046), whose
groups arrive up to 44 ps after the registers' mean, against which the input
budgets count. The same paths are close to their setup limit, so repair left
them.

The 893 setup misses at the slow corner (placement parasitics) fall into
these groups:

=========================================================  =========  ===========
endpoints                                                  count      worst (ps)
=========================================================  =========  ===========
request entry clock-gate enables, from ``req_valid``        16         -223.9
other clock-gate enables (response, miss table), from P5   19         -212.7
``mem_req_ready`` to the request register and share heads  439        -129.9
``req_valid`` and ``req_op`` to pointer and credits        28         -121.9
response data ports ``xbar*_rsp_data``                     49         -96.4
request pins to the request entries                        236        -62.8
pipe registers (P5 valid to miss table, and others)        106        -106.2
=========================================================  =========  ===========

The first group is finding R31 of the design review. A gate's clock arrives
about 260 ps before the registers' mean and the gate needs 71.5 ps of setup,
so no pin path can meet it. The RTL was changed after this run so that the
entry gates are enabled from registers alone.

Global routing
--------------

Global routing ran four times from the same tree. Each stop below led to a
change in ``flow/global_route.tcl`` or ``flow/config.mk``, committed before the
next attempt.

=====================================  ================================================
attempt                                result
=====================================  ================================================
ten rounds, clock rules kept           8,269 horizontal and 688 vertical overflow
                                       after ten rounds, then one clock net's rule
                                       dropped (GRT-0273) and ten more rounds begun,
                                       7,081 and 336 after five of them; stopped
five rounds, 410 clock rules removed   7,534 overflow in 877 s, then GRT-0116 from
                                       the flow's later ``-end_incremental`` call
the same, flag added to that call      EST-0005: no routes left for the parasitics
                                       estimate
incremental calls skipped              EST-0005 again, after ``repair_antennas``
antenna repair skipped                 7,534 overflow, ``5_1_grt.odb`` written
=====================================  ================================================

The last attempt's report, by layer:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              860066        356082           41.40%             3 /  0 / 83
  M3             1185678        754691           63.65%             0 /  3 / 133
  M4             1035650        490462           47.36%             6 /  0 / 3533
  M5             1363420        821083           60.22%             1 /  3 / 154
  M6             1326812        590164           44.48%             5 /  0 / 3548
  M7             1433064        680281           47.47%             1 /  1 / 83
  Total          7204690       3692763           51.25%            16 /  7 / 7534

The overflow is horizontal, over the macros on either side of each logic
column and of the centre channel, most of it beside pipe 1's column (x from
220 to 290 um, y from 20 to 80 um). Each pair of data macros faces its own
3 um channel, so the wires from its pins to the column cross the macro next
to the column, where only M6 runs horizontally. Pipe 0's column shows the same
at about a quarter of the size. The placement probe of the same floorplan,
before the tree and the 13,400 hold cells, had routed with 86 overflow.

Timing at global routing, with its parasitics:

=================  =====================================================  =========
check              endpoint                                               slack
=================  =====================================================  =========
core_clk setup     ``u_xbar0.g_entry[3].u_gate.u_icg/ENA``                 -223.9 ps
fab_clk setup      ``u_csr.hrdata[5]`` D                                   +389.8 ps
core_clk hold      ``u_mem.u_share1.head_word[43]`` D (fast)               -50.3 ps
fab_clk hold       ``u_cross.mask_bundle1_q[5]`` D (fast)                  +6.2 ps
=================  =====================================================  =========

Setup TNS is -99.6 ns.

Detailed routing
----------------

A first start with five rounds was stopped in its first round, to leave time
for the rest of the flow. Because the RTL had changed by then (R31), ``make``
would have synthesized again, so detailed routing was started again from
``5_1_grt.odb`` with the flow's own step target (``do-5_2_route``) and one
round (``DETAILED_ROUTE_END_ITERATION=1`` on the command line). The round
began at 15:08 and reached 70% at 15:53, beside the CI run of the same
commit for its first half hour:

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 22602 violations.
      Completing 60% with 39056 violations.
      Completing 70% with 39056 violations.

The round was stopped unfinished, so there is no routed database from r10.

Scan order and hold margin, measured after the run
--------------------------------------------------

The clock tree stage was run again on r10's placement, in a separate build
folder and at 4 threads, with two changes that were committed after it
(7a8c89c): each chain keeps its flops but is ordered leaf net by leaf net
after the tree, and hold is repaired to 5 ps beyond the uncertainty instead
of 15 ps. Before the tree, with ideal clocks at the fast corner, no scan hop
of the placed design has less than 10 ps of hold slack and 10,074 of the
20,121 have 10 to 30 ps, so a 15 ps margin puts a delay cell on many hops
that join flops on one leaf.

===============================================  ==========  ==================  ================
figure                                           r10         leaf order, 15 ps   leaf order, 5 ps
===============================================  ==========  ==================  ================
scan hops between clock leaves                   19,395      3,183               3,183
hold endpoints before repair (with margin)       18,455      14,270              7,091
hold cells added                                 13,400      9,920               4,153
hold cells on scan inputs only                   9,404       5,928               1,246
hold cells on a scan input and logic             1,817       589                 77
setup WNS after repair                           -223.9 ps   -227.1 ps           -227.1 ps
setup TNS after repair                           -43.2 ns    -52.6 ns            -50.6 ns
hold WNS after repair (fast)                     -28.2 ps    -30.5 ps            -28.4 ps
===============================================  ==========  ==================  ================

The ordering also removed 1,988 placement buffers that had fed only scan
inputs. Setup TNS after repair came out 7 to 9 ns worse than in r10, which
was not explained before this record was written. Whether the 5 ps margin
holds after detailed routing is not known yet.

Judgement and next steps
------------------------

The clock tree, its repair and global routing now run to a saved database in
bounded time. The floorplan routes globally with 86 overflow before the tree,
but the 13,400 hold cells and the repair buffers bring it to 7,534 over the
macros beside the logic columns. The next run (r11) starts from synthesis,
because the RTL changed (R31), and carries the scan order and the 5 ps
margin. The changes that this run calls for after that are:

- Turn the macro next to each logic column so that its pins face the column.
  The wires of that macro then reach the column without crossing a macro, and
  the crossing demand on M6 over it halves.
- ``mem_req_ready`` reaches 439 endpoints in the request register and the
  share heads with a 450 ps budget. It needs either the skid buffer that
  design review R25 describes or a request register placed at the pins.
- The other clock-gate enables from P5 (response register, miss table) miss
  by up to 212.7 ps for the same reason as R31.
- Antenna repair is off. ``repair_antennas`` has a ``-jumper_only`` mode and
  an ``-allow_congestion`` flag, which were not tried.

Not run in r10: detailed routing to its end, fill, the final report, GDS,
``signoff run``, the scan shift simulation on a final netlist and the target
checks.
