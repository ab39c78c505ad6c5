Fences and the request port
===========================

Each pipe has its own request port (``xbar_port``), which holds the requests of
its crossbar channel in a buffer of eight entries and returns credits. One fence
tracker (``fence_tracker``), placed between the two pipes, counts every
requester's outstanding writes per release epoch and acknowledges fences. The
pipe's side of the interface is described here as far as these units depend
on it.

Request port
------------

A request is captured from the pins at edge *n* straight into the buffer entry
at the allocation pointer. Every entry has its own clock gate (``clock_gate``,
test enable on ``scan_en``), so no multiplexer sits between a pin and its flop.
The gate of the entry at the allocation pointer is open in every cycle in which
``req_credit`` has left the crossbar a credit, because that entry is then free,
so the entry follows the pins until a request takes it.
A small copy of the request (valid, op, id, address bits 39:5, the entry used)
is registered at the same edge, and the port checks and reports it from that
copy in the next cycle.

The buffer is a FIFO with three pointers. The allocation pointer advances when
a read, a write or a bad request is captured. A fence copy also lands in the
free entry at the allocation pointer but does not advance it, so it takes no
entry. The issue pointer advances when the pipe takes the head, and the retire
pointer when the oldest issued entry passes P2. A captured request is visible
to issue in the cycle after its capture edge, so the pipe can issue it at edge
*n* + 1.

.. list-table:: Entry contents
   :header-rows: 1

   * - field
     - bits
     - written
   * - op
     - 2
     - at capture, through the entry's clock gate
   * - id
     - 6
     - at capture
   * - address [39:5]
     - 35
     - at capture
   * - mask
     - 32
     - at capture
   * - data
     - 256
     - at capture
   * - epoch
     - 1 (2 for ``EPOCHS`` = 3)
     - at edge *n* + 1, from the tracker's answer

Address bits 4:0 are not stored, because the byte mask selects the bytes of the
half-line.

Credits
~~~~~~~

The port keeps two counts. The held count is the number of credits that the
crossbar holds for this port as far as the slice knows. It rises when a credit
is sent and falls when a request is captured. The owed count is the number of
credits waiting to be sent. It rises by one in the cycle after an entry
retires (bad requests included), because the retire from the pipe's P2 is
registered first for timing, and by one for every fence copy accepted, so a buffer
credit and a fence credit that fall due in one cycle are both kept. One
``req_credit`` pulse leaves per cycle while the owed count is not zero.

With a correct crossbar the held count, the owed count and the entries in use
add up to eight at all times.

Interface to the pipe
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``head_valid``
     - to pipe
     - an entry waits at the issue pointer
   * - ``head_op``, ``head_id``, ``head_addr[39:5]``, ``head_mask``, ``head_data``
     - to pipe
     - fields of that entry, from the buffer registers through a one-hot multiplexer
   * - ``head_bad``
     - to pipe
     - op 3, or address bit 6 not equal to ``PIPE``
   * - ``issue``
     - from pipe
     - the head is taken
   * - ``cancel``
     - from pipe
     - every issued entry that has not retired will issue again
   * - ``retire``
     - from pipe
     - the oldest issued entry passes P2 in this cycle
   * - ``p2_epoch``
     - to pipe
     - epoch field of the entry at the retire pointer
   * - ``rsp_load`` and ``rsp_load_*``
     - from pipe
     - loaded into the P5 response register at the next edge, and from there into the response
       pin registers one edge later

The pipe must keep these rules:

- ``retire`` is asserted in the cycle in which the op is in P2 and is not
  cancelled. ``p2_epoch`` in that cycle then belongs to that op, and the pipe
  carries it to P6 as ``merge_epoch``.
- ``cancel`` rewinds the issue pointer to the retire pointer after that cycle's
  retire. An ``issue`` in the same cycle is ignored, so the pipe must drop the
  op that it issued in that cycle as well.
- A bad request is issued as a no-op. It retires and returns its credit, gets
  no response and never merges.
- Every write that was counted produces exactly one ``merge_valid`` pulse.

Fence tracker
-------------

Every pipe keeps, for each requester, the epoch that its writes count into.
The tracker holds for each requester:

.. list-table::
   :header-rows: 1

   * - register
     - width
     - meaning
   * - ``pending0``, ``pending1``
     - 1 or 2
     - fence copies accepted on that pipe and not yet acknowledged (0 to ``EPOCHS``)
   * - ``oldest``
     - ``EPOCH_W``
     - epoch number of the oldest unacknowledged fence
   * - ``count[e]``
     - 5
     - writes of epoch *e* counted and not yet merged, one counter per epoch

A pipe's writes for a requester count into epoch ``oldest + pending``, modulo
``EPOCHS``. A fence copy on a pipe increments that pipe's ``pending``, which
closes the epoch on that pipe. The counter is 5 bits wide because a requester
can hold at most 20 writes at once (eight buffer entries and two writes between
P3 and P6 on each pipe).

The request port sends a tracker event one cycle after capture (``ev_valid``,
``ev_fence``, ``ev_id``) for every accepted fence copy and for every write on
its own pipe. The tracker answers in the same cycle with ``ev_epoch``, which
the port stores in the write's entry. At P6 the pipe sends ``merge_valid``,
``merge_id`` and ``merge_epoch``, which decrement the same counter.

Counter update
~~~~~~~~~~~~~~

A counter can take two increments (one write event per pipe) and two
decrements (one merge per pipe) in one cycle and is current at the next edge.
Each of the six sources is decoded to 64 one-hot strobes, each counter selects
its own strobes by epoch, and a small adder per counter adds the net change of
−2 to +2. No counter is read through a multiplexer on the way, so the update
fits one cycle.

Acknowledgements
~~~~~~~~~~~~~~~~

A requester is ready when both ``pending0`` and ``pending1`` are non-zero and
the counter of its oldest epoch is zero. Readiness is registered, then a
round-robin arbiter picks one ready requester per cycle and loads
``fence_ack_valid`` and ``fence_ack_id``. The granted requester's ``oldest``
advances, and both of its ``pending`` counts fall by one. Its registered ready
bit is cleared in the same cycle, because it is the only bit that can be
stale. Every other change between the readiness check and the grant can only
make a requester less ready in a way that does not matter (see the model
results below).

.. list-table:: Acknowledgement latency
   :header-rows: 1

   * - event
     - ``fence_ack_valid`` register loads at
   * - later fence copy captured at edge *n*, no writes of the epoch pending
     - edge *n* + 3
   * - last ``merge_valid`` of the epoch in the cycle before edge *m*
     - edge *m* + 2

Acknowledgements of one requester leave in epoch order. Requesters that are
ready at the same time are served in turn, one per cycle.

Limits and protocol errors
--------------------------

A requester may hold at most ``EPOCHS`` unacknowledged fences and must not send
a write while it holds that many. The port and the tracker handle each
protocol error as shown below. Each error is a one-cycle pulse to the error
collector, with the requester id, and for the port's errors the address.

.. list-table::
   :header-rows: 1

   * - case
     - detected by
     - ERR_STATUS bit
     - what happens
   * - op 3
     - port, cycle after capture
     - REQ_OP
     - the entry is kept and retires as a no-op, so its credit returns
   * - read or write with address bit 6 not equal to ``PIPE``
     - port, cycle after capture
     - REQ_PIPE
     - as for op 3, and the write is not counted
   * - request (fence copy included) while the held count is zero
     - port, cycle after capture
     - REQ_CREDIT
     - the request is not written, owes no credit and does not reach the tracker
   * - write while its pipe holds ``EPOCHS`` fence copies of the requester
     - tracker, cycle after the event
     - FENCE_LIMIT
     - the write counts into the newest closed epoch and is merged as usual
   * - fence copy while its pipe already holds ``EPOCHS`` copies of the requester
     - tracker, cycle after the event
     - FENCE_LIMIT
     - the copy is dropped and will never be acknowledged, but its credit returns

The tracker reports one FENCE_LIMIT pulse per cycle. When both pipes report in
the same cycle, pipe 0's requester id is given. FENCE_LIMIT has no address.

Outside the window given under Fences in `Interface <interface.rst>`_, a
write beyond the limit delays the acknowledgement of the newest closed epoch,
so no acknowledgement comes before a write that preceded it. A write sampled
in the three cycles before the edge that samples an acknowledgement that
lowers the count may instead count into the next epoch, because readiness is
registered one cycle before the grant. A fence copy beyond the limit is
decided on each pipe alone. The copies can therefore
be dropped on one pipe and accepted on the other, and the requester then gets
fewer acknowledgements than it sent fences until the next core reset. The
acknowledgements that do come are never early: the *k*-th acknowledgement is
given only after the writes that preceded the *k*-th fence have merged.

Reset and link-up
-----------------

The core reset clears the pointers, both credit counts, the capture copy's
``accept`` and ``link_up`` flags (which mask ``cap_valid``, left without reset
so that no gate stands before it), the tracker's counters, epochs and readiness, and the acknowledgement and error
registers. Buffer entries, entry epochs and the response data are not reset.

While ``link_up`` is low, nothing is captured and no credit is sent. The held
count is zero and the owed count is eight. When ``link_up`` rises, the port sends
its eight credits, one per cycle. ``link_up`` falls only with a core reset, and
at that fall the crossbar must discard every request that it holds for the
slice (fence copies included) and end the slice's outstanding reads and fences
with error responses. Any fence copy that reaches the slice after link-up
therefore belongs to a fence sent after the reset.

Timing
------

Every request pin, ``req_valid`` and ``req_op`` included, goes straight into a
flop. The allocation pointer and the credit state work from the capture copy.
The held count and ``accept`` are registered for both outcomes of the edge
(a request took a credit or not), and the capture copy picks one in the next
cycle. The allocation pointer applies a capture one cycle late, as the retire
pointer applies a retire, and the entry loads and ``cap_slot`` see the
capture at once through ``alloc_base``. ``head_valid`` is the decoded capture
ORed with ``waiting_q``, a flag registered at each edge for the pointers after
that edge, because a request captured at the last edge cannot have issued yet.
The flag is found for every outcome of ``cancel``, ``retire`` and ``issue``,
which arrive late from the tag compare and only select among them. The entry
clock-gate enables come from registers alone, since a gate's clock arrives well before
the registers' mean, against which the port budgets count. The response pins
and ``req_credit`` come straight from registers on the ungated clock.

Inside the tracker, the longest paths are the counter update from ``ev_id``
and ``merge_id`` and the arbiter from the ready register to ``pending``. The
``ev_epoch`` answer is a 64-to-1 multiplexer from ``ev_id`` back to the port's
epoch registers in the same cycle, and it is the path between the units to
watch after placement.

The figures below come from OpenSTA on each module alone, synthesized with the
flow's speed script for ABC at the slow corner, with an ideal clock, no wires,
30 ps of uncertainty and the input delays shown. They are estimates that leave
out placement.

.. list-table::
   :header-rows: 1

   * - module
     - path
     - input delay
     - slack
   * - ``xbar_port``
     - request pin to register
     - 650 ps
     - 129 ps
   * - ``fence_tracker``
     - register to register
     -
     - 230 ps
   * - ``fence_tracker``
     - ``ev_*`` or ``merge_*`` to register
     - 150 ps
     - 198 ps
   * - ``fence_tracker``
     - ``ev_id1`` to ``ev_epoch1``
     - 150 ps
     - 653 ps of arrival, leaving 317 ps for the wires and the port's epoch register

Size
----

Cell counts from a Yosys synthesis of each module alone (``synth``, then ABC
mapping to the ASAP7 RVT cells at the slow corner, no scan) are listed below.
They are estimates for sizing, not results of the flow.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
   * - ``xbar_port`` (one)
     - 3,861
     - 2,372 and 7 clock gates
   * - ``fence_tracker``, ``EPOCHS`` = 1
     - 4,154
     - 590
   * - ``fence_tracker``, ``EPOCHS`` = 2
     - 8,268
     - 1,102
   * - ``fence_tracker``, ``EPOCHS`` = 3
     - 12,000
     - 1,486

Each epoch adds about 4,000 cells to the tracker, most of them in the 64
counters with their two-increment, two-decrement adders.

Model results
-------------

``model/fence.m`` is a Murphi model of the messages, checked with Rumur
(``make model``). It has two requesters, both channels with their credits, a
crossbar that holds one request per channel, request buffers of two entries,
one write between P2 and P6 per pipe, fence copies, the tracker's counters and
epochs, acknowledgements, and one core reset with link-down and link-up. Every
channel step is one cycle, in which a request can be captured, an entry can
retire and one credit can be returned. Merges and acknowledgements are
separate steps, so the two pipes merge in any order against each other.

Each write carries the number of fences that its requester had sent and not
seen acknowledged. The model checks:

- no acknowledgement comes while a write that preceded the fence (on either
  channel) is held, buffered or in the pipe,
- no acknowledgement comes to a requester with no fence outstanding, so every
  fence is acknowledged at most once and in order,
- every counter matches the writes of its epoch, and no merge finds a zero
  count (Rumur also stops on any value out of its range),
- credits held, owed and in use add up to the buffer size while the link is
  up,
- no pipe holds more fence copies of a requester than the requester has
  fences outstanding (checked only while requesters keep the limit),
- from every state the slice can return to idle with every credit home and
  every fence acknowledged (liveness), and no state is stuck.

.. list-table::
   :header-rows: 1

   * - case
     - what the model showed
     - decision
   * - ``EPOCHS`` = 2
     - no error, 832,672 states, 16 s
     - none needed
   * - ``EPOCHS`` = 1
     - no error, 14,682 states, under 1 s
     - none needed
   * - a fence credit and a buffer credit fall due in one cycle, sent on one
       wire (``CREDIT_COUNTER`` false)
     - the credit balance fails after six steps, and with that check removed
       the liveness check fails because the lost credit never returns
     - count owed credits and send one per cycle
   * - the crossbar keeps held fence copies over a link fall
       (``DISCARD_HELD`` false)
     - a fence copy held over a core reset is captured after link-up, and the
       tracker holds more copies than the requester has fences outstanding.
       With that check removed the requester receives an acknowledgement with
       no fence outstanding, and with that check removed too the
       acknowledgement comes while the requester's new write is still held in
       the crossbar
     - the crossbar must discard held requests and fence copies at the fall
       (see Reset and link-up)
   * - requesters may send one fence, and any number of writes, beyond the
       limit (``OVER_LIMIT`` true, ``EPOCHS`` = 1)
     - no early acknowledgement, no counter out of range, and the slice always
       returns to idle. Fences beyond the limit may stay unacknowledged.
       1,510,110 states, 27 s
     - a write beyond the limit counts into the newest closed epoch, and a
       fence copy beyond the limit is dropped and never acknowledged. Both
       report FENCE_LIMIT
   * - ``OVER_LIMIT`` true with ``EPOCHS`` = 2
     - not finished within 5 minutes, even without the core reset
     - left unchecked

The counterexamples become these bench cases. Requester and address numbers
are examples.

1. Credit collision. Hold the pipe so that a write of requester 1 on pipe 0
   stays in the buffer. Then let it go, and send a fence of requester 2 so
   that its pipe 0 copy is captured in the cycle in which the write passes P2.
   After the traffic drains, the crossbar must have eight credits for pipe 0.
   Repeat with fences inside a stream of back-to-back reads.
2. Fence copy across a core reset. Requester 5 sends a fence while the pipe 1
   copy cannot be sent for lack of a credit. Assert the core reset. The
   bench's crossbar discards the held copy and ends the fence with an error.
   After link-up and the eight credits on each pipe, requester 5 writes on
   pipe 1 and then sends a fence. Exactly one acknowledgement must come, and
   only after both copies of the new fence were sent.
3. Third fence. With ``EPOCHS`` = 2, hold the pipe so that a write of
   requester 20 cannot merge, and send three fences. FENCE_LIMIT is set with
   id 20, and exactly two acknowledgements come after the write merges.
4. Write beyond the limit. With ``EPOCHS`` = 2, requester 21 sends two fences,
   then a write while neither is acknowledged. FENCE_LIMIT is set, the write's
   data is in the cache, and the second acknowledgement comes after it.
5. Copy dropped on one pipe. With ``EPOCHS`` = 1, send fence F1's pipe 0 copy,
   then fence F2's pipe 0 copy (FENCE_LIMIT), then F1's pipe 1 copy. One
   acknowledgement comes. Then send F2's pipe 1 copy, which is accepted, and
   no second acknowledgement comes.

What the model leaves out, and why:

- Reads. A read takes an entry and returns a credit like a write that is not
  counted, so it adds states and no new message.
- More than one write between P2 and P6 per pipe. A pipe merges its writes in
  issue order, so one place keeps the order that matters.
- The register stages of the units. The model's tracker event, counter update
  and acknowledgement are each atomic. In the RTL the ready bit is one cycle
  old when the grant is made. Between the check and the grant a pipe's
  ``pending`` can only rise, and a counter of the oldest epoch can only rise
  through a write beyond the limit (with ``EPOCHS`` = 1), which came after the
  fence and need not be waited for. The granted requester's own bit is masked.
- REQ_OP, REQ_PIPE and REQ_CREDIT. These requests never reach the tracker.
- More than one core reset, more than two requesters, and more than one
  request held by the crossbar per channel.

To run a variant, change the constant at the top of ``model/fence.m`` and run
``make model``.
