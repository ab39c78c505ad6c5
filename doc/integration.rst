Integration notes
=================

``llc_slice`` is a hard block with 22 SRAM macros, delivered in two
revisions. The base goes to the chip's trial assembly, and the revision
``llc_slice_rev``, whose east edge moves in by the strip, goes to tapeout.
The outlines are derived in `Specification and plan <plan.rst>`_.

========================  ======================  ==========================
revision                  die (um)                core (um)
========================  ======================  ==========================
``llc_slice``             360.126 x 174.960       1.08 to 359.046 by 1.08
                                                  to 173.88
``llc_slice_rev``         346.140 x 174.960       1.08 to 345.060 by 1.08
                                                  to 173.88
========================  ======================  ==========================

The revision's east edge is 13.986 um (259 placement sites) further west, the
width that removes one eleventh of the base's free placement area, computed
from the base's database by the revision's edge stage (runs r11e, r16e and
r18e all found 13.986 um). The ports
and their protocols are specified in `Interface <interface.rst>`_.

Pins
----

Each interface group sits on one edge, so that the slice's data flow runs from
the crossbar in the north to the memory side in the south.

=====  ==========================================================  =====  ========================
edge   groups, in order                                            pins   layer
=====  ==========================================================  =====  ========================
north  ``xbar0_`` request and response, ``xbar_`` fence            1,282  M5, five tracks a pin
       acknowledgement and link at the centre, ``xbar1_``                 (0.24 um) in each
       request and response, from west to east                            pipe's group
south  ``mem_`` request, ``mem_`` fill, ``mem_link_up``, centred,  594    M5, eight tracks a pin
       from west to east                                                  (0.384 um), 228.1 um
east   ``ahb_`` inputs, ``ahb_`` outputs, ``err_irq``, level with  83     M4, two tracks a pin
       the south band, from north to south
west   ``core_clk`` at mid height, then ``fab_clk``, resets and    39     M4, four tracks a pin
       scan, from north to south
=====  ==========================================================  =====  ========================

Inside a group the pins follow the port tables of `Interface
<interface.rst>`_, and bits of a bus follow their index. The LEF abstract
gives the coordinates of each pin. North, south and west pins have the same
coordinates in both revisions. East pins keep their order and move west with
the edge.

The crossbar ports on the north edge are budgeted at 650 ps of input and
output delay because the chip's wires to the crossbar span the die. The memory
port is budgeted at 450 ps and the AHB port and ``err_irq`` at 1.25 ns of the
``fab_clk`` period. The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a
10 fF load, with minimum delays of 0 ps, and every budget counts from the mean
clock arrival at the block's registers. Every crossbar output comes straight
from a register on the ungated clock, and every crossbar and memory data
input goes straight into one. The memory request outputs come from a
multiplexer of two registers with registered selects, and
``mem_req_ready`` passes two gates before its registers (design review R35).

The crossbar must return a response credit within three cycles for the full
read rate of 32 bytes per cycle per pipe, and it must not select slices by
``addr[24:19]``, which the slice's set hash uses (`Interface
<interface.rst>`_).

Clocks and resets
-----------------

==============  =========================================================================
signal          what the chip must provide
==============  =========================================================================
``core_clk``    1.0 GHz, 30 ps setup and 10 ps hold uncertainty
``fab_clk``     400 MHz, asynchronous to ``core_clk``, 75 ps setup and 10 ps hold
                uncertainty
``core_rst_n``  active low, asserted and released in step with ``core_clk``
``fab_rst_n``   active low, asserted and released in step with ``fab_clk``
``scan_en``     0 in functional mode, 1 in shift mode with both clocks at 100 MHz
==============  =========================================================================

The clock tree's insertion delay, from the clock pin to the sinks, is given
by the committed timing models of the base's routed design, run r24 (their
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, rising edge):

==============  ==================  ==================
clock           SS                  FF
==============  ==================  ==================
``core_clk``    556.0 to 780.5 ps   344.4 to 531.4 ps
``fab_clk``     217.1 to 228.9 ps   141.9 to 150.0 ps
==============  ==================  ==================

On r24's routed database at SS (extracted parasitics, ``make
check-targets``) the core registers' clock arrives between 631.2 and 848.6 ps,
678.5 ps on average, and the macros' between 655.9 and 699.7 ps; the late end
comes from gated groups. The macros' clock pins hang on the register
tree, so the chip sees one insertion delay for each clock. The revision's
models give its own figures (see Revision below).

The slice registers ``core_rst_n`` twice before use and then clears its tag
arrays, so ``xbar_link_up`` and ``mem_link_up`` rise no later than 80
``core_clk`` cycles after the release. The AHB port takes a transfer in the
first ``fab_clk`` cycle after ``fab_rst_n`` releases. The two resets may be
asserted independently, and the two clocks may run at any ratio. At power-up
the resets must be low together for the time that `Interface
<interface.rst>`_ gives.

The slice has 17 scan chains, 16 in the core domain on ``scan_in[15:0]`` and
``scan_out[15:0]`` and one in the fabric domain on bit 16. The chains are
stitched by placement, and the hand-off netlist shows their order.

Power
-----

The block's supply pins are its M8 straps (``VDD`` and ``VSS``), 1.6 um wide
and 1.6 um apart, one pair every 10.8 um across the core (base, run r24).
The revision's views in ``views/llc_slice_rev`` are still those of run r20e,
on the former grid with a pair every 21.6 um. Signals
inside the block use M1 to M7, so the chip can route over the block on M9
and in the 6 um between pairs of M8 straps.

The specification allows 3% of static IR drop per rail, from the chip's supply
to each cell, and holds the block to 1.5% of it from its M8 pins, taking 4 mW
per data macro and 2 mW per tag or valid macro. The chip's grid must deliver
the supply to the M8 pins within the other 1.5%. The macros alone draw 76 mW,
about 1.3 W/mm2 over the block. Sign-off reads 1.25% of the supply on VDD
and 1.20% on VSS at TT on the routed base of run r24, within the block's
share. The revision of run r20e, on the former grid, has no figure against
it. These are estimates, because the macros' power is the
specification's figure and their models are typical only.

Hand-off views
--------------

``make views`` writes the hand-off views of both revisions into
``build/views/llc_slice`` and ``build/views/llc_slice_rev``, each from its own
routed database, and checks both timing models of each against the block
(``make base-views`` with ``make check-views``, and ``make rev-views`` with
``make rev-check-views``, do one revision). The LEF, the timing models and the
pin order are also committed in ``views/llc_slice`` and ``views/llc_slice_rev``
(``make views-update`` copies them there), and sign-off fails when a committed
view differs from the one just built. Each small view names its generator in
its first line.

========================  ==========================================================
file                      contents
========================  ==========================================================
``llc_slice.gds``         full layout with the kit's standard-cell layouts merged
``llc_slice.lef``         abstract with the outline, pins, M1 to M7 obstructions and
                          the M8 supply pins
``llc_slice_slow.lib``    timing model at the SS corner (0.63 V, 100 C)
``llc_slice_fast.lib``    timing model at the FF corner
``llc_slice_pins.csv``    every pin with its edge, layer and rectangle, in order of x
                          on the north and south edges and of y on the others
``llc_slice.v``           flat Verilog netlist with scan inserted
``llc_slice.spef``        extracted parasitics, one extraction for both corners, since
                          the kit has one set of rules
``llc_slice.sdc``         the flow's final constraints: the ``func`` clocks and port
                          budgets, with ``scan_en`` left free
========================  ==========================================================

Each timing model is written by OpenROAD's ``write_timing_model`` in a session
that loads its corner alone, with the clock tree propagated. The constraints
that it reads are the final ones without the ports' driving cells, because the
tool counts a driving cell into every arc, while at the chip the block's clock
and inputs are driven by the chip's own cells. The models hold no derate and
no clock uncertainty, so the chip's constraints must add both. The clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs give the insertion
delay of the block's tree, and every setup, hold and clock-to-output arc counts
from the block's clock pin.

A clock-to-output arc is a table over the load of the chip's net. It takes the
block's wire from the output's driver to the pin as the pin's capacitance,
which the chip's timer adds to that load, but it leaves out the wire's
resistance. With no load outside the block the models equal the block's own
timing, and at 10 fF they read up to 10.4 ps (SS) and 14.6 ps (FF) under it on
run r11v, most on ``mem_link_up`` and the AHB read data. Setup at the chip's
end of those outputs is therefore optimistic by up to that figure.

``make check-views`` compares each model with the block at the model's corner
and parasitics, on the first, middle and last port of each interface group and
the ports with the largest setup, hold and clock-to-output. Setup and hold and
the clock-to-output with no outside load may differ by 0.5 ps, the Liberty
file's rounding, and the clock-to-output at 10 fF by 16 ps.

The largest differences on the routed database of run r24, whose views are
committed, each over the arcs of the sample, were these (the model less the
block; ``make base-views check-views``). Run r11v's models, on older RTL,
read -8.53 and -12.25 ps at 10 fF.

======  ===================  ===================  =======================
corner  setup and hold       clock-to-output,     clock-to-output, 10 fF
                             no load
======  ===================  ===================  =======================
SS      0.00 ps (72 arcs)    0.00 ps (40 arcs)    -4.11 ps (40 arcs)
FF      0.00 ps (72 arcs)    0.00 ps (40 arcs)    -4.64 ps (40 arcs)
======  ===================  ===================  =======================

The revision's views are written from its own routed database by ``make
rev-views`` and committed in ``views/llc_slice_rev``. On run r18e's routed
revision (``make rev-views rev-check-views``) the models agree with the block
within 0.00 ps on setup, hold and clock-to-output with no load (152 of 152
arcs at each corner), and within -5.39 ps (SS) and -6.41 ps (FF) at 10 fF.
The revision's insertion delays (rising edge) are:

==============  ==================  ==================
clock           SS                  FF
==============  ==================  ==================
``core_clk``    505.3 to 695.1 ps   315.7 to 460.5 ps
``fab_clk``     219.4 to 229.8 ps   143.7 to 150.8 ps
==============  ==================  ==================

The revision's tree is the base's with the clock buffers of the strip moved
and the nets rerouted, so its latest arrival is 8.0 ps (SS) later than the
base's.

The kit has no layout for its SRAM macros, so they stand in the GDS as empty
cells of the macro's size, and the chip's GDS must take them from the same
source. The macros also have a typical-only Liberty model. Block timing that
passes through a macro therefore rests on that model with an added derate,
and such figures are estimates.

Revision
--------

The revision gives up the east strip of the base, one eleventh of the free
placement area, to the crossbar stop east of the slice. Only the east edge and
the east pins move. Every macro and every north, south and west pin keeps the
base coordinates, so the chip's wiring to those edges stays the same between
the trial assembly and tapeout. The netlist of the revision differs from the
base only by buffers, sizing and hold cells, so its ports and behaviour are
the same.
