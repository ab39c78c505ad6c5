r09: clock tree and global routing on the two-column floorplan
==============================================================

A clean ``make gds NUM_CORES=8`` of commit 335181b, with the floorplan of
run r08 V7 (which still kept only 13.12 um for the revision strip; the
committed floorplan is V8, see r08). It ran synthesis, floorplan, placement,
the clock tree with its repair and global routing. Detailed routing had not
ended when this record was written, so there is no routed database, GDS or
whole sign-off run from it.

Placement
---------

A run continued from r08 V7's placement failed in detailed placement
(DPL-0036 on 186 instances). repair_design
had put long-wire buffers (``wire26517`` and others, BUFx6f) at the middle of
the wires that cross the centre channel, about 35 um from the nearest row that
the hard blockage left open. ``flow/detail_place.tcl`` now turns that blockage
soft before legalization, so they are placed in the channel's own rows. The
hook was committed (b51987b) while this run was in global placement, and the run's
detailed placement used it (the flow reads its settings at every stage).

Clock tree
----------

===============================================  ==================  ==================
figure                                           slow                fast
===============================================  ==================  ==================
``core_clk`` mean insertion delay (registers)    582.6 ps            351.3 ps
``fab_clk`` mean insertion delay                 286.5 ps            180.3 ps
macro clock pins, latest arrival                 634 to 656 ps
``core_clk`` latency range (report_clock_skew)   265.1 to 688.6 ps
===============================================  ==================  ==================

The 22 macro clock pins hang on twins of the nearest register-tree leaf (4.7
to 22.2 um away) and arrive within the registers' spread. The tree builder
treats the 193 clock gates as sinks of a tree of their own and builds each
gated group below its gate. Measured with placement parasitics, the mean
arrival of the gated groups runs from 510.9 ps (``u_mem.u_share0.g_slot[3]``
data) to 669.5 ps (``u_pipe0.g_entry[4]``), against 628.8 ps for the 8,671
ungated flops. The obsolete ``-balance_levels`` flag (CTS-0132) changed
nothing, and was dropped.

Repair after the tree
---------------------

The constraints are read again after the tree, so every port budget counts
from the mean arrival above, and ``scan_en`` no longer starts setup checks
(r07 had 21,769 failing endpoints, most of them scan enable pins).

=====================  =======================  ===================================================
figure                 before repair            after repair (828 s)
=====================  =======================  ===================================================
setup WNS, both         -376.7 ps                -226.7 ps, ``u_xbar0.g_entry[6].u_gate.u_icg/ENA``
corners
setup TNS              -56.4 ns                 -57.5 ns
setup endpoints        671
hold WNS               -155.2 ps                -83.3 ps, ``u_mem.mem_req_addr[26]`` SI
hold endpoints         18,209
hold buffers                                    13,546 (RSZ-0032)
=====================  =======================  ===================================================

Worst paths after repair, read again on 4_cts.odb at the slow corner with
placement parasitics (110,963 instances):

=================  =====================================================  =========
check              path                                                   slack
=================  =====================================================  =========
core_clk setup     ``xbar0_req_valid`` to ``u_xbar0.g_entry[6]`` gate      -226.7 ps
                   enable
fab_clk setup      ``ahb_hwdata[1]`` to ``u_csr.hrdata[2]``                +410.4 ps
core_clk hold      ``u_mem.mem_req_addr[26]`` scan input                   -83.3 ps
fab_clk hold       ``u_csr.info_addr_q[19]`` scan input                    +41.7 ps
=================  =====================================================  =========

The worst setup path is finding R25 of the design review: ``req_valid``
drives the request entries' clock-gate enables, and a gate's clock arrives
about 300 ps before the registers' mean, against which the 650 ps port budget
is counted. The fast corner was not read again here.

The hold misses are mostly scan hops between gated groups whose clocks arrive
up to 160 ps apart. The 13,546 hold buffers are the cost of the gated branch
imbalance, and they add to the congestion. Balancing the gated groups (delay
ahead of the early gates) is the next change to the tree.

Global routing
--------------

Pin access took 746 s on 8 threads. The first pass overflowed, and FastRoute
ran its rip-up rounds single-threaded at 2 to 6 minutes a round. After nine
rounds it took the non-default rules off eight clock nets (GRT-0273) and began
another ten rounds, and after those a third set (09:14, 100 minutes after the
stage began). The report after five rounds of the second set still listed
20,000 overflowing gcells, the most it lists, with 38,125 overflow in them.
The stage had not ended when this record was written, so there is no final
overflow figure, no timing at global route and no detailed routing from this
run.

Judgement and next steps
------------------------

The rip-up rounds do not remove an overflow of this size in useful time, so
the next runs must start with less. Three causes are known from this run and
r08: the 13,546 hold buffers (about 14% more instances, mostly in the north
band where the overflow is), the remaining vertical demand over the four
inner pairs, and the crowding under each pipe's pins in the north band.
Balancing the gated clock groups should remove most of the hold buffers and
is the first change to make, judged by the hold buffer count after the tree
and a one-pass global route of the tree's database.
