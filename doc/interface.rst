Interface
=========

The slice ``llc_slice`` is one home slice of the last-level cache. You see it
through five groups of ports: two crossbar request and response channels on
the north edge (one per pipe), the memory-side port on the south edge, the
AHB-Lite register port and ``err_irq`` on the east edge, and clocks, resets
and scan on the west edge. This page states what you observe at those ports.
It is the reference for the testbench. The inside of the pipes is described
in `Pipeline <pipeline.rst>`_, and the fence tracker and request buffer in
`Fence tracker <fence.rst>`_.

Addresses and timing conventions
--------------------------------

A request addresses a 32-byte half-line. A line is 64 bytes and has two
halves. The address fields are:

============  ==============================  ===================================================
field         bits                            use
============  ==============================  ===================================================
half-line     ``addr[39:5]``                  address of all requests, responses and memory transfers
pipe          ``addr[6]``                     pipe and crossbar channel that must carry the request
half          ``addr[5]``                     half of the line
set           ``addr[12:7] ^ addr[18:13]``    one of the 64 sets of the pipe
              ``^ addr[24:19]``
tag           ``addr[39:13]``                 kept in the tag array
============  ==============================  ===================================================

``req_addr[4:0]`` is ignored. Byte ``i`` of a half-line is ``data[8*i+7:8*i]``
and is enabled by ``mask[i]``.

The crossbar may select the slice by any function of ``addr[18:7]``, but it
must not use ``addr[24:19]``. Those six bits then take every value within one
slice, and because they enter the set index by XOR, every slice uses all 64
sets of each pipe whichever slice selection the crossbar makes.

Each port is synchronous to one clock and is sampled on its rising edge. In
this page "edge n" is the ``core_clk`` edge at which the slice samples a
request. Every crossbar and memory-side input goes straight into a register
(``mem_req_ready`` through two gates), and every output comes straight from one
except the memory request pins. The response outputs come from registers on
the ungated ``core_clk`` that load in every cycle. The request on the memory
pins after an edge depends on whether it was taken at that edge, so the
request pins, ``mem_req_valid`` included, come from a multiplexer of
registers whose selects are registered from ``mem_req_ready``.

Ports
-----

=====  ==================================  ============  ===================================
edge   group                               clock         input and output delay
=====  ==================================  ============  ===================================
north  ``xbar0_``, ``xbar1_``, ``xbar_``   ``core_clk``  650 ps
south  ``mem_``                            ``core_clk``  450 ps
east   ``ahb_``, ``err_irq``               ``fab_clk``   1.25 ns
west   clocks, resets, scan                own clock     resets are timed in the constraints
=====  ==================================  ============  ===================================

Minimum input and output delays are 0 ps on all ports.

Crossbar channels, north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pipe ``p`` (0 or 1) has its own channel, with the prefix ``xbar0_`` or
``xbar1_``. All these ports are on ``core_clk`` with an input and output delay
of 650 ps.

========================  =========  =====  ==============================================
port                      direction  width  meaning
========================  =========  =====  ==============================================
``xbar<p>_req_valid``     in         1      a request is present
``xbar<p>_req_op``        in         2      0 read, 1 write, 2 fence, 3 reserved
``xbar<p>_req_id``        in         6      requester
``xbar<p>_req_addr``      in         40     byte address, bits [4:0] ignored
``xbar<p>_req_mask``      in         32     byte enables of a write
``xbar<p>_req_data``      in         256    write data
``xbar<p>_req_credit``    out        1      one credit returned to the crossbar
``xbar<p>_rsp_valid``     out        1      a read response is present
``xbar<p>_rsp_id``        out        6      requester of the read
``xbar<p>_rsp_addr``      out        35     ``req_addr[39:5]`` of the read
``xbar<p>_rsp_err``       out        1      the read failed, data is not valid
``xbar<p>_rsp_data``      out        256    the 32 bytes of the half-line
``xbar_fence_ack_valid``  out        1      a fence is acknowledged (shared by both channels)
``xbar_fence_ack_id``     out        6      requester of the acknowledged fence
``xbar_link_up``          out        1      the slice takes requests and returns credits
========================  =========  =====  ==============================================

Memory-side port, south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All these ports are on ``core_clk`` with an input and output delay of 450 ps.

====================  =========  =====  ==============================================
port                  direction  width  meaning
====================  =========  =====  ==============================================
``mem_req_valid``     out        1      a memory request is present
``mem_req_ready``     in         1      the memory takes the request
``mem_req_write``     out        1      1 write-back, 0 fill request
``mem_req_addr``      out        35     half-line address ``[39:5]``
``mem_req_tag``       out        4      tag of a fill request, ``{pipe, entry}``
``mem_req_mask``      out        32     byte enables of a write-back
``mem_req_data``      out        256    write-back data
``mem_fill_valid``    in         1      a fill is present
``mem_fill_ready``    out        1      the slice takes the fill
``mem_fill_tag``      in         4      tag of the fill request answered
``mem_fill_err``      in         1      the memory could not supply the data
``mem_fill_data``     in         256    the 32 bytes of the half-line
``mem_link_up``       out        1      the slice takes fills
====================  =========  =====  ==============================================

Register port, east edge
~~~~~~~~~~~~~~~~~~~~~~~~

All these ports are on ``fab_clk`` with an input and output delay of 1.25 ns.

==================  =========  =====  ==============================================
port                direction  width  meaning
==================  =========  =====  ==============================================
``ahb_hsel``        in         1      AHB-Lite slave select
``ahb_haddr``       in         8      byte address of the register
``ahb_htrans``      in         2      transfer type
``ahb_hwrite``      in         1      1 write, 0 read
``ahb_hsize``       in         3      transfer size, only 2 (word) is legal
``ahb_hwdata``      in         32     write data
``ahb_hready``      in         1      the previous transfer has ended
``ahb_hrdata``      out        32     read data
``ahb_hreadyout``   out        1      the slave ends the data phase
``ahb_hresp``       out        1      0 OKAY, 1 ERROR
``err_irq``         out        1      an enabled error is recorded
==================  =========  =====  ==============================================

Clocks, resets and scan, west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =========  =====  ==============================================
port               direction  width  meaning
=================  =========  =====  ==============================================
``core_clk``       in         1      core clock, 1.0 ns
``fab_clk``        in         1      fabric clock, 2.5 ns, asynchronous to ``core_clk``
``core_rst_n``     in         1      core reset, active low, synchronous to ``core_clk``
``fab_rst_n``      in         1      fabric reset, active low, synchronous to ``fab_clk``
``scan_en``        in         1      scan shift enable, 0 in functional mode
``scan_in``        in         17     chain inputs, [15:0] core domain, [16] fabric domain
``scan_out``       out        17     chain outputs, in the same order
=================  =========  =====  ==============================================

In functional mode ``scan_en`` and ``scan_in`` are held at 0. In shift mode
``scan_en`` is 1 and both clocks run at 10 ns.

Requests and credits
--------------------

Each channel carries at most one request per ``core_clk`` cycle and is
flow-controlled by credits. The crossbar starts with no credit. A
``req_credit`` pulse (high for one cycle) gives the crossbar one credit on
that channel, and each request it sends, fence copies included, uses one.
The crossbar may use a credit sampled at edge m for a request sampled at edge
m+1 or later. That one-cycle turnaround is the shortest. Each pipe has eight
request-buffer entries, which keep the full read rate for a turnaround of up
to three cycles (see `Throughput`_). While ``xbar_link_up`` is 0 the slice returns no
credit and ignores ``req_valid``.

Read and write requests of pipe ``p`` must have ``req_addr[6] == p``. Reads
return the whole half-line and ignore ``req_mask`` and ``req_data``. Writes
return nothing. A write with an all-zero mask is legal, changes no byte, and
counts for fences like any other write. Fences ignore ``req_addr``,
``req_mask`` and ``req_data``, and they are not checked against the pipe.

Requests on one channel are served in the order in which they were sampled.
A read returns, for each byte, the value of the newest write to that byte
that was sampled on the same channel before the read, or the memory's value
when there is none. Because each address belongs to one pipe, this
orders all requesters' accesses to one address by their arrival at the slice.

A credit is returned when a request has left the request buffer, when a fence
copy has been taken, and when a discarded request (see `Protocol errors`_) has
been removed. The slice returns at most one credit per cycle on each channel.
Credits that fall due in one cycle are counted and returned on the following
cycles, so none is lost.

Responses
---------

A read gets exactly one response on the channel that carried it. Responses
have no flow control, so the crossbar must take one every cycle. The crossbar
reserves room for a response when it sends the read.

``rsp_id`` and ``rsp_addr`` repeat the read's ``req_id`` and
``req_addr[39:5]``. When ``rsp_err`` is 0, ``rsp_data`` holds all 32 bytes of
the half-line by the rule of the previous section. When ``rsp_err`` is 1 the
memory returned an error for the fill that the read waited on, and
``rsp_data`` has no meaning.

Responses are not returned in request order. Match a response to an
outstanding read with the same ``rsp_id`` and ``rsp_addr``. When several such
reads are outstanding, they return the same data unless a write to that
half-line came between them on the channel, and in that case the older read
responds first, so matching the oldest one is always correct.

A read hit that meets no other traffic is sampled at edge n and its response
is sampled by the crossbar at edge n+7, which is the specification's limit of
seven cycles. A read miss responds after its fill returns.

Fences
------

A fence is sent by the crossbar as one copy on each channel, with
``req_op`` = 2 and the requester in ``req_id``. The two copies may be sent in
different cycles. Each copy uses a credit on its channel and takes no
buffer entry.

On each channel, the writes of a requester that were sampled before that
channel's copy of a fence belong to the fence's epoch, and those sampled after
it belong to the next. The slice acknowledges a fence once both copies have
arrived and every write of its epoch, on both channels, has merged into the
cache. A merged write is seen by all later reads. The acknowledgement is one
cycle of ``xbar_fence_ack_valid`` with the requester in ``xbar_fence_ack_id``.

Every fence that is not refused is acknowledged once, and the fences of one
requester are acknowledged in the order sent. At most one acknowledgement is
given per cycle over all requesters, and the order between requesters is
free. An acknowledgement is sampled no earlier than edge n+9 for a write of
its epoch sampled at edge n, and no earlier than edge n+4 when the later of
its two copies is sampled at edge n. Both bounds are reached when nothing
waits.

A requester holds a fence from the cycle that it sends the first copy until
its acknowledgement is sampled. A requester may hold at most ``EPOCHS`` fences (1 as
built, legal values are 1 to 3), and it must send no write or fence while it
holds that many. The slice checks this per channel, when
a request arrives, against the fences whose copy on that channel it has taken
and not yet acknowledged. A write or fence copy sampled in the three cycles
before the edge that samples an acknowledgement that lowers the count may be
judged either way, and a write judged over the limit there may count into the
next epoch instead of delaying that acknowledgement. A request sampled at or
after that edge is judged against the lowered count. A test of the limit must
stay clear of that window. The outcomes of a request over the limit are listed
under `Protocol errors`_.

Memory port
-----------

Both memory channels use valid and ready. A transfer takes place at an edge
where both are 1. Once ``mem_req_valid`` is 1 it stays 1, with all
``mem_req_*`` fields unchanged, until the request is taken. While it is 0 the
other ``mem_req_*`` pins have no meaning: they may show the last request taken
or, after a core reset, a request that is never sent. The memory must
hold ``mem_fill_valid`` and the ``mem_fill_*`` fields in the same way until
``mem_fill_ready`` takes the fill.

The slice sends two kinds of memory request:

===============  =================  =================================================
kind             ``mem_req_write``  fields
===============  =================  =================================================
fill request     0                  ``addr`` and ``tag``, mask and data have no meaning
write-back       1                  ``addr``, ``mask`` and ``data``, tag has no meaning
===============  =================  =================================================

A fill request asks for one half-line. Its tag is ``{pipe, entry}``, where
``entry`` is one of the pipe's eight miss-table entries, so at most 16 fill
requests are outstanding and no tag is reused before its fill is taken. The
slice may send a fill request for a half-line whose earlier fill request is
still outstanding. A
write-back carries one dirty half-line with the byte-valid bits of that half
as its mask. Bytes outside the mask must not be written. A write-back with a
zero mask can occur (a line allocated by a zero-mask write) and changes
nothing.

Each pipe's memory requests leave in the order that the pipe queued them.
When both pipes have a request waiting, the port alternates between them. It
sends the request of the pipe that did not send the previous one, or of pipe 1
when no request has been sent since the core reset. A request that waits
alone is sent without waiting for the other pipe. You can tell the
pipe of a request from ``mem_req_addr[6]``. The slice sends no fill request
for a half-line while a write-back of that half-line is owed and not yet
taken.

The memory side must obey these rules:

- It performs the requests to one half-line address in the order taken. A
  fill returns the data of every write-back to that half-line taken before
  its fill request, and of none taken after it.
- It answers each fill request once, with its tag, after any delay and in
  any order. Write-backs get no answer.
- When ``mem_link_up`` falls, it discards the answer to each fill request
  that it took before the fall, whenever that answer becomes ready. The
  write-backs that it took are still performed.

A fill with ``mem_fill_err`` = 0 writes its bytes into the line, but only the
bytes that are still invalid, so that a write merged while the fill was
outstanding is kept. The reads waiting on it then respond. A fill with
``mem_fill_err`` = 1 writes nothing, its waiting reads respond with
``rsp_err`` = 1, and the error FILL_ERR is recorded.

``mem_fill_ready`` is 0 while ``mem_link_up`` is 0, and it may also be 0 at
other times when the slice cannot take the fill. It is always 0 in the cycle
after a fill is taken, so fills are taken at most every second cycle.

Registers
---------

The registers sit on an AHB-Lite slave in the fabric domain. Their map, the
AHB transfer timing with its wait and ERROR cases, the capture of the first
error, ``err_irq`` and the delay of each crossing are specified in `Registers
<registers.rst>`_. During a fabric reset ``ahb_hreadyout`` is 1 and
``ahb_hresp`` is 0. The sections below give what the registers do to the
traffic of the slice, and `Protocol errors`_ gives the requester and address
that each error captures.

Flush
~~~~~

A flush cleans and invalidates all lines of both pipes. Each dirty half is
written back and each line becomes invalid. The flush completes, and DONE is
set, once all write-backs of the flush have been taken by the memory. When
DONE is set, memory holds all writes that had merged before the core started
the flush. A write that is acknowledged by a fence before START is written
has merged.

While a flush runs, each pipe first finishes the ops it has issued and waits
for their fills, then walks all lines, and takes no request from its buffer
until the walk is done. Requests sent meanwhile wait in the buffer, credits
stop once it is full, and the requests are served after the walk under the
usual data rule. A write sampled after START was written may therefore stay
dirty in the cache after the flush, or be written back by it if the core had
not yet started the flush.

Way masks
~~~~~~~~~

A way mask limits which ways of its pipe a miss may allocate. It does not
affect hits, so a line in a way that is no longer enabled still hits until it
is evicted or flushed. A write of a new mask takes effect for all requests
sampled 50 ``core_clk`` cycles or more after the data phase of the AHB write
ends. Requests sampled earlier may use either the old or the new mask. A
request that waits inside the slice takes the mask in force each time it is
issued again, so a miss that waited under the old mask may allocate under the
new one. No request is lost or hangs when the mask changes under it, even when
all newly enabled ways are busy with a fill. A test can observe the mask
through evictions: with a one-way mask, every miss to a set evicts the line
held in that way. A miss takes an enabled way that holds no line before it
evicts a line. Among several enabled ways that hold lines the choice of the
victim is free (the slice uses a pseudo-LRU order), so
a test must not depend on which of them a miss evicts.

Protocol errors
---------------

=====  ===============  ================================================  =================================================  ==============================
bit    name             cause                                             what the slice does                                info captured
=====  ===============  ================================================  =================================================  ==============================
0      ``REQ_PIPE``     read or write with ``req_addr[6]`` not equal to   discards it, returns its credit, no response,      ``req_id``, ``req_addr``
                        the pipe                                          it does not count for fences
1      ``REQ_OP``       ``req_op`` = 3                                    discards it, returns its credit, no response       ``req_id``, ``req_addr``
2      ``REQ_CREDIT``   request (any op) sampled while the crossbar       drops it and owes no credit for it                 ``req_id``, ``req_addr``
                        holds no credit on that channel
3      ``FENCE_LIMIT``  write or fence copy while the requester holds     a write is taken and counted into the epoch of     ``req_id``, address zero
                        ``EPOCHS`` fences on that channel, outside the    the newest fence held, whose acknowledgement then
                        window of `Fences`_                               waits for it. A fence copy is dropped, its credit
                                                                          is returned, and it is never acknowledged
4      ``FILL_TAG``     fill whose tag names no miss-table entry          takes the fill and discards it                     id and address zero
                        waiting for a fill
5      ``FILL_ERR``     fill with ``mem_fill_err`` = 1                    writes nothing, waiting reads respond with         id of the first waiting read,
                                                                          ``rsp_err`` = 1                                    the fill request's address
=====  ===============  ================================================  =================================================  ==============================

A discarded or dropped request has no other effect. In particular a discarded
write does not count for fences. The slice keeps its own count of the
crossbar's credits on each channel (credits pulsed since ``xbar_link_up`` rose,
less requests sampled), so a request is checked whether or not a buffer entry
happens to be free. The count includes a credit from the edge at which the
crossbar samples it, so a request sampled at that same edge takes the credit
without an error.

The limit is judged on each channel alone, so a crossbar that breaks it can
have one copy of a fence taken and the other refused. The requester then
receives fewer acknowledgements than it sent fences, until the next core
reset. The acknowledgements that do come are never early: the k-th
acknowledgement comes only after every write that preceded the k-th fence
has merged.

Where requests meet
-------------------

Requests to one address always travel on one channel, so their order is the
order of arrival on that channel. The table gives the outcome of each case in
which requests can meet on one address or one resource. Where the order is
free, the slice may choose and a test must accept either outcome.

=============================================  ===============================================================
case                                           outcome
=============================================  ===============================================================
read then read of one half-line, from one      both return the same data unless a write came between them.
requester or two                               The response order is free
read then write of one half-line, from one     the read returns the data from before the write. The write
requester or two                               waits inside the slice, behind the read's fill if it has one
write then read of one half-line               the read returns the write's bytes, forwarded when the write
                                               has not yet reached the array
write then write of one half-line, from one    both merge in arrival order. Where the masks overlap the
requester or two                               later write's bytes win
read of a partly valid half-line, then a       the read returns the valid bytes with the missing ones filled
write to it (R3)                               from memory, never the write's bytes
lines in ways ``2k`` and ``2k+1`` of one set   independent, although the two ways share a row of the valid
                                               arrays. Writes to both in adjacent cycles keep both lines'
                                               bytes
two misses to different lines of one set       each allocates its own way. The younger may be replayed
                                               inside the pipe, which changes only its latency. With fewer
                                               enabled ways than lines, a later miss may evict an earlier
                                               line, and its data is written back if dirty
a miss while every enabled way of its set      the request waits inside the slice until a fill completes.
waits for a fill                               Nothing is lost and no error is raised
two reads, or a read then a write, to one      both reads return the filled data (R1). The write merges
missing line in adjacent cycles                after the read has responded
read miss, then a write hit in the same set,   the write survives and is written back at the eviction (R2)
then an eviction of the written line
a fill and a write to one half-line            the write waits as for any read before it. The fill fills
                                               only invalid bytes, and later reads see the write's bytes and
                                               memory's for the rest
a fill and a write to the other half of the    independent. The write merges at once
line
an eviction and a fill of the same line        the write-back of each dirty half is sent before any fill
                                               request for that half (R4), so the fill returns the
                                               written-back data
a fill that fails                              the read whose miss sent the fill request responds with
                                               ``rsp_err`` = 1. Another read of the half-line sampled no
                                               later than the edge that takes the fill may respond with
                                               ``rsp_err`` = 1 or with data from a new fill. A later read
                                               requests a new fill
requests replayed after an allocation or lock  invisible at the ports except in latency. Requests keep their
                                               channel order
two pipes and one requester's fence            acknowledged after both copies have arrived and the epoch's
                                               writes on both channels have merged, in whatever order the
                                               copies arrive
fences of two requesters due in one cycle      acknowledged in successive cycles, in a free order
fence copy and buffer credit due in one cycle  both credits are returned, in successive cycles (R10)
memory requests held not ready                 no request or data is lost. A pipe stops taking requests
                                               from its buffer while its share of the memory queue is
                                               reserved, and credits stop when the buffer is full. Traffic
                                               resumes when ready returns (R7)
memory requests of both pipes waiting          sent alternately, one from each pipe, see `Memory port`_
a flush and traffic                            see `Flush`_
way-mask change during misses                  see `Way masks`_ (R6)
over-limit write or fence                      see `Protocol errors`_
=============================================  ===============================================================

Resets and link-up
------------------

Each reset is synchronous to its own clock and may be asserted alone, in the
middle of traffic. A reset of one cycle or longer is enough. No port takes a
transfer while the logic behind it is in reset.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` low resets the core domain. ``xbar_link_up`` and
``mem_link_up`` fall within three cycles of the first edge that samples
``core_rst_n`` low. Every request inside the slice is lost: reads get no
response, writes are lost, and fences are never acknowledged. Every line is
lost, dirty lines included, so software flushes first when it needs the data.
Responses, acknowledgements and credits may still appear in the cycles before
the link falls and must be correct. The registers keep their values. A flush
that was running starts again after the reset and completes normally. Errors
of the last cycles before the reset may be lost.

After ``core_rst_n`` is sampled high, the slice clears its tag arrays over 64
cycles. ``xbar_link_up`` and ``mem_link_up`` then rise together, no earlier
than 64 and no later than 80 cycles after the release. By then the core copy
of each way mask equals its register.

When ``xbar_link_up`` falls, the crossbar clears its credit count for the
slice, discards all requests that it holds for the slice (fence copies
included), and ends the slice's outstanding reads and fences with error
responses to its requesters. When ``mem_link_up`` falls, the memory side
discards the answers to the fill requests it took before the fall.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``fab_rst_n`` low returns all registers to their reset values and ``err_irq``
to 0. The core keeps running and loses no request. The way masks in the core
converge to the reset value 0xFF, under the timing of `Way masks`_ counted
from the release. A flush that was running is withdrawn from the registers.
The core may finish it, but its completion sets no DONE, and a flush started
after the fabric reset completes only after a flush that started after the
core saw the new request. Errors that occur while ``fab_rst_n`` is low may be
recorded after the release or lost.

Resets across the register crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The order of events above holds at any ratio and phase of ``core_clk`` and
``fab_clk``, because no handshake between the two domains counts cycles of
the other clock. The latencies in cycles are given at the specification's
clocks. At other ratios each of them is at most 20 cycles of the slower clock.
Each reset is passed to the other domain by a four-phase reset handshake of its own, and the way-mask, flush and error handshakes
stand still on both sides from the moment that either side sees the reset
until that handshake has gone round, so that neither side acts on a level
sent before the reset (see `Registers <registers.rst>`_). The crossing test
checks this at the specification's clocks and at twelve other clock pairs
from 1:10 to 10:1, with resets of either domain in mid-traffic (see
`Verification <verification.rst>`_).

At power-up, while the flip-flops hold arbitrary values, both resets must be
low together for at least eight cycles of the slower clock. Each reset
handshake goes round five flip-flops, and that time lets them settle to
levels that were actually sent. Later resets of either domain alone
need no such overlap.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ================================================================
port              first transfer that is taken
================  ================================================================
AHB               an address phase sampled at the first ``fab_clk`` edge that samples
                  ``fab_rst_n`` high
crossbar          the request that uses the first credit. After ``xbar_link_up`` rises
                  the slice returns eight credits on each channel, one per cycle, the
                  first within four cycles
memory fills      a fill at the first edge where ``mem_fill_ready`` is 1, which is
                  no earlier than the rise of ``mem_link_up``
memory requests   the slice sends none while ``mem_link_up`` is 0
================  ================================================================

Throughput
----------

A pipe takes one request per cycle. A read hit sampled at edge n passes P2
on edge n+2, its buffer entry is freed on edge n+3, and its credit leaves on
edge n+4, so with the one-cycle turnaround the entry is in use again from
edge n+6. The credit loop is therefore six cycles long at a turnaround of one
cycle and grows by one cycle for every further cycle of turnaround. Eight
entries cover a loop of eight cycles, so a stream of read hits runs at one per
cycle, and each pipe returns 32 bytes per cycle, as long as the crossbar's
turnaround is three cycles or less. At a turnaround of t cycles above three
the rate is 8 / (t + 5) of full rate. Writes merge at one
every two cycles per pipe, so a stream of write hits runs at 0.5 writes per
cycle. The workload run of the testbench measures both rates and the read-hit
latency of `Responses`_. Hits that follow hits in one set are never
replayed, so a stream over sequential half-lines keeps the full rate.
