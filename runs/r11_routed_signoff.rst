r11: first routed design and whole sign-off run
===============================================

A ``make signoff RECORD=1 NUM_CORES=12 SIGNOFF_JOBS=8`` on a fresh checkout
of commit 83354b2 with an empty ``build/``. It carries the RTL change of
design review R31, the scan order by clock leaf and the 5 ps hold margin
(7a8c89c), detailed routing ended after round 3 (3cf52e7) and the data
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

.. image:: ../doc/images/llc_slice_congestion.png
   :width: 600

Overflowing gcells after the five rip-up rounds of global routing in run r10,
with every pair facing its channel (7,534 overflow in total, almost all
horizontal on M4 and M6). Yellow, orange and red stand for an overflow of 1,
2 to 3, and 4 or more. The overflow lay over the macros on either side of each
logic column, where the wires from the macro pins to the column could use
only M6.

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

.. image:: ../doc/images/llc_slice_routed.png
   :width: 600

The routed design from r11's GDS (``make routed-image``): M2 grey, M3 green,
M4 blue, M5 yellow, M6 red, M7 violet.


``DETAILED_ROUTE_END_ITERATION = 3`` gives ``detailed_route -droute_end_iter
3``, which runs rounds 0 to 3. The stage took 2 h 2 min at 12 threads, with a
peak of 37.8 GB:

============  =============  ==========
round         violations     time
============  =============  ==========
pin access                   7.6 min
0             35,436         33.4 min
1             5,117          44.8 min
2             3,915          23.1 min
3             115            10.9 min
============  =============  ==========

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
               synthesized netlist. A race in the bench, mended after the run
               (below)
=============  ===================================================================

Passed: design, bench (16 runs), coverage, mutants, size, placement, grid,
macros, corners, sdc, constrained, exceptions, goals; and, with nothing left
under their rows, equiv, rtl, antenna (the kit has no antenna rules), power
(181.5 mW at TT on the workload run), ir (1.45% on VDD and 1.63% on VSS) and
parasitics. The 16 figures of the run are in ``runs/signoff.csv``, and the
worst setup and hold path of each mode and corner in
``runs/r11_worst_paths.txt`` (written by ``scripts/worst_paths.py``).

The fabric-reset failure of the gate-level run was a race in the bench. A
probe of the failing run on the final netlist showed the reset driven low at
the rising edge of 216.62 ns, ``err_irq``'s register loading 0 at the next
rising edge, 219.12 ns, and the bench's check reading ``err_irq`` at that
same edge before the register's update reached the port, while its edge count
already included the edge at which the bench drove the reset. The check now
reads the reset and the outputs on the falling edge of ``fab_clk``
(``tb/llc_slice_tb.sv``). With that bench, ``signoff run --only gatesim`` on
r11's netlists passed every run, and ``--only bench`` passed all 16 runs on
the RTL; the whole sign-off run above still shows the failure.

A second whole sign-off run on r11's database, with the configuration,
bench and pending list of commit 5a29d74 (without ``--record``, in a folder of
its own), ended SIGNOFF OPEN: 22 checks passed, none failed, and open:
routing, drc, lvs, slack, clocks, electrical.

The worst setup path at SS runs from ``u_pipe1.p4_far_valid[0]`` through a
BUFx3 to 44 loads and on to a NOR2x1 that drives 22 fF with a slew of 406 ps
(377 ps of delay) before ``u_pipe1.p5_data[37]``. A cell that weak on a wire
that long is what a repair after routing would resize; the flow repairs only
after the clock tree. The hold misses at SS and FF are scan inputs of the
memory port's write-back slots (``u_mem.u_share*.g_slot[*].data`` SI), from
flops in the pipes' P3 write data, on hops that the clock tree stage
repaired with placement parasitics.

Own checks
----------

``make own-checks`` ran after the sign-off run, on r11's final netlist and
database: 6 passed, 0 failed.

- four-state check: 3 responses and 3 fills, no unknown sample on a control
  output after reset.
- crossing test: 11 passed, 0 failed, the five fault cases caught.
- scan shift: 17 of 17 chains shift, 20,121 flops (Verilator, 348 s to
  build); the damaged copy failed on chains 3 and 16 as intended.
- target checks: starting utilization 48.0% (50 +- 3%), routed utilization
  55.4% of the rows, die aspect 2.058, SLVT 7.1% of 94,262 instances, the east
  13.12 um free of macros, halos and blockages; the damaged limits failed
  every check as intended. At the slow corner with the extracted parasitics
  the registers' clock arrivals have a mean of 667.2 ps, from 613.8 to
  784.3 ps, and the macros' a mean of 665.7 ps, from 645.6 to 723.8 ps.

``make signoff`` then ended with an error because the sign-off verdict was
not a pass. From the start of synthesis to the end of the own checks the run
took 4 h 28 min (synthesis to placement 34 min, clock tree 18 min, global
routing 13 min, detailed routing 2 h 2 min, fill to GDS 11 min, sign-off 56
min, own checks 14 min).

Judgement and next steps
------------------------

Turning the macros beside the logic columns made the design routable: global
routing went from 7,534 to 5 overflow, and detailed routing converged to 115
violations in four rounds. The scan order by clock leaf and the 5 ps margin
cut the hold cells to 3,821. What is left is timing and the last routing
violations, which the flow does not yet touch after routing. The next changes
that this run calls for:

- A repair stage on the routed database (global route incremental,
  ``repair_design`` and ``repair_timing`` at both corners with the routed
  parasitics, detailed routing of the changed nets), saved as a database of
  its own. The worst setup path at SS ends in a NOR2x1 driving 22 fF with a
  406 ps slew, the slew check lists 1,092 pins at SS, and the hold misses on
  the write-back slots' scan inputs were repaired with placement parasitics.
- More detailed routing rounds, or a routing ECO of the nets with shorts: the
  rounds after the first took 45, 23 and 11 minutes and ended with 115
  violations, 18 of them shorts.
- ``mem_req_ready`` still misses at TT (-17.8 ps into ``u_mem.mem_req_addr``);
  design review R25 describes the skid buffer that would register it.
- Hold cells on nets that also feed logic (86 drive a scan input and logic):
  a scan input that shares its net with logic can get a delay cell of its own
  at the pin, so that hold repair leaves the logic branch alone.
- Skew at three port registers (84.1 ps at SS against 50 ps): the worst,
  ``u_mem.u_share1.g_slot[3].data[107]``, is clocked at 711.4 ps against a
  mean of 627.3 ps.
