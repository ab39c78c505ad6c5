r19: the repair round on the routed base, with the buffer chain removed
=======================================================================

Run r19 took run r18's detailed route (the build's ``5_2_route.odb``, kept
as ``5_2_drt.odb``) through the repair round of ``flow/routed_repair.tcl`` at
commit 7efcb57, and then through the stage after routing, the final report
and the GDS::

    make gds ROUTED_ROUNDS=1

The round ran at 12 threads (``ROUND_THREADS`` now follows
``FLOW_ROUTE_THREADS``), and routed afresh from the guides.

Why the round changed
---------------------

Two probes on r18's detailed route decided the round's changes.

**The worst setup group is one buffer chain.** On r18's final database, STA
at SS with the final extraction lists 95 failing setup endpoints: 72 into
``u_mem.u_share1.head_word`` (worst -72.4 ps, TNS -2.29 ns), 6 more from
``head_word`` into ``job_count``, ``job_rptr`` and a skid word, and 17
crossbar outputs ``xbar0_rsp_data`` (worst -35.9 ps). Every one of the five
worst ``head_word`` paths passes seven buffers in a row, ``rebuffer34968``
to ``rebuffer30537``, each driving only the next and standing 0.3 to 2.3 um
from it; the six upstream of the last add about 95 ps (report excerpt below).
Six of them are in the tree stage's database (``4_cts.odb``) and the seventh
came with global routing's repair, so the setup repair built the chain. A
search of the whole database for runs of three or more fanout-one buffers
found 66 more, all with links of tens of microns (long wires and the scan
ports' wire buffers), and this one as the only run with every link under
5 um. ``flow/buffer_chains.tcl`` removes such runs but for the last buffer.

::

    place15127/Y (BUFx12f_ASAP7_75t_SL)        0.0876  1.1822
    rebuffer34968/Y (BUFx6f_ASAP7_75t_SL)      0.0729  1.2551
    rebuffer30572/Y (BUFx6f_ASAP7_75t_SL)      0.0172  1.2723
    rebuffer30552/Y (BUFx6f_ASAP7_75t_SL)      0.0154  1.2878
    rebuffer30545/Y (BUFx6f_ASAP7_75t_SL)      0.0152  1.3029
    rebuffer30544/Y (BUFx6f_ASAP7_75t_SL)      0.0151  1.3180
    rebuffer30538/Y (BUFx6f_ASAP7_75t_SL)      0.0159  1.3339
    rebuffer30537/Y (BUFx12f_ASAP7_75t_SL)     0.0169  1.3508
    ...
    u_mem.u_share1.head_word[12]$_DFF_P_/D                     1.6050
    slack (VIOLATED)                                          -0.0724

(``signoff run --release`` on r18, ``timing/func/SS/setup.rpt``; delay and
arrival in ns.)

**Hold repair made run r18r's setup TNS.** A probe repeated r18r's repair
on r18's route with the failing setup endpoints listed after each step
(worst slack in ps, TNS in ns, at SS, changed nets estimated from placement):

=========================  ==========  ========  ==================
step                       endpoints   TNS       worst
=========================  ==========  ========  ==================
routed, extracted          164         -4.59     -93.9
after repair_design        145         -4.19
after setup repair         69          -1.21     -70.6
after hold repair          603         -26.46    -70.6
=========================  ==========  ========  ==================

The hold repair's delay cells took crossbar entry words
(``u_xbar1.g_entry[*].word[*]/D``) from met to about -70 ps. A net that the
repair splits loses its extracted parasitics and is estimated from placement
with the platform's signal wire (32 ohm/um, against 12 to 20 on M4 to M7),
so the estimate is the likelier cause than the cells' own delay; either way
the hold repair now keeps 20 ps of setup slack (``-setup_margin 20``).
The setup repair's worst, the output ``xbar0_rsp_data[10]``, went from -19.1
to -70.6 ps on the same estimates; only the routed, extracted result tells
how much of that is the estimate.

The round
---------

From the stage's log (``5_2_round.log``; worst slack in ps, TNS in ns, flow
constraints, both corners):

======================================  ========  =========  ========  ==========
                                        setup     setup TNS  hold      slew, cap
======================================  ========  =========  ========  ==========
r18's route, extracted                  -93.94    -4.59      -26.65    483
after the chain's removal (estimated)   -93.94    -1.34
after the repair (estimated)            -70.59    -1.16      -14.10
routed afresh, extracted                -79.04    -1.72      -17.78    61
after the swaps (236 faster, 723        -38.69    -0.157     -17.78    61
slower)
final report                            -38.69    -0.567     -16.25
======================================  ========  =========  ========  ==========

- Chain removal: ``rebuffer34968`` to ``rebuffer30537``, 7 buffers, 6 removed;
  no other run matched.
- ``repair_design``: 159 slew violations, 257 buffers in 159 nets, 9 cells
  resized. Setup repair: 83 endpoints, 16 buffers, 63 cells resized
  (RSZ-0062, not all repaired). Hold repair with 20 ps of setup margin:
  3,134 endpoints within the 5 ps hold margin, 1 delay cell (RSZ-0064).
- 735 cells added, 50 resized, 16 moved by legalization, 6 removed; 1,430
  nets of changed cells routed globally in 21 s with an overflow of 7 (5 on
  M4, 2 on M6). Then the wires of the other 99,268 nets were removed, and
  100,698 nets routed in detail from their guides.
- Detailed routing, violations after rounds 0 to 7: 46,858, 7,859, 6,076,
  362, 39, 20, 20 and 0 (r18: 45,013, 7,435, 5,905, 247, 26, 10, 10, 0), in
  1 h 29 min at 12 threads, peak 44.5 GB.
- After the round the worst setup endpoint is
  ``u_xbar0.g_entry[1].word[48]/D``, and after the swaps the skid's clock gate
  enable ``u_mem.g_skid[1].u_skid_gate.u_icg/ENA`` (-38.7 ps). The worst hold
  endpoint is a scan input of a memory port slot,
  ``u_mem.u_share0.g_slot[1].data[179]/SI`` at FF (-17.8 ps).

``make gds ROUTED_ROUNDS=1`` took 1 h 47 min from r18's detailed route: the
round 1 h 41 min (of it detailed routing 1 h 29 min), the stage after routing
3.5 min, the final report 5 min.

``make check-targets`` on r19's final database: 4 passed; 8.1% of the cells
SLVT (at most 25%); routed utilization 59.3% of the rows.

Sign-off
--------

``signoff run signoff/llc_slice.toml --record -j 7`` on r19's database ended
SIGNOFF FAIL: 25 checks passed (among them ``equiv``, ``rtl``, ``gatesim``,
``lvs``, ``drc``, ``routing``, ``crossings``, ``ir``, ``power``,
``constrained`` and ``sdc``); ``rebuilt`` failed because ``views/`` still
held r18's Liberty models (2,335 and 2,562 entries differ), since replaced by
r19's; slack, clocks and electrical are open:

========================  ==========================  ==========================
item                      r18 (release run)           r19 (record run)
========================  ==========================  ==========================
setup at SS               -72.4 ps, 98 endpoints      -38.7 ps, 32 endpoints,
                                                      TNS -0.146 ns
output setup at SS        -28.5 ps, 9 endpoints       -14.4 ps, 5 endpoints
hold at FF                -26.7 ps, 83 endpoints      -17.8 ps, 10 endpoints
hold at TT                -5.9 ps, 3 endpoints        passes
port register skew, SS    108.4 ps                    109.9 ps
clock slew at TT          177.0 ps on 3 pins          183.3 ps on 4 pins
slew over 0.32 ns at SS   483 pins                    59 pins
capacitance               none                        2 hold cell outputs
========================  ==========================  ==========================

The worst setup path now runs from ``u_mem.u_share1.head_word[39]`` to the
skid's clock gate enable ``u_mem.g_skid[1].u_skid_gate.u_icg/ENA``; the
worst hold path is a scan hop from ``u_xbar0.g_entry[2].word[321]`` into
``u_mem.u_share0.g_slot[1].data[179]/SI``. The two capacitance misses are
delay cells of the hold step at global routing (``hold38283``,
``hold38118``), whose loads grew in the new route.

Views and checks on r19: ``make base-views`` and ``make check-views`` (152 of
152 arcs; largest clock-to-output difference at 10 fF -5.36 ps at SS and
-6.39 ps at FF); ``make own-checks`` with the revision r19e: 11 passed, 0
failed.
