r17: the tree stage without the logic change, and the routed database with its patches
======================================================================================

Run r17 took the detailed placement of run r16 (same RTL, floorplan and
placement scripts) through the clock tree stage at commit d79f433 and through
global routing, detailed routing, the stage after routing and the GDS at
commit 502d9c2, with ``NUM_CORES=12`` from global routing on (the tree stage
ran at 8 threads in a work folder of its own and its database was copied into
the build). Against r16 it changes three things:

* the scan chain reorder of the tree stage moves only the scan-only part of a
  chain's path to ``scan_out`` (design review R44);
* the tree stage's and global routing's timing repair runs without pin swaps
  and gate cloning (``SKIP_PIN_SWAP``, ``SKIP_GATE_CLONING``), set when the
  cause of R44 was not yet known;
* the stage after routing extracts in a process of its own, so that the
  database keeps the detailed router's patches (design review R45).

Finding the logic change
------------------------

Sign-off's ``equiv`` check, run on databases that the tree stage saved
between its steps (``POST_CTS_SAVE``), each with ``--only equiv``:

=====================================  ==========================================
database                               registers whose next state differs
=====================================  ==========================================
r16, detailed placement                0
r16, after the scan reorder            178 (the same as on r16's routed database)
r17, after the scan reorder            0
r17, after the gate balance            0
r17, tree stage's result               0
=====================================  ==========================================

``rtl`` on r17's database after the gate balance passed as well (r16's
routed database: 303 registers and 2 outputs), so all of r16's ``rtl``
differences came from the same fault.

The fan-in cone of ``u_pipe0.back_cancel`` in the two databases differed in
one pin: ``_111130_`` (XOR2x2) input B, driven through buffers by
``u_pipe0.g_entry[2].addr[15]`` before the reorder and by
``u_mem.g_skid[0].word[174]`` after it. ``u_pipe0.g_entry[2].addr[15]`` was
the last flop of chain 5 and drove ``load_slew23496``, which fed both the
five wire buffers to ``scan_out[5]`` and that XOR gate.

Lost patches
------------

r16's routed database (``5_2_route.odb``) written as DEF holds 184,664
patches (``RECT`` in routing statements); the database after the stage after
routing and every later one hold 17. Loading the routed database, swapping a
cell's master and writing it kept all 184,664; running ``extract_parasitics``
and writing it left 17. With the extraction in a child process, the stage
after routing rerun on r16's routed database (work folder of its own, 4
threads) made the same swaps as before (304 to a faster, 1,187 to a slower
threshold voltage; 467 slew and capacitance violations) and its final DEF
holds 184,664 patches. ``signoff run --only drc,lvs`` on that GDS: ``lvs``
passed all items.
The GDS DRC of that rerun was stopped after 77 of its 134 windows, to leave
the memory to r17's detailed routing. In those windows the deck's raw
markers held 18 of V1.M2.EN.2, 3 of M2.S.6, 3 of M2.S.2 and 2 of M4.S.2 (r16,
134 windows: 36,598, 536, 2 and 6), none of M3.S.6 (r16: 3,415), before
sign-off's sorting of markers by window; it is no sign-off figure.

Stage times
-----------

=======================================  ============  ===================
stage                                    elapsed       peak memory
=======================================  ============  ===================
clock tree and its repair (8 threads)    21 min 42 s   2.8 GB
global routing, setup repair, hold step  28 min 28 s   4.9 GB
detailed routing (12 threads)            1 h 54 min    42.9 GB
stage after routing                      3 min 46 s    3.1 GB
final report                             4 min 4 s     4.0 GB
=======================================  ============  ===================

Clock tree
----------

The tree is r16's (the same placement and tree settings); the balance step
and the input delay cells did the same. The repair without pin swaps and
cloning ended 7.4 ps worse in setup than r16's.

::

    post_cts: core_clk mean insertion delay at slow: 613.6 ps
    post_cts: core_clk mean insertion delay at fast: 370.1 ps
    post_cts: repair added 3604 instances
    worst slack max -53.02
    worst slack min -24.16
    tns max -796.85

Global routing
--------------

The first route overflowed by 15 (7 on M4, 1 on M5, 7 on M6; r16: 14). The
repair and the hold step ended at setup -37.25 ps (TNS -0.566 ns) and hold
-2.84 ps (r16: -38.1 ps, -0.283 ns, -8.9 ps); the hold step put 2,575 delay
cells at 2,542 pins in its first pass and 166 more in its second.

Detailed routing
----------------

Violations after rounds 0 to 7: 45,013, 7,435, 5,905, 247, 26, 10, 10 and 0
(r16: 44,929, 7,464, 6,106, 384, 50, 10, 10, 0). The final DEF holds 184,769
patches.

After routing
-------------

``flow/post_route.tcl`` on the extracted routed design (worst slack in ps,
TNS in ns, from the stage's log):

=======================  ==========  ==========  ==========
                         setup       setup TNS   hold
=======================  ==========  ==========  ==========
routed                   -93.94      -4.59       -26.65
after 312 faster swaps   -72.42      -2.64       -26.65
after 915 slower swaps   -72.42      -2.64       -26.65
final report             -72.43      -2.86       -24.40
=======================  ==========  ==========  ==========

483 pins miss the slew or capacitance limit before and after the swaps. The
hold swaps did not move the worst hold endpoint, whose path has no cell with
30 ps of setup slack.

Sign-off
--------

``signoff run signoff/llc_slice.toml --record -j 8`` on r17's routed database
(commit 502d9c2 with the pending rows of r16) ended SIGNOFF FAIL: 24 checks
passed, among them ``equiv``, ``rtl``, ``gatesim``, ``lvs``, ``bench``,
``mutants``, ``coverage``, ``crossings``, ``ir`` and ``power``. ``routing`` and
``drc`` passed every item of their own (0 router violations; 0 markers beyond
the stock rules in 134 of 666 windows, 76,648 markers in 15 stock rules) and
failed only because their r16 pending rows named nothing that fails; those
rows are dropped. Open, with rows in ``signoff/pending``:

::

    fail setup/func/SS: -0.072426 ns, u_mem.u_share1.head_word[39] to head_word[12]; 98 of 46037 endpoints miss, by 2.501 ns in all
    fail output_setup/func/SS: -0.028473 ns, u_xbar0.rsp_data[3] to xbar0_rsp_data[3]; 9 of 991 endpoints miss
    fail hold/func/TT: -0.005852 ns, u_pipe1.evict_set[0][0] to u_mem.g_skid[1].word[182]/SI; 3 endpoints
    fail hold/func/FF: -0.026651 ns, u_xbar0.p5_rsp_data[233] to u_mem.u_share0.g_slot[1].data[206]/SI; 83 endpoints
    fail port_skew/func/SS/core_clk: 0.10842 ns (at most 0.05), u_pipe0.p4_data[23]/CLK at 0.7003, mean 0.5919; 105 of 7309 port registers over
    fail slew/func/TT (clocks): 176.99 ps (at most 60), u_pipe0.fill_q_data[98]/CLK; 3 of 21405 pins over
    fail slew/func/SS (electrical): 483 pins over; worst u_xbar1.g_entry[7].word[175]/SI 0.5075 ns (at most 0.32)

Figures: die 63,007.6 um2, 101,013 placed cells, cell area 15,855.5 um2,
wire length 1,407,656 um, IR drop 1.71%, power 184.9 mW, read-hit latency
7 cycles. The base's views (``make base-views check-views``) were written
again from this database: 152 of 152 arcs a corner agreed, within 0.00 ps
with no load and 5.37 ps (SS) at 10 fF.
