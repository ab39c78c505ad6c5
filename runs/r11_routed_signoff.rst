r11: first routed design and whole sign-off run
===============================================

A ``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=8`` on a fresh checkout
of commit 83354b2 with an empty ``build/``. It carries the RTL change of
design review R31, the scan order by clock leaf and the 5 ps hold margin
(7a8c89c), detailed routing limited to three rounds (3cf52e7) and the data
macros beside each logic column turned to face it (83354b2). A second
checkout of 3cf52e7, with the old orientations, ran beside it through global
placement for the comparison below and was then stopped.

Floorplan: macros beside the columns
------------------------------------

One-pass global routes of each placed design (``3_3_place_gp.odb``, 2
threads, 25% layer adjustment on M2 and M3, 10% on M4 to M7, no rip-up
rounds):

==========================  ==============  ==============
figure                      every pair      macros beside
                            facing its      the columns
                            channel         facing them
==========================  ==============  ==============
total overflow              21,397          17,387
horizontal overflow         2,757           568
M4                          1,513           319
M6                          1,087           140
M3 (vertical)               11,722          11,271
global placer's overflow    147.1           139.0
==========================  ==============  ==============

The vertical overflow of a one-pass route is removed by the rip-up rounds
(run r10); the horizontal overflow over the macros was what those rounds left.
The run went on with the turned macros.

Clock tree and repair
---------------------

=============================================  ==================================
figure                                         r11
=============================================  ==================================
balancing buffers ahead of early gates          86, in 6 rounds
gated group means against ungated (slow)        587.9 to 644.4 ps, 594.8 ps
mean insertion, ``core_clk`` slow / fast        600.8 / 360.7 ps
mean insertion, ``fab_clk`` slow / fast         292.6 / 176.2 ps
scan hops between clock leaves                  19,438 before, 3,138 after ordering
buffers removed after ordering                  2,086
setup WNS before / after repair (slow)          -224.85 / -122.32 ps
setup TNS after repair                          -39.8 ns
hold WNS before / after repair (fast)           -80.02 / -34.80 ps
hold insertions (RSZ-0032)                      1,033
HB delay cells after repair                     3,821 (r10: 13,400)
of them on scan inputs only / on SI and logic   1,190 / 86 (r10: 9,404 / 1,817)
instances added by repair                       3,823
stage time                                      1,071 s
=============================================  ==================================

Global routing
--------------

Five rip-up rounds, 13 minutes at 12 threads (r10: 7,534 overflow in 14
minutes):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              860250        311450           36.20%             0 /  0 /  0
  M3             1185678        565373           47.68%             0 /  0 /  0
  M4             1035629        355678           34.34%             1 /  0 /  4
  M5             1363420        468037           34.33%             0 /  0 /  0
  M6             1326812        359237           27.08%             1 /  0 /  1
  M7             1433064        109017            7.61%             0 /  0 /  0
  Total          7204853       2168792           30.10%             2 /  0 /  5

Timing at global routing, with its parasitics:

=================  =====================================================  =========
check              endpoint                                               slack
=================  =====================================================  =========
core_clk setup     ``u_pipe0.g_entry[1].u_entry_gate.u_icg/ENA``           -147.0 ps
fab_clk setup      ``u_csr.hrdata[3]`` D                                   +341.6 ps
core_clk hold      ``u_xbar0.g_entry[7].word[38]`` D (fast)                -47.3 ps
fab_clk hold       ``u_csr.info_addr_q[25]`` SI (fast)                     +9.0 ps
=================  =====================================================  =========

Setup TNS is -50.4 ns. Read again on ``5_1_grt.odb`` with placement
parasitics at the slow corner, the worst path starts at ``mem_req_ready``
(-122.3 ps to ``u_mem.u_share1.head_word[43]``): after the port's 450 ps the
pin reaches the share's head step through an OR, an OA211, a NAND and a
buffer to 39 loads. The worst clock-gate path (-102.1 ps) starts at
``u_pipe0.p5_valid[0][96]`` and passes one HB4xp67 hold cell of 177.1 ps
before it forks to an inverter and to the scan input of
``u_mem.u_share0.g_job[5].word[11]``: hold repair delayed the whole net for
the sake of the scan hop. 86 of the HB cells drive a scan input and logic.
The hold misses left after repair (-34.6 ps) are request pins into the
request entries (``u_xbar0.g_entry[0].word[46]`` D), as in r10.

Detailed routing
----------------

``DETAILED_ROUTE_END_ITERATION = 3`` gives ``detailed_route -droute_end_iter
3``, which runs rounds 0 to 3. The stage took 2 h 2 min at 12 threads, with a
peak of 37.8 GB:

=======  =============  ==========
round    violations     time
=======  =============  ==========
pin access               7.6 min
0        35,436         33.4 min
1        5,117          44.8 min
2        3,915          23.1 min
3        115            10.9 min
=======  =============  ==========

The 115 left after round 3, by type and layer:

::

  Viol/Layer          M1     M2     M3     V3     M4     M5
  CutSpcTbl            0      0      0      1      0      0
  EOL                  0      6      1      0      0      0
  Metal Spacing        0      1     30      0      1      0
  Recheck              1     13     13      0      2      0
  Short                0      6      8      0      3      1
  eolKeepOut           0     18      6      0      4      0

Round 0 of r10, on a global route with 7,534 overflow, had 39,056 violations
at 60% after 35 minutes at 8 threads.

Fill, final report and GDS
--------------------------

Fill cells took 37 s, fill 21 s, the final report 8 min 47 s and the GDS
merge 31 s. The flow's own final report (``6_report.log``, one SPEF read for
both corners) gives setup -196.2 ps at the slow corner (``u_pipe1.p5_data[37]``
D) and hold -67.1 ps (``u_mem.u_share1.g_slot[2].data[209]`` SI).

Sign-off
--------

``signoff run signoff/llc_slice.toml --record`` on the routed design took 56
minutes at 8 jobs. Its verdict was SIGNOFF FAIL: 13 checks passed, 7 failed
and 9 were open. All 7 failures were pending rows written before any routed
design existed, whose checks then passed (equiv, rtl, antenna, power, ir,
parasitics, record); sign-off fails a pending row with nothing under it. Those
rows were removed after the run. Two open checks needed entries in
``signoff/llc_slice.toml`` rather than a design change, and each passed when
run again alone on this run's database with the entries added
(``--only structure`` and ``--only crossings``, each with its own ``--out``):

- structure: 35 inputs are unread, as the specification has it
  (``xbar*_req_addr[4:0]``, ``ahb_htrans[0]``, ``ahb_hwdata[31:8]``); they are
  now listed under ``[[allow]]``.
- crossings: the 584 crossings between ``core_clk`` and ``fab_clk`` had no
  ``[[crossing]]`` entry. The six handshake levels are now listed as
  synchronisers and the way-mask and error bundles as qualified data.

The checks that stay open, with their figures, are in ``signoff/pending``:

=============  ===================================================================
check          result on r11
=============  ===================================================================
slack          setup -196.2 ps at SS (1,258 endpoints, -65.9 ns in all), -17.8
               ps at TT, +51.8 ps at FF; output setup -141.8 ps at SS; hold -67.1
               ps at SS, -44.2 ps at TT, -48.2 ps at FF. Shift mode meets setup
               at every corner (+256.3 ps at SS) and has the same hold misses
clocks         port-register skew 84.1 ps at SS and 57.5 ps at TT (limit 50)
electrical     slew over 0.32 ns on 1,092 pins at SS; one flop output over its
               capacitance limit
routing        85 rule violations and 18 shorts
drc            2 markers of M4.S.1 at (87.78, 55.09) um
lvs            7 shorts
gatesim        ``test=fab_reset`` fails on the final netlist from every start
               (``err_irq`` is 1 during a fabric reset); it passes on the
               synthesized netlist
=============  ===================================================================

Passed: design, bench (16 runs), coverage, mutants, size, placement, grid,
macros, corners, sdc, constrained, exceptions, goals; and, with nothing left
under their rows, equiv, rtl, antenna (the kit has no antenna rules), power
(181.5 mW at TT on the workload run), ir (1.45% on VDD and 1.63% on VSS) and
parasitics. The 16 figures of the run are in ``runs/signoff.csv``, and the
worst setup and hold path of each mode and corner in
``runs/r11_worst_paths.txt`` (written by ``scripts/worst_paths.py``).

The worst setup path at SS runs from ``u_pipe1.p4_far_valid[0]`` through a
BUFx3 to 44 loads and on to a NOR2x1 that drives 22 fF with a slew of 406 ps
(377 ps of delay) before ``u_pipe1.p5_data[37]``. A cell that weak on a wire
that long is what a repair after routing would resize; the flow repairs only
after the clock tree. The hold misses at SS and FF are scan inputs of the
memory port's write-back slots (``u_mem.u_share*.g_slot[*].data`` SI), from
flops in the pipes' P3 write data, on hops that the clock tree stage
repaired with placement parasitics.
