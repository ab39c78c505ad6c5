r08: floorplan against routing demand
=====================================

Run r07 stopped in global routing with 773,717 overflow. This run looks for
the cause at global placement, where a floorplan change costs about 20
minutes, and judges each change by a one-pass global route of the placed
database (``global_route -allow_congestion -congestion_iterations 0``, layer
adjustment 0.25 on M2 to M7, about a minute on 4 threads). All variants use the
netlist of commit 77b4248 (79,243 cells, 20,121 flops, eight request entries
per pipe) and the flow's settings of that commit, with the changes named
below.

Cause
-----

The congestion report of the first floorplan (V0) puts almost all overflow
in the middle 140 um of the die, over the inner data macros, the single logic
column between the pipes and the north band under the crossbar pins, which
stood crowded at the centre. M3 was at 111% and M5 at 83%, while the outer
data macros were nearly free. A count of flops by band showed why:

=========================  =====  ===========  =====
flops                      south  data row     north
=========================  =====  ===========  =====
``u_mem.u_share*``         3,091  47           258
``u_pipe0.p*`` (P2 to P6)  586    656          1,685
``u_xbar0.rsp_data``       101    98           57
``u_xbar1.rsp_data``       143    11           102
=========================  =====  ===========  =====

The plan's 22.84 um south band, meant for the read side of the pipes (the
read pins are at the macros' lower end), drew parts of the pipes' read and
merge registers and even the crossbar response registers south, while their
inputs from the request buffers and outputs to the crossbar pins are north.
Those buses then crossed the 88 um data row, and the only row of cells across
it was the central column, shared by both pipes.

Variants
--------

======  ============================================================  =========  ==========  ======  ======
run     change from V0                                                overflow   wirelength  M3      M5
======  ============================================================  =========  ==========  ======  ======
V0      none (24 um south band, one central column, pins at centre)   707,756    2.47 mm     111.4%  82.7%
V1      south band 14 um, data row 10 um lower                        391,421    2.19 mm     91.5%   67.3%
V2      V1 at placement density 0.65 instead of 0.60                  424,127    2.02 mm     86.6%   59.9%
V4      one logic column per pipe, crossbar pins spread, 24 um band   487,086    2.39 mm     98.3%   82.1%
V5      V4 with the 14 um south band                                  193,522    2.07 mm     78.6%   64.6%
V6      V5 with the data macros mirrored so the read pins face north  243,533    2.13 mm     82.1%   67.4%
V7      V5 with a 13 um wire-only channel between the pipes, and      98,389     1.97 mm     68.5%   60.7%
        the core 12.42 um wider (357.966 x 172.8 um)
V8      V7 with 15 um kept clear for the revision strip, which        105,600    1.96 mm     68.8%   59.7%
        leaves an 11.18 um centre channel
======  ============================================================  =========  ==========  ======  ======

.. image:: ../doc/images/llc_slice_placed.png
   :width: 600

The placed design of V8 (``make flow-image``), with every pair of data macros
facing its own channel.

Overflow is the total over M2 to M7 in gcell units (GRT-0096), wirelength the
router's total (GRT-0018). The band densities after placement were 48%, 52%
and 58% (south, column, north) in V0, and 36%, 55% and 56% in V5.

V5 placed two pairs, a 12.53 um logic column and two pairs in each pipe's
half, with 0.54 um between pairs that stand back to back, and a 14 um south
band. flow/pins.tcl centres each pipe's crossbar pins over its half at
0.24 um a pin and the memory pins at 0.144 um. V6 was not kept: moving the
read pins north shortened the read buses but lengthened the write buses and
the address, and overflow rose. The floorplan check passes all 19 items on
V5 (starting utilization 51.3%).

The congestion picture of V5 (``flow/congestion_image.py`` on the report of
its one-pass route) put the rest of the overflow over the four pairs between
the two columns, vertical on M5 and M7. That is where the memory port at the
centre of the south band trades fills and write-backs with both pipes, and
over macros only M5 and M7 run north and south. V7 adds a wire-only channel
there, taken from 230 more sites of core width, and the aspect becomes 2.07.

The floorplan check then failed V7's east strip. The wider core and the
channel's rows give 27,163 um2 of rows, one eleventh of which needs a 14.29 um
strip, and V7 still kept the first core's 13.12 um clear, so pipe 1's last
data macro and its tag stood in the strip. V8 keeps 15 um clear, which
narrows the centre channel to 11.18 um. V8 is kept: the check passes all 19
items (strip 14.31 um, starting utilization 47.9%), and so do the placed
database's gate and the bad cases, which fail as they should.

What remains
------------

V8 still overflows by 105,600 in one pass, two thirds of it on M3. The clock
tree, global routing with its rip-up rounds and detailed routing follow in
the next run. Not tried here: a lower layer adjustment and routability
settings of the placer.
