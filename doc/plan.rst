Specification and plan
======================

``llc_slice`` is one 64 KB home slice of the GPU's last-level cache, built flat
in ASAP7 for a 1.0 GHz core clock. The L1 caches write through with byte
masks and invalidate themselves at acquire, so the slice keeps no sharer
state. It serves reads at full rate, merges masked writes, orders writes
against release fences, and moves fills and write-backs on the memory side.
Two address-interleaved pipes each take one request per cycle from the
crossbar. The ports and registers are specified in `Interface
<interface.rst>`_, the pipe in `Pipeline <pipeline.rst>`_, the fence tracker
and request buffer in `Fence tracker <fence.rst>`_, and the register logic in
`Registers <registers.rst>`_.

Units
-----

The cell counts are estimates. The number of open epochs per requester
(``EPOCHS``, legal from 1 to 3) moves them most, at about 3,000
cells per epoch.

=================  ==============================================================  =======================
unit               contents                                                        estimated cells
=================  ==============================================================  =======================
``xbar_port``      request buffer of 8 entries of 338 bits, credit counters,       2 x 4,000
                   P5 response register and pin registers, request checks
``cache_pipe``     issue, tag lookup, pseudo-LRU, data and valid access, merge     2 x 11,000
                   and forwarding, miss table, fill path, flush walk, tag clear
``fence_tracker``  write counters per requester and epoch, fence state,            3,000 per epoch
                   acknowledgement queue
``mem_port``       memory queue for fill requests and write-backs of both pipes,   2,000
                   a skid register per pipe, hold register and multiplexer on
                   the request pins, fill demultiplexer
``csr_block``      AHB-Lite slave, registers, error capture, interrupt             800
``csr_crossing``   four-phase handshakes between the fabric and core domains       300
=================  ==============================================================  =======================

The estimates add up to about 39,000 synthesized cells at ``EPOCHS`` = 2,
and the clock tree, setup repair and hold cells were expected to bring the
placed count to about 50,000. Hold is budgeted at one cell per macro input
(about 3,000), which holds only if the macros' clock pins are balanced with
the registers and the kit's HB delay cells are free for hold repair.
``EPOCHS`` is set after synthesis to bring the placed count nearest 50,000.
The first synthesis of the full RTL gives 78,864 standard cells at
``EPOCHS`` = 2, twice the estimate (finding R24 of the `Design review
<design_review.rst>`_). Each epoch costs about 4,100 cells, so ``EPOCHS`` is
set to 1, the setting nearest the estimate (run r01 in ``runs/``).

The planned size is therefore corrected to the measured count, about 80,000
synthesized and 95,000 placed cells. No function is cut or added for the
count. The count of run r11 is:

==========================  ==============  ====================================
stage                       cells           note
==========================  ==============  ====================================
synthesis                   79,855          ``EPOCHS`` = 1, 20,121 flops
global routing              94,262          with the clock tree, repair
                                            buffers and 3,821 hold cells
tap cells                   5,797           placed at the floorplan, not counted
                                            above
==========================  ==============  ====================================

The ``cells`` setting of 100,000 in the locked limits is not the plan. It is
the ceiling of the size check, which fails only beyond 1.5 times that
setting in synthesized cells.

Each SRAM, clock gate and synchronizer stands behind a wrapper
(``sram_data``, ``sram_valid``, ``sram_tag``, ``clock_gate``, ``sync_cell``).

Memories
--------

Each pipe owns eleven macros.

===========  ===================  =======  ===================  =========================================================
macro        kit cell             count    size (um)            organization
===========  ===================  =======  ===================  =========================================================
tag          ``fakeram7_64x256``  1        33.25 x 46.8         row = set, eight 32-bit fields: valid, dirty of half 0,
                                                                dirty of half 1, 27-bit tag, 2 bits unused
data         ``fakeram_256x128``  8        16.72 x 84           four pairs, pair ``way[2:1]``. Row ``{way[0], set, half}``.
                                                                The low macro holds bytes 0 to 15, the high one 16 to 31
valid        ``fakeram_256x64``   2        16.72 x 42           macro ``half`` holds byte-valid bits. Row
                                                                ``{way[2:1], set}``, two 32-bit fields, field ``way[0]``
===========  ===================  =======  ===================  =========================================================

Pipe ``p`` takes the lines with ``addr[6] == p``. The set is
``addr[12:7] ^ addr[18:13] ^ addr[24:19]``. The crossbar selects the slice
from ``addr[18:7]`` and never from ``addr[24:19]``, so those six bits take all
64 values within a slice and all sets stay in use whatever the slice
selection is. The tag is ``addr[39:13]``, so a victim's address can be rebuilt
from its tag and set.

The macros have no bit mask, so each write to them is a full-row write after
a read. A valid row is shared by two ways, so writes to two different lines
can meet on one valid row. Read data appears one cycle after the edge that
samples the address. All signal pins of a macro are on M4 along its west edge
(east edge at MY), with the read data in the lower part, the write data in the
middle and the address and control at the top.

Pipeline
--------

A pipe takes one request per cycle, and nothing stalls after the tag read.
Issue decides only from registered state.

=====  ======  ===============================================================
stage  edge    work
=====  ======  ===============================================================
P0     n       the request is captured into the request buffer, and a write
               counts up its requester's counter
P1     n+1     issue picks a fill, a replayed read, an eviction or flush step,
               or the oldest waiting request, and the tag macro captures the set
P2     n+2     tag compare, hit way, pseudo-LRU update, victim choice, tag
               write and replay decisions
P3     n+3     the data pair and the valid macros capture their row
P4     n+4     read data and valid bits are registered
P5     n+5     a read hit loads the response register, and a write merges its
               bytes into the read data
P6     n+6     the merged rows are written, and the write counts down its
               counter. A response moves to the pin registers
=====  ======  ===============================================================

A read hit sampled at edge n is sampled by the crossbar at edge n+7, the
specification's limit of seven cycles. The one cycle that the pipeline left
spare went to the response pin registers. The P5 response register stays
beside the pipe's forwarding logic, and the pin registers at the north edge
take the whole next cycle for the wire. The issue, replay and
forwarding rules are in `Pipeline <pipeline.rst>`_.

Clocks, resets and modes
------------------------

============  ==========  ====================  ======================================================
clock         period      relation              domain
============  ==========  ====================  ======================================================
``core_clk``  1.0 ns      reference             everything except the AHB slave
``fab_clk``   2.5 ns      asynchronous          ``csr_block`` and the fabric side of ``csr_crossing``
============  ==========  ====================  ======================================================

Uncertainty is 30 ps for setup and 10 ps for hold on ``core_clk``, and 75 ps
and 10 ps on ``fab_clk``. Paths between the domains go only through
``csr_crossing``, where each bit passes a two-stage ``sync_cell``, and they
are bounded by a maximum delay of 1.0 ns.

Both resets are active low and synchronous to their clocks. The chip's reset
controller asserts and releases them in step with the clock. The fabric domain
uses ``fab_rst_n`` directly, so the AHB slave takes a transfer in the first
cycle after release. The core domain registers ``core_rst_n`` twice near the
west edge and then clears the tag arrays over 64 cycles, and both link-up
outputs stay low until that ends. ASAP7's scan flop has no asynchronous reset,
so the RTL uses synchronous resets throughout. What a reset of one domain
alone does is specified in `Interface <interface.rst>`_.

=========  ===========  ==========================================================
mode       ``scan_en``  clocks
=========  ===========  ==========================================================
``func``   0            ``core_clk`` 1.0 ns, ``fab_clk`` 2.5 ns
``shift``  1            both at 10 ns (100 MHz)
=========  ===========  ==========================================================

Scan is full scan with 16 chains in the core domain (``scan_in[15:0]``,
``scan_out[15:0]``) and one in the fabric domain (bit 16). Chains are
stitched after global placement, by location, and no chain ends on the first
stage of a synchronizer. After the clock tree, each chain keeps its flops but
is ordered leaf net by leaf net, so that few scan hops cross between clock
leaves and need hold cells. The reorder reconnects scan inputs, and at the
chain's end only the buffers that carry nothing but the chain to its
``scan_out`` (in run r16 it also moved a slew buffer that fed pipe 0's logic,
design review R44). The clock gates are the kit's ICG with the test
enable tied to ``scan_en``. Each core chain holds one sixteenth of the core
flops, which is set from the first synthesis.

Timing budgets
--------------

The targets hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also checked
at FF. Port budgets are counted from the mean clock arrival at the port
registers. Every input of the request, response and memory ports goes
straight into a register, and every output comes straight from one except the
memory request pins. A valid/ready sender must decide its next request at the
edge that ``mem_req_ready`` decides (finding R25), so that pin sets only the
``mem_port`` flops that register the outcome, through two gates. The request
pins come from a multiplexer of the skid and hold registers whose selects are
those flops, one copy for each group of 16 pins. ``req_valid`` and ``req_op``
reach the allocation pointer and the credit state only through the registered
capture copy.

=========================  ================  ==============================================================
path                       budget            what is left inside the block
=========================  ================  ==============================================================
crossbar inputs            650 ps            1000 - 650 = 350 ps, or 320 ps after the 30 ps uncertainty,
                                             for the input wire, the fan-out to eight buffer entries and
                                             the flop setup. No logic is allowed
crossbar outputs           650 ps            320 ps for clock-to-output and the wire to the pin
memory port, in and out    450 ps            1000 - 450 - 30 = 520 ps. The request outputs spend part of
                                             it in the pin multiplexer
AHB and ``err_irq``        1.25 ns           2500 - 1250 - 75 = 1175 ps. An input-to-output path would
                                             need 2.5 ns of port delay alone, so the AHB outputs come
                                             from registers
``core_clk`` and           1.0 ns max delay  synchronizer data paths only
``fab_clk`` crossings
P4 to response register    one cycle         forwarding compare and byte multiplexer into the P5
                                             response register, which is placed with the pipe's logic
response to pin register   one cycle         wire from the P5 response register to the pin registers at
                                             the north edge
merge path                 one cycle each    P4 read registers, then byte multiplexers and the same-line
                                             compare of forwarding into the P6 write-data registers, which
                                             drive the macros directly
fence counter update       one cycle         decode of the id, add of up to two increments and two
                                             decrements, and write select, current the next cycle
read hit                   7 cycles limit    7 cycles as designed, with no spare cycle
=========================  ================  ==============================================================

The 256-bit request bus of each pipe is the tightest port path. Its data
reaches the eight data macros only through registers (the request buffer, the
pipe registers and the P6 write-data register), so the 320 ps at the port
covers just the pin wire and the fan-out into the buffer. A fakeram
clock-to-output is 218 ps and its setup 50 ps, which is why the read data is
registered at P4 before any logic. The fence tracker is placed between the two
pipes' port registers, because the counter update takes inputs from both
pipes in the same cycle.

Floorplan
---------

The data flow runs from the crossbar on the north edge through the tag
lookup, down into the data macros and back north as responses. The memory
side is on the south edge. Pipe 0 takes the west half and pipe 1 the east
half. The core is divided into three bands:

==========  ========  ========================================================================
band        height    contents
==========  ========  ========================================================================
north       72.76 um  each pipe's tag and two valid macros along the edge, port registers,
                      request buffers, issue, tag compare, pseudo-LRU flops, read registers,
                      merge, miss tables and response registers, and the fence tracker
                      between the pipes
data row    88 um     the 16 data macros (84 um) with their 2 um halos, one logic column in
                      the middle of each pipe's half, and a centre channel between the halves
south       12.04 um  memory queue and ``mem_port`` at the centre, AHB slave and crossing at
                      the east end
==========  ========  ========================================================================

In the data row each outer pair faces its pins into a shared 3 um channel,
the low macro at MY and the high one at R0. In the two pairs beside each logic
column, the macro next to the column faces its pins into the column instead,
so that its own wires cross no macro and only its partner uses the channel.
With every pair facing its channel, the wires of both macros of the inner pair
and of the outer pair crossed the macro beside the column on M6, and global
routing left 7,174 horizontal overflow there (run r10); a one-pass route of
the placed design overflowed horizontally by 2,757 with the old orientations
and by 568 with the new ones (run r11). Each pipe's half holds two pairs, its
logic column and two more pairs, and pairs stand back to back 0.54 um apart,
a gap that holds no row. The column (12.53 um of rows between two halos)
joins the bands in the middle of the pipe's macros, carries the traffic
between them on every layer and holds cells next to the inner pairs' pins.
The channels and gaps hold no rows and carry wires only. The centre channel
between the two halves carries the memory port's traffic to both pipes. Its
blockage keeps logic out in global placement and is made soft before
legalization, so that only the long-wire buffers that repair puts on the
wires crossing it are placed in its rows. Buses cross the
rest of the row on M5 to M7 over the macros, whose obstructions end at M4.

In the north band each pipe's group of macros stands at the outer end of its
half, flush with the north edge. From the outside in, the group holds the tag
macro, a 10.8 um logic column, and the two valid macros back to back. The tag
and the first valid macro face their pins into the column, and the second
valid macro faces the pipe's logic. Pipe 1's group mirrors pipe 0's and ends
where the data row ends. Each pipe's port pins are centred over its logic
column, and rows continue under the macro groups.

The first floorplan had a 22.84 um south band for the read side of the pipes
and one logic column between the pipes (finding R16 of the `Design review
<design_review.rst>`_). The placer then drew the read registers and even the
response registers south, most buses crossed the data row, and the centre
carried both pipes' traffic. One-pass global routing after placement
overflowed by 707,756 there, and by 193,522 with the bands and columns above
(run r08 in ``runs/``).

Macros are placed by script from their instance names, on the placement grid,
in orientations R0 and MY only. Macro positions are snapped to the site grid
(0.054 um) and to multiples of 2.16 um vertically, where the rows and the M4
tracks of the macro pins line up, so the placed figures differ from those
below by up to 2.2 um. Pins are placed by script by interface group, in the
order of the port tables in `Interface <interface.rst>`_.

Sizes and margins
~~~~~~~~~~~~~~~~~

The core is sized from the standard-cell area A_cells of the scan netlist,
measured with the cells' LEF outlines, because the flow judges utilization on
the rows with those outlines. The first synthesis of the full RTL gave
19,089 flops and, after the scan swap, A_cells = 12,472 um2 (11,880 um2 by
the Liberty areas). This figure is set again from each later synthesis, and
the sizes below follow it. For 50% utilization the free placement area is
A_free = 2 x A_cells = 24,944 um2.

Each pipe's half of the data row is blocked as one piece, with four pairs,
three halos between pairs and a halo at each end:

  4 x (2 x 16.72 + 3) + 3 x 2 + 2 x 2 = 145.76 + 6 + 4 = 155.76 um wide

so the two halves block 2 x 155.76 x 88 = 27,413.76 um2. Each north macro is
blocked with its halo, up to the north edge:

  tag: (2 + 33.25 + 2) x (46.8 + 2) = 1,817.80 um2

  valid pair: (2 + 16.72 + 2 + 16.72 + 2) x (42 + 2) = 39.44 x 44 = 1,735.36 um2

One pipe's group blocks 3,553.16 um2 and is 37.25 + 10.8 + 39.44 = 87.49 um
wide, and both groups block 7,106.32 um2. The blocked area is
B = 27,413.76 + 7,106.32 = 34,520.08 um2. The flow measures 34,768 um2 on the
snapped floorplan.

A core twice as wide as tall with area A_free + B has

  H = sqrt((A_free + B) / 2) = sqrt((24,944 + 34,520) / 2) = 172.43 um, W = 2 H = 344.86 um

The flow rounds this up, with the measured blocked area, to 640 rows by 6,399
sites (345.546 x 172.8 um). Routing then needed more room between the pipes
than the pairs leave (run r08), so the core is 230 sites wider, W x H =
357.966 x 172.8 um (aspect 2.07), and the extra width stands between the two
pipes' halves of the data row as a centre channel whose blockage keeps logic
out. The south band keeps 12.04 um for the memory port, the data row takes
88 um, and the north band takes the rest, 72.76 um. That is more than the
48.8 um of the tag macro with its halo, so rows continue under the north
macros.

The rows of this core hold A_rows = 27,163 um2 (the extra width and the
centre channel's rows included), so the starting utilization with the current
scan netlist (13,004 um2) is 47.9%. The strip that the revision gives up is
one eleventh of that area, across the full height:

  s = A_rows / (11 x H) = 27,163 / (11 x 172.8) = 14.29 um

and the macros and their halos keep the 15 um east of x = 344.046 um clear.
The data row must fit west of that. From the first halo at 3.13 um to the
last at 342.05 um, the eight pairs take 8 x 36.44 = 291.52 um, the four
back-to-back gaps 2.16 um, the two logic columns 2 x 16.53 um with their
halos, and 1 um is kept for snapping. The centre channel takes the rest,
11.18 um.

================================  ==========================  ===================
figure                            formula                     value
================================  ==========================  ===================
scan-netlist cell area A_cells    current synthesis           13,004 um2
blocked area B                    macros, halos, channels     34,520 um2 (2:1 core)
core width W and height H         2:1, then the centre        357.966 x 172.8 um
                                  channel
row area A_rows                   measured on the floorplan   27,163 um2
starting utilization              A_cells / A_rows            47.9%
strip width s                     A_rows / (11 H)             14.29 um (15 kept)
revision core width               W - s                       343.68 um
revision utilization              A_cells / (A_rows x 10/11)  52.7%
================================  ==========================  ===================

The plan's first outline of 320 x 160 um fitted about 8,400 um2 of cells. The
first synthesis gave about 1.5 times that, and the core grew by 8% in each
direction, and by another 12.4 um in width for routing.

After global placement of the current netlist (run r08) the north band holds
9,876 um2 of cells in 17,528 um2 of rows (56%), the columns 1,972 in 3,568
(55%), and the south band 1,522 in 4,230 (36%).

Pin edges
~~~~~~~~~

Pins on the north and south edges use M5, whose pitch is 0.048 um in the kit's
technology LEF. Each pipe's crossbar pins take five tracks a pin (0.24 um),
which spreads them over the pipe's half and its port registers with them.
Memory pins take eight tracks (0.384 um), which spreads the fill data inputs,
their input buffers, delay cells and skid registers along the south band. At
three tracks (0.144 um) 227 of the 285 overflowing gcells of global routing lay
in the 20 um square at the south edge from x = 200 um, where those cells stood
(run r15). East pins use two M4 tracks a pin
(M4 pitch 0.048 um), and west pins four, to space the clocks and resets.

==========================  =====  ==============================  ============================
group                       pins   edge length                     placed
==========================  =====  ==============================  ============================
``xbar0_`` or ``xbar1_``    637    637 x 0.24 = 152.88 um          centred on the quarter points
                                                                   of the row (86.8, 258.3 um)
``xbar_`` fence and link    8      8 x 0.096 = 0.77 um             at the row's centre
``mem_``                    594    594 x 0.384 = 228.10 um         at the row's centre
``ahb_`` and ``err_irq``    83     83 x 0.096 = 7.97 um            level with the south band
west                        39     39 x 0.192 = 7.49 um            at mid height
==========================  =====  ==============================  ============================

A pipe's channel has 337 inputs (1 + 2 + 6 + 40 + 32 + 256) and 300 outputs
(1 + 1 + 6 + 35 + 1 + 256). The row's centre is that of the span from the
core's west edge to the strip, (1.08 + 344.05) / 2 = 172.56 um, so the two
pipes' groups end 6.6 um apart with the shared group between them, and the
strip stays free of north and south pins.

Power grid
----------

The grid has rails on M1 and M2 under the cell rows, straps on M5 and M6 at a
5.4 um pitch across the core and over the macros, M7 straps at 21.6 um that
join M6 to the top straps, and top straps on M8 at 10.8 um that are the
block's supply pins. The macros' supply pins are M4 stripes across their width
and join the M5 straps that cross them. Signals route on M7 and below.

The specification's limit for static IR drop is 3% of the supply per rail,
taking 4 mW per data macro and 2 mW per tag or valid macro. The macros draw
16 x 4 + 6 x 2 = 76 mW, which is 76 / 0.0597 = 1.3 W/mm2 over the core
before any standard cell is counted. The chip's grid above the block adds its
own drop to the block's, so the specification holds the block to 1.5% from
its pins, which is 10.5 mV at 0.70 V, and leaves the other 1.5% to the chip. The
standard cells' power is taken from the workload run's activity.

The rails are 18 nm wide, the width of the cells' own rails, and carry most
of the drop between the via stacks that join them to M5. Where the M8 straps
are far, M7 adds its share. With M8 at the M7 pitch of 21.6 um the top rows
lay up to 18 um from the last strap of each supply, and the worst drop was 1.71%
of the supply (run r17). M8 at 10.8 um brings every row within 7.3 um of a
strap of each supply, and in OpenROAD's drop analysis of run r21's tree stage
it took the worst drop from 2.34% to 1.45% (1.22% on run r22's own tree).
Sign-off reads 1.25% on VDD and 1.18% on VSS at TT on the routed base of run
r23, within the block's 1.5%. M8 carries no signal, so the straps cost no routing track. M5 at
2.7 um helped about as much but doubled the via stacks on M2 to M4, and
detailed routing slowed to half its pace (run r21).

Clock plan
----------

``core_clk`` enters on the west edge at mid height (86.4 um) and ``fab_clk``
next to it. The core tree is built from a root buffer at the west end of the
north band, 25.5 um above the pin, because the pin faces the data row's halo. The macros'
clock pins hang on the register tree, so macros and registers see one
insertion delay and the hold cells on macro inputs stay near one per input.
The ``fab_clk`` tree serves only the AHB slave and the crossing at the east
end of the south band.

The tree builder gives each clock gate a tree of its own below it and
balances the gates against the registers only coarsely. The steps after the
tree therefore work on the gates, at the slow corner with placement
parasitics:

#. Each gate takes the smallest of ICGx1 to ICGx5 whose output slew stays
   within 40 ps. A gate drives the root buffer of its own tree, which the
   builder puts at the centre of the gate's registers, so the slew depends on
   the wire between them. The write-back slot gates of pipe 1 lie 72 um from
   their root buffers, and as ICGx1 they made a 207 ps slew after the tree and
   311 ps once routed (run r11). They are now ICGx5.
#. A gate whose group arrives more than 20 ps after the ungated registers'
   mean is fed from a net of the gates' tree within 40 um that arrives early
   enough, at most four gates a net.
#. A BUFx4 is added ahead of each gate whose group arrives more than 8 ps
   before that mean, one a round, until none is early.

After these steps the group means lie from 587.6 to 643.3 ps against 594.8 ps
for the ungated registers (run r12c). Four of pipe 1's request-entry gates
found no free net within reach and stay about 48 ps late. The registers on
port paths, which the port budgets and the skew check count from the mean,
arrive within 45.3 ps of it at SS and 43.9 ps at FF after the tree. The
closest are the memory port's request registers, on one late branch of the
register tree. On the routed design of run r11, with extracted parasitics
at the slow corner, the registers' clock arrives from 613.8 to 784.3 ps with a
mean of 667.2 ps. A gate's own clock pin still sees its clock about 260 ps
before the registers' mean, so a gate enable must come from registers (design
review R31).

The input budgets count from the registers' mean, so an input path into a
late group needs delay of its own. A request entry group 35 ps late at SS
left the crossbar's request data pins 52.4 ps short of hold after the tree's
repair, with over 120 ps of setup slack on each, and the resizer's hold
repair put no delay cell on them in 11,700 iterations (run r13). The tree
stage therefore puts an HB delay cell between each such pin and its input
buffer before the repair, and steps it from HB1 up to HB4 while the pin's
loads miss hold, as long as 40 ps of setup slack remain. On r13's tree this
took 350 pins from -52.4 to -28.0 ps before the repair, with setup unchanged.
The delay cell drives only its input buffer. On the buffer's output it drove
the eight entries of the pipe and cost up to 245 ps of setup.

Insertion delay
~~~~~~~~~~~~~~~

The mean insertion delay of ``core_clk`` is about 600 ps at SS and 360 ps at
FF. The clock path of a register at the mean, after the tree of run r12c,
adds up as follows, late at SS and early at FF, as setup and hold see it:

=========================================================  =========  =========
stage (each with the wire ahead of it)                     SS (ps)    FF (ps)
=========================================================  =========  =========
clock port, with the driver that the constraints give it   36.9       15.9
two BUFx6f on the 25.5 um from the pin to the root         70.5       37.1
seven BUFx12 of the builder's latency balancing            189.6      102.3
root of the register tree                                  23.7       12.8
seven levels of the register tree (BUFx12)                 257.3      142.9
leaf BUFx12 and its wire to the flop                       41.1       25.2
total                                                      619.1      336.2
=========================================================  =========  =========

The register tree needs nine BUFx12 stages, root and leaf included, to spread
732 leaf buffers over the 250 um of the core that holds registers, and M5
wire adds only a few ps a stage. The gates sit on a tree of their own with
four stages and a leaf, and each gate adds about 28 ps and its own tree 42 to
156 ps, the most for the 256-register write-back slots and the 331-register
request entries. The builder balances the two trees against each other with
chains of delay buffers, and it gives the whole register tree the chain of
seven above.

A shorter tree is possible. With that chain removed from the tree built on
r11's placement, before the steps above, the ungated registers' mean fell from
594.3 to 438.8 ps at SS (run r12c), and the gated groups then arrived up to
207 ps late, because the gates' own tree carries chains of the same kind. Fed
without those chains, the large groups would arrive at about 470 ps by the
figures above, and the small ones would need delay, which the balance step
already adds. The tree would then be about 150 ps shorter at SS. Because the
chain delays the register tree alone, it lies on the uncommon part of every
path between a gated and an ungated register, where the 5% derates cost about
19 ps at SS. This has not been run through the flow.

Routing and repair
------------------

Timing is repaired three times before detailed routing: after global
placement (the flow's ``repair_design``), after the clock tree, and at global
routing, where every failing setup endpoint is worked on with a 20 ps margin
on global-route parasitics. In run r11 setup read 49.2 ps worse after detailed
routing than at global routing, which the setup margin covers in part.

Hold is repaired at global routing by a step of the project's own
(``flow/hold_pins.tcl``) in place of the resizer's, which in run r14 spent
about 40 minutes at -26.6 ps and added 2 buffers. The endpoints short of hold
are mostly request entry words, which take their data from one input buffer
for the eight entries of a pipe, so a delay cell on that buffer's net is held
back by the entry with the least setup slack. The step gives each endpoint
short of hold by the constraints' uncertainty and 2 ps a delay cell of its
own at its pin, steps the cells from HB1 up to HB4 while their pins miss hold,
and steps a cell back where setup at SS falls under 20 ps. A pin still short
with an HB4 gets another cell in front of it, up to three. It times its
choices with the router's parasitics frozen in a file, legalizes the new cells
with every other cell locked, routes their nets and runs a second pass on
what is left. Run r15 ran it ahead of detailed routing on routes read back
from the guide file, whose timing read hold 58 ps worse than the router's own
routes, and it added 6,201 cells; it now runs at the end of the global routing
stage.

The clock tree's trunks keep the tree builder's non-default rule (double
spacing) through routing. Run r10 had to take the rule off all 410 trunk nets,
because global routing under its congestion dropped the rule one net at a time
and started its rip-up rounds again after each. With r11's floorplan, a probe
of r11's tree database routed globally with the rule on every trunk and an
overflow of 1, in 47 s at four threads. Detailed routing runs until no
violation is left or round 10 ends. In r11 rounds 0 to 3 took 2 h 2 min at
12 threads and left 115 violations, and round 0 alone found 35,436, most of
them end-of-line keep-out, spacing and shorts on M2 and M3. With the present
RTL, round 0 found 44,045 (run r14) and, with every cell padded by a site on
each side in legalization, 59,592 (run r15), and round 1 left over half of
them, where r11's left a seventh. Both runs' global routes overflowed at the
south edge beside the memory port's fill data inputs, which is why the memory
pins now take eight tracks a pin. With them spread, round 0 found 44,929 and
round 1 left 7,464 (run r16), about r11's rate.

The stage after detailed routing (and after the repair round below) takes no
new cell and no new wire. Detailed routing peaked at 37.8 GB in r11, and
routing r11's design again after a repair that had added 1,807 cells was
stopped by the kernel at 43 GB (run r11p).
This stage (``flow/post_route.tcl``) therefore extracts the
design at both corners and moves the data cells of failing setup paths to a
faster threshold voltage, whose layout is the same. On r11's routed design it
took setup from -196.2 to -108.5 ps with 2,679 swaps (run r11v). The stage
then takes, on each path still short of hold at either corner by 2 ps of
margin, the data cell with the most setup slack through it to the next slower
threshold voltage, while that slack is at least 30 ps, and repeats with
updated timing for up to ten rounds. The extraction runs in an OpenROAD
process of its own (``flow/extract.tcl``), because OpenRCX writes the wires
that it extracts again without the detailed router's patches, and the stage's
database would then lose them (design review R45).

Two repair rounds on the routed database that add cells follow detailed
routing (``flow/routed_repair.tcl``; ``ROUTED_ROUNDS``, 2 by default), the
second on the first one's swapped result. A round extracts the
routed design in a process of its own, removes runs of three or more
fanout-one buffers that stand within 5 um of each other but for their last
buffer (``flow/buffer_chains.tcl``, design review R47), gives a driver whose
only load lies at the far end of a buffer chain's detour its input from the
chain's start (``flow/retap.tcl``, R51), puts a tree buffer at the loads of a
clock net whose load slew exceeds 100 ps (R52), repairs slew and setup at
both corners with those parasitics (buffers and sizing), and gives each
endpoint under the hold margin a delay cell of its own at its pin
(``flow/hold_cells.tcl``). The resizer's hold repair, which delays a driver's
whole net, left 462 cells at their drivers in run r19's round and is no
longer used there (R48, R49). The round legalizes the new, resized and moved
cells with every other cell locked, routes the changed nets globally, and
then removes every signal wire and routes the whole design in detail from the
guides. Routing afresh costs a second detailed route (1 h 29 min at 12
threads, 44.5 GB in r19), but keeping the wires of untouched nets was no
cheaper: in run r18r the router still built every worker of the die, held
38 GB at 8 threads, found 12,812 violations by 90% of round 0 and stopped
with DRT-1231 on a pin that the round had not touched. On r18's route the
first round and the swaps after it took setup from -72.4 to -38.7 ps, hold
at FF from -26.7 to -17.8 ps, and slew and capacitance misses from 483 to 61
(run r19); on the revision the round took setup from -185.3 to -62.9 ps and
hold at FF from -49.9 to -3.1 ps at sign-off (run r20e).

Port register skew (109 to 110 ps at SS against 50 ps on r19 and r20e) comes
from one late branch of the register tree (design review R50): an edit of
that branch on the routed database did not bring it within the limit (trial
r20a), so it is left to the tree stage at the next rebuild, where the branch
is built.

RTL freeze
----------

The RTL is frozen from commit 77b4248 on (eight request entries and the set
hash of findings R28 and R30). From then on an RTL change needs a reason from
a report, a review or a failing test, written in its commit message, and the
benches' coverage of lines and branches is checked in CI with the other
function checks. The changes since are listed below, each with the review row
that gives its failing case.

======================================  ==============================================
change                                  reason
======================================  ==============================================
request entries' clock gates enabled    R31, timing after the clock tree of run r10
from registers alone
skid register per pipe ahead of the     R25 and R32, routed timing of run r11
memory request pins
crossbar response pins from ungated     R33, routed output timing of run r11
registers, one cycle after P5
request valid and opcode straight into  R34, routed timing of run r11
capture registers
memory request pins from the skid and   R35, review of the routed timing of run r11
hold registers by registered selects
``head_valid`` from the capture decode  R36, review of the routed timing of run r11
and a registered waiting flag
reset handshakes across the register    R29, crossing test at other clock ratios
crossing
======================================  ==============================================

Revision
--------

Once the base passes sign-off, the crossbar stop east of the slice deepens its
buffers and the slice gives up the east strip. The revision ``llc_slice_rev``
is an ECO script on the routed base. It moves the east edge in by s, moves the
east pins with it in the same order, legalizes the cells that stood in the
strip, and repairs timing with buffers, sizing and hold cells only, first on
the base's extraction with placement estimates for the rerouted nets, and
again, after routing, on the revision's own extraction (the repair round
above, ``ECO_ROUNDS=1``, the default from run r20e on). Both routes remove
every signal wire and route afresh from the guides (``ECO_ROUTE_FRESH=1``):
keeping the base's wires for the untouched nets was tried in run r18e, took
longer than a whole route's round 0 and stopped with DRT-1231. Every
macro and every north, south and west pin keeps its base coordinates. The
strip holds one eleventh of the free area, so at an even density about 9% of
the cells move, within the limit of one fifth. The revision ends at 55%
utilization. Because the base floorplan keeps macros and halos out of the
strip, no macro has to move.

Model results
-------------

The fence protocol and the pipe's hazards are model-checked in Murphi, one
model of the messages (``model/fence.m``) and one of the pipe cycle by cycle
(``model/pipe.m``). The findings, the decisions they forced and what each
model leaves out are recorded with each unit, in the Model results sections of
`Pipeline <pipeline.rst>`_ and `Fence tracker <fence.rst>`_. ``make model``
runs both models.
