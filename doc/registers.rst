Registers
=========

The control and status registers of the slice sit in the fabric clock domain
(``fab_clk``, 2.5 ns) behind an AHB-Lite slave (``csr_block``). Everything
that uses them runs on ``core_clk``, so the unit ``csr_crossing`` carries the
way masks, the flush handshake and the error events between the two domains.
Every bit that crosses as a control signal passes through a two-flop
synchronizer (``sync_cell``). The wider values (way masks and error
information) cross as bundles that are held stable while their request is
up, and the receiving side loads them only after the synchronized request
has arrived.

Register map
------------

Registers are 32 bits wide and are selected by ``ahb_haddr[4:2]``. Bits not
listed read 0 and ignore writes.

======  ===============  =======  ==========  =======  ==================================================
offset  register         field    access      reset    meaning
======  ===============  =======  ==========  =======  ==================================================
0x00    ``WAY_MASK0``    [7:0]    RW          0xFF     ways of pipe 0 that a miss may allocate
0x04    ``WAY_MASK1``    [7:0]    RW          0xFF     ways of pipe 1 that a miss may allocate
0x08    ``FLUSH``        [0]      W1          0        START: writing 1 while BUSY is 0 starts a flush
                         [1]      RO          0        BUSY: a flush is running
                         [2]      W1C         0        DONE: the last flush has completed
0x0C    ``ERR_STATUS``   [5:0]    W1C         0        one bit per error (table below)
0x10    ``ERR_ENABLE``   [5:0]    RW          0        errors that drive ``err_irq``
0x14    ``ERR_INFO``     [31]     RO          0        the capture below is valid
                         [10:8]   RO          0        bit number of the captured error
                         [5:0]    RO          0        requester ID of the captured error
0x18    ``ERR_ADDR_LO``  [31:5]   RO          0        address bits [31:5] of the captured error
0x1C    ``ERR_ADDR_HI``  [7:0]    RO          0        address bits [39:32] of the captured error
======  ===============  =======  ==========  =======  ==================================================

A write of zero to a way mask is refused. The register keeps its value and
the transfer ends with an ERROR response. START always reads 0, and a write of
1 to START while BUSY is 1 is ignored. You can write START and clear DONE in
one write. A clear of DONE in the cycle in which a flush completes leaves DONE
set, and a START in that cycle is ignored.

Error bits
~~~~~~~~~~

===  ===============  =====================================================
bit  name             event
===  ===============  =====================================================
0    ``REQ_PIPE``     a read or write arrived on the wrong pipe
1    ``REQ_OP``       a request carried the reserved op code 3
2    ``REQ_CREDIT``   a request arrived without a credit
3    ``FENCE_LIMIT``  a write or fence went beyond the open-epoch limit
4    ``FILL_TAG``     a fill carried a tag that names no pending entry
5    ``FILL_ERR``     a fill arrived with ``mem_fill_err`` set
===  ===============  =====================================================

An event sets its bit, and an event in the same cycle as a write that clears
the bit leaves it set. ``err_irq`` is a register that loads at the same
``fab_clk`` edge as ``ERR_STATUS`` and ``ERR_ENABLE``, so it is 1 exactly while
``ERR_STATUS & ERR_ENABLE`` is non-zero.

The first error is captured in ``ERR_INFO``, ``ERR_ADDR_LO`` and
``ERR_ADDR_HI`` when it arrives while ``ERR_STATUS`` is zero. The capture
holds while ``ERR_STATUS`` is non-zero, and the three registers return to
zero when a write brings ``ERR_STATUS`` to zero. When several events occur in
one core cycle, the lowest-numbered bit supplies the capture, and between the
two pipes' events of one bit, pipe 0 wins. ``FENCE_LIMIT`` has no address and
captures address 0. An event in the same cycle as a write that clears every
set bit is captured as the first error.

AHB behaviour
-------------

A transfer is taken at a ``fab_clk`` edge where ``ahb_hsel``, ``ahb_hready``
and ``ahb_htrans[1]`` are 1. Only aligned word transfers are legal
(``ahb_hsize`` = 2 and ``ahb_haddr[1:0]`` = 0). ``ahb_hrdata``,
``ahb_hreadyout`` and ``ahb_hresp`` come straight from registers, because a
path from an AHB input to an AHB output cannot fit in 1.25 ns of input delay
plus 1.25 ns of output delay. Read data is therefore loaded at the end of the
address phase.

========================================  ====================  =========  ===========
transfer                                  data-phase cycles     response   effect
========================================  ====================  =========  ===========
IDLE or BUSY, or not selected             1                     OKAY       none
legal read                                1                     OKAY       none
legal write (not a way mask)              1                     OKAY       written
way mask write, non-zero data             2 (one wait state)    OKAY       written
way mask write of zero                    3 (wait, then ERROR)  ERROR      none
unmapped offset (0x20 to 0xFC)            2                     ERROR      none
other size, or unaligned, at any offset   2                     ERROR      none
========================================  ====================  =========  ===========

A way mask write needs its wait state because the refusal depends on
``ahb_hwdata``, which the slave sees only in the data phase, and the response
outputs are registered. The ERROR response is the usual two cycles:
``ahb_hresp`` = 1 with ``ahb_hreadyout`` = 0, then ``ahb_hresp`` = 1 with
``ahb_hreadyout`` = 1.

Reads return the register values that follow the current cycle's updates, so
a read right behind a write to the same register returns the written value.
Writes to read-only registers end OKAY and change nothing.

Crossings
---------

=================  =============  ============================================================
handshake          request side   contents
=================  =============  ============================================================
way masks          fabric         both way masks as one 16-bit bundle, repeated without pause
flush              fabric         the flush request, a level held until acknowledged
errors             core           pending error bits with the first error's bit number, ID and
                                  address, as one bundle
core reset         core           one full handshake after each core reset
fabric reset       fabric         one full handshake after each fabric reset
=================  =============  ============================================================

Each handshake is four-phase: the request rises, the acknowledge rises, the
request falls and the acknowledge falls. A reset clears one side's levels in
the middle of a handshake, and the other side cannot tell that from a step
of the handshake, so every reset is also passed across by a reset handshake
(see `Resets`_). The way-mask, flush and error handshakes run on a side only
while that side has no reset handshake of its own open and the other side's
reset request is low.

Way masks
~~~~~~~~~

The fabric side loads a copy of both registers while its request and the
synchronized acknowledge are both low, then raises the request. The core
loads the copy into its own way masks when the synchronized request rises,
and acknowledges. The cycle then starts again, so the core copy follows every
register change. At the specification's clocks a new value reaches the core
within 50 ``core_clk`` cycles of the end of the write's data phase (13 in the
worst of eight phases). The time is a few cycles of each clock, so at other
clock ratios it is at most 20 cycles of the slower clock (53 ``core_clk``
cycles with ``core_clk`` at 0.4 ns and ``fab_clk`` at 4.0 ns). The core copy
resets to 0xFF.

Flush
~~~~~

A write of START sets BUSY, and ``csr_block`` raises the flush request once
the acknowledge of the previous flush has fallen. The core starts a flush of
both pipes when it sees the request and the core is ready (both pipes have
finished clearing their tags after a core reset). The flush is finished when
neither pipe reports ``flush_busy`` and the memory queue is empty, which
means every write-back has been taken by the memory. The core then
acknowledges, but only if the request stayed up for the whole flush. A
request that fell during the flush was withdrawn, and the core goes back to
idle without an acknowledge. If the request is up again, the core starts
another flush. Completion in the fabric is the rise of the synchronized
acknowledge while the request is up: BUSY clears, DONE is set and the request
falls.

Note that the pipes must raise ``flush_busy`` in the cycle after
``flush_start``, because the core checks for the end of the flush from the
second cycle on.

Errors
~~~~~~

The core collects error events into a pending set and keeps the information
of the first one. When no bundle is in flight, it moves the pending set and
its information into the bundle registers, raises the request and starts a
new pending set. The fabric side takes a bundle once, on the rise of the
synchronized request, sets the bundle's bits in ``ERR_STATUS`` and offers its
information for capture. An error reaches ``ERR_STATUS`` within 20
``fab_clk`` cycles.

Resets
------

Each reset is synchronous to its own clock. A reset of one domain alone
leaves the other running.

Reset handshakes
~~~~~~~~~~~~~~~~

Each domain owns one reset request, and the other domain echoes it through a
two-flop synchronizer into an acknowledge register. The request has no reset
value. It changes only when its synchronized acknowledge shows its present
level, and in reset it rises once the acknowledge is low and then stays high.
A level is therefore never cut short, and every acknowledge that a side sees
answers its present request. The acknowledge register and the synchronizers
of both signals have no reset, because a reset value would look like a level
that the other side never sent.

After its own reset a side must see its request acknowledged high and then
low. Until then, and whenever the other side's synchronized request is high,
it keeps its requests and acknowledges low, takes no bundle and loads none.
Both sides therefore stand still from the moment that either side sees a
reset until the reset handshake has gone round, and when they start again
every synchronizer holds levels that were sent after the reset. No step
depends on a count of cycles of the other clock, so this holds at any ratio
and phase of the two clocks. The power-up condition on the two resets is
given in `Interface <interface.rst>`_.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Every register returns to its reset value, ``err_irq`` falls and the fabric
side of every handshake returns to idle. The slave takes a transfer in the
first cycle after ``fab_rst_n`` is sampled high. The core drops its
acknowledges and its error request as soon as the fabric's reset request
reaches it.

At the specification's clocks the way masks in the core converge to 0xFF
within 50 ``core_clk`` cycles of the release (23 in the worst of eight
phases, 63 with ``core_clk`` at 0.4 ns and ``fab_clk`` at 4.0 ns). A running flush is withdrawn: the core may finish it but does
not acknowledge it, so it sets no DONE. A flush started after the reset
completes only after a flush that the core started after it saw the new
request. An error bundle whose request is still up when the reset handshake
ends is taken then. Other errors from before the reset are lost.

Core reset alone
~~~~~~~~~~~~~~~~

The registers keep their values. The core copy of the way masks returns to
0xFF and takes the register values from the first bundle after the reset
handshake, before the tag clear ends. A running flush is lost with the rest
of the core state, but the fabric request is still up, so the core runs the
flush again once it is ready, and acknowledges it normally. Pending error
events and a bundle in flight may be lost. The fabric drops its way-mask
request and its acknowledges as soon as the core's reset request reaches it,
and the core sends no error bundle until the reset handshake has ended.
