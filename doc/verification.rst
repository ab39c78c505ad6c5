Verification
============

The slice is verified at its ports by one self-checking testbench,
``llc_slice_tb``, written from `Interface <interface.rst>`_ and
`Registers <registers.rst>`_ rather than from the RTL. The DUT stands once, as
``dut``, with its default ``EPOCHS`` of 2. The bench drives every port, never
looks inside the DUT, and decides pass or fail from what it sees at the pins.
The SRAM macros and the clock gate are simulated with the models in
``tb/models/``.

Every run is driven by a case file in ``tests/cases/``. A case file holds the
stimulus of the run and what the reference model expects from it, and the
bench reads it with ``$readmemh``. The case files are generated, so you change
a test in ``tests/gen_cases.py`` and never edit a case file by hand.

Testbench
---------

=========================  ====================================================================
file                       contents
=========================  ====================================================================
``tb/llc_slice_tb.sv``     top: clocks, resets, the DUT, the sequencer that plays the case file,
                           link and reset checks, the workload figures
``tb/llc_tb_pkg.sv``       record layout, the data hash shared with the reference model, ``fail``
``tb/xbar_channel.sv``     crossbar model of one channel: credits, requests, response checks
``tb/fence_checker.sv``    fence acknowledgements, and the room each requester has under the limit
``tb/mem_model.sv``        memory model: valid and ready with stalls, fills, write-backs, image
``tb/ahb_master.sv``       AHB-Lite master with wait states and ERROR responses
=========================  ====================================================================

The sequencer reads one record at a time. A request record is queued on its
channel and the sequencer goes on at once, so a block of requests flows as
fast as credits allow. Other records wait, reset a domain, configure the
memory model, access a register or check the memory image. Each run prints a
line per phase and ends with ``BENCH PASS``, or with ``BENCH FAIL`` and the
first failed check, the simulated time and the record number.

You build and run the bench with Verilator from the project root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module llc_slice_tb -Itb -Itb/models \
     rtl/llc_pkg.sv rtl/<units>.sv tb/models/*.v tb/llc_tb_pkg.sv tb/ahb_master.sv \
     tb/fence_checker.sv tb/mem_model.sv tb/xbar_channel.sv tb/llc_slice_tb.sv \
     -Mdir build/tb/obj -o sim
   build/tb/obj/sim +test=basic +period_ns=1.0

``+period_ns`` sets the ``core_clk`` period and defaults to 1.0 ns.
``fab_clk`` always runs at 2.5 ns, with its edges offset from ``core_clk``.
``+turnaround=N`` makes the crossbar use a credit N cycles after it samples it
(1 by default, the shortest turnaround that the specification allows).
``+seed=N`` selects ``tests/cases/random_N.hex`` for the random run and seeds
the memory model's stalls and latencies. A watchdog stops every run at 100 us of simulated time, and
every wait in the bench has its own limit.

Reference model
---------------

``model/llc_ref.py`` models the slice as the interface specifies it: each
channel serves its requests in order, so a read returns, per byte, the newest
write sampled before it on its channel, or memory. Data is never stored in the
case files. The bench and the model both compute it from a 32-bit hash:

- word ``j`` of a write's data is ``mix32((8 * seed + j) ^ 0xA5A5A5A5)``,
  where ``seed`` is the write's number in the case file
- memory starts with a value derived in the same way from each half-line
  address
- a read carries the expected digest of its 32 bytes, and the bench compares
  the digest of ``rsp_data``

Each line of a case file is one 160-bit record, after a first line that
names the generator. ``tests/gen_cases.py`` writes all
eleven files (``random_1.hex`` serves the seed of the random run), and you
regenerate them with ``python3 tests/gen_cases.py``. When a read fails, you
can print the bytes that the model expects for it:

.. code-block:: sh

   python3 model/llc_ref.py explain tests/cases/basic.hex 123

Where the specification leaves an outcome to timing, the bench checks the
rule instead of a value:

- Responses are matched to the oldest outstanding read with the same
  ``rsp_id`` and ``rsp_addr``.
- A memory image is compared only after a fence has acknowledged every write,
  and then only once a flush has completed or a one-way mask has forced the
  eviction. A write-back count after a flush is compared only for a set that
  held one line since the previous flush, where no eviction can occur.
- After a core reset, lines written before it are unknown, and the model
  stops checking them.
- The crossbar model holds back a requester's write or fence while two fences
  before it are unacknowledged, and for three cycles after the
  acknowledgement that frees room. A request sampled at or after that
  acknowledgement is judged against the lowered count, so the three cycles
  are margin only.
- The alternation at the memory port is checked only over requests that
  both pipes certainly hold. A request has queued its memory requests once its
  credit has come back, so after ``mem_req_ready`` has been low for 300 cycles
  the bench counts, on each channel, the requests whose credits have returned.
  It then checks as many memory requests as twice the smaller pipe holds.

Checks
------

=====================  ===========================================================================
where                  check
=====================  ===========================================================================
crossbar channel       every read gets one response with the expected ``rsp_err`` and data, and no
                       response comes for a discarded read
crossbar channel       the crossbar never holds more than eight credits, the first credit comes within
                       four cycles of ``xbar_link_up`` rising, and all eight are home once the slice is
                       quiet
crossbar channel       no credit or response while ``xbar_link_up`` is 0, and no response or credit for a
                       request that a case sends while it is 0
fence checker          an acknowledgement comes only for a held fence, in order per requester, after
                       both copies (at least one edge later), and no earlier than edge n+7 for a
                       write of its epoch sampled at edge n. An over-limit write counts into the
                       newest fence held on its channel
fence checker          no acknowledgement while a write of its epoch still waits behind an older read of
                       its half-line, because that write merges only after the read has responded
fence checker          every fence that is not refused is acknowledged, and none while the link is down
memory model           a fill request never reuses a tag whose fill is owed
memory model           a request stays valid and unchanged until it is taken
memory model           no request and no ``mem_fill_ready`` while ``mem_link_up`` is 0
memory model           image, write-back count and fill count of a half-line against the model
memory model           after ``mem_req_ready`` has been held low, the requests that both pipes had
                       queued leave one from each pipe in turn, counted from ``mem_req_addr[6]``
memory model           no request at all between two records of a case, where the case asks for it
top                    in the workload runs, the read-hit and write-hit rates and the read-hit latency
                       of `Figures`_
top                    ``xbar_link_up`` equals ``mem_link_up``, falls within three cycles of a core
                       reset and only then, and rises 64 to 80 cycles after the release
top                    during a fabric reset ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
                       ``err_irq`` is 0
top                    AHB response (OKAY or ERROR), data-phase length and read data of every register
                       access
top                    ``err_irq`` level after an error is recorded and after it is cleared
=====================  ===========================================================================

The memory model answers fills after a random latency and in any order, except
that the answers for one half-line keep their order. The data of a fill is
taken when its request is accepted, so a fill that overtook a write-back of its
half-line would return old data and fail the read's check. When
``mem_link_up`` falls, the model discards every answer it owes. When
``xbar_link_up`` falls, the crossbar model clears its credits, discards the
requests and fence copies it holds, and stops expecting the outstanding reads
and fences. A case can also mark a request to be sent while ``xbar_link_up``
is 0, after a core reset. The crossbar model then sends it without a credit and
expects nothing from it, and the run fails if such a request finds the link up.

Runs
----

=================================  ===============================================================================
run                                what it covers
=================================  ===============================================================================
``test=basic``                     read and write misses and hits, partial and zero masks, read after write at
                                   distances 0 to 3, back-to-back writes to one half-line, dirty evictions in
                                   one set, a flush compared with memory, the set hash, reads after the flush
``test=hazards``                   R1, R2, R3, R4 and R5 exactly as their cover cases read, two eviction steps
                                   pending at once, two ways that share a valid row written in adjacent cycles,
                                   ten lines of one set back to back, reads that find bytes missing at P5, and
                                   the pipe model's cases C1 to C6
``test=fences``                    fences after writes on both pipes, two requesters due together, empty
                                   fences, six fences at the limit, a copy held on channel 1, the limit reached on
                                   both pipes behind a held fill, R10 (fences inside a read stream, then the
                                   credit count), writes waiting behind read misses, two epochs of every
                                   requester where the second epoch's write waits behind a slow fill, a fence
                                   copy swept across the retire of a write, 64 requesters with three epochs
                                   each on both pipes
``test=errors``                    REQ_PIPE (read and write), REQ_OP, REQ_CREDIT (a write sent without a credit
                                   while all eight entries are held, and a fence copy without a credit, R18),
                                   FENCE_LIMIT (a write and a fence over the limit, on channel 0 for requester
                                   20 and on channel 1 for requesters 30 and 49), FILL_TAG and FILL_ERR, on both
                                   pipes with requester IDs and addresses of alternating bits, each checked in
                                   ``ERR_STATUS``, ``ERR_INFO``, ``ERR_ADDR_LO``, ``ERR_ADDR_HI`` and
                                   ``err_irq``. Also the first error kept, the interrupt enable and the AHB
                                   ERROR responses
``test=waymask``                   a zero mask refused (R19), one-way masks seen through evictions, hits in
                                   disabled ways, R6 (masks rewritten during 360 misses), R5 with a mask change
                                   while ways are locked, misses with no permitted victim
``test=flush``                     a flush of 96 dirty half-lines with exact write-back counts, taken by a memory
                                   that is ready 3% of the time and compared as soon as DONE is read, lines
                                   invalid after it, a flush of clean lines, a flush started while fills and
                                   their waiting reads are pending, a flush under traffic, a final compare
``test=core_reset``                a core reset alone in traffic, R9 (a fill and a fence copy in flight, then the
                                   same requesters and memory tags), requests that wait for the first credit, a
                                   fill with no latency, six resets that each catch twelve requesters with
                                   writes counted but not merged (then a fence of each), registers kept, R8 (a
                                   core reset during a flush, then a new flush compared with memory), and six
                                   core resets during writes, each one cycle later against its writes, each
                                   followed by eight read misses per pipe, two more than its share of the
                                   memory queue holds, while memory takes no request (reset in writes). The
                                   same sweep then runs over three read streams that give miss-table entries
                                   back (reads that join a pending fill, reads cancelled behind a locked way,
                                   fills arriving back to back), each followed by ten read misses per pipe
                                   with fills held, first while memory takes no request (reset in reads), and
                                   over three streams that give write-back slots back (write misses on empty
                                   ways, read hits, write misses on dirty lines), each followed by six lines
                                   per pipe with both halves dirty, the first two evicted one at a time while
                                   memory takes requests and the other four while it takes none, then
                                   compared in memory (reset in evictions). Last come a core reset while one
                                   fence copy is held, resets swept across a train of fence acknowledgements
                                   (reset in fences), and reads sent while ``xbar_link_up`` is 0, which the
                                   slice must ignore (requests in reset)
``test=fab_reset``                 a fabric reset alone in traffic, an AHB read in the first cycle after the
                                   release, registers back to reset values, way masks converging to 0xFF, R8 (a
                                   fabric reset during a flush, then a new flush compared with memory), a
                                   fabric reset 0 to 4 cycles after START whose withdrawn flush never sets DONE
``test=backpressure``              R7 (``mem_req_ready`` held low while both pipes miss on dirty victims, then the
                                   alternation between the pipes as the queue drains), 600
                                   requests with ready 30% and fills up to 80 cycles late
``test=random +seed=1``            1,200 random reads, writes and fences over 80 half-lines in four sets per pipe,
                                   with way-mask and memory changes between blocks, then a compare
``test=workload``                  read hits and merged writes sustained on both pipes, isolated read hits, and
                                   mixed traffic with fences, about 5 us at 1.0 GHz
``test=workload +turnaround=3``    the same at the longest credit turnaround that keeps the full read rate (R14)
=================================  ===============================================================================

Figures
-------

Both workload runs print three figures for pipe 0, and each run fails when a
figure misses what the specification requires at its credit turnaround t:

============================  ==================================================  ==========================
figure                        measured as                                         required
============================  ==================================================  ==========================
``read_bytes_per_cycle``      32 bytes times the responses to a stream of 1,500   32.0 for t up to 3,
                              read hits that fall in the window, over its 1,200   32 x 8 / (t + 5) above
                              cycles
``writes_per_cycle``          write hits of a stream of 800 sampled in the        0.5 for t up to 3
                              window, over its 1,200 cycles
``read_hit_cycles``           the longest latency of 32 isolated read hits on     at most 7
                              both pipes, from the edge that samples the request
                              to the edge that samples the response
============================  ==================================================  ==========================

The window is 1,200 cycles long and starts 200 cycles after the first event
of the stream, once the buffer has filled. The run fails when the stream ends
before the window does. A stream of write hits is taken in bursts (three writes
in six cycles in the present RTL), so a count between two chosen writes depends
on where they fall in the burst. A window fixed in cycles and 1,200 cycles long
holds a whole number of any such pattern up to six cycles long, and the count
is the same wherever the window starts. The specification states the write
rate without a turnaround, but above a turnaround of about eight the credit loop
limits writes as well (0.470 at eleven), so the bench checks the write rate only
where the read rate must be full.

``signoff`` takes the main figures (``bench_read_bytes_per_cycle`` and the
others) from the first run whose name contains ``workload``, which is
``test=workload`` at a turnaround of one, and reports the smallest and largest
value over all runs as ``bench_min_*`` and ``bench_max_*``. The goals of the
specification read the main figures, so the run at a turnaround of three is held
to the full read rate by its own check.

Review findings
---------------

========  =====================================================================================
finding   run that covers it
========  =====================================================================================
R1        ``test=hazards``: two reads, and a read then a write, to one missing line in adjacent
          cycles, on each pipe
R2        ``test=hazards``: a read miss and a write hit in its set among back-to-back reads
          under a two-way mask, six more misses in the set, a reread and a final compare
R3        ``test=hazards``: read then write by one requester to a partly valid half-line and to a
          missing one
R4        ``test=hazards``: a one-way mask, a line with both halves dirty evicted by a miss and
          read back at once on both halves, with exact write-back and fill counts
R5        ``test=hazards`` and ``test=waymask``: a two-way mask, one way locked by a held fill,
          then two misses to the set in adjacent cycles
R6        ``test=waymask``: the mask rewritten three times during a stream of misses
R7        ``test=backpressure``: ``mem_req_ready`` held low for 300 cycles while both pipes miss
          on dirty victims
R8        ``test=core_reset`` and ``test=fab_reset``: each reset alone during a flush, then a
          new flush compared with memory
R9        ``test=core_reset``: a held fill and a held fence copy at the reset, then new misses and
          fences of the same requesters
R10       ``test=fences``: fences of eight requesters inside 80 reads, then the credit count
R14       ``test=workload +turnaround=3``: the full read rate at the longest turnaround that the
          specification covers with eight entries
R17       ``test=fences``: every fence copy carries address zero on both channels
R18       ``test=errors``: a fence copy without a credit, then the credit count
R19       ``test=waymask`` and ``test=errors``: zero mask refused, mask writes with wait states
R20       ``test=errors``: an over-limit fence refused on both channels, and the crossbar model
          keeps legal fences out of the two-cycle window
R22       ``test=workload``: ``read_hit_cycles``
========  =====================================================================================

Cases for the eight-entry buffer and the set hash
-------------------------------------------------

These cases were worked through the plan when the request buffer grew to
eight entries and the set index took in ``addr[24:19]``.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - case
     - run and phases
     - what the bench checks
   * - reads that find bytes missing at P5
     - ``test=hazards``, phases P5 partial reads, P5 partial misses and P5 partial between
     - A half-line holds four valid bytes from a write miss and has no fill pending. It is read five
       times in consecutive cycles, first alone, then with ten read misses of other half-lines right
       behind the reads, then with those misses sent between the reads. Fills are held back in the last
       two, so the misses keep every miss-table entry they take. Every read must respond with the
       written bytes and memory's value for the rest.
   * - a miss with no permitted victim
     - ``test=waymask``, phases no victim one way, no victim sweep and no victim all ways
     - With way mask 0x01, a read of the line in way 0 is followed in the next cycle by a read of another
       line of the set. This is done once with the line fully valid, once with one byte group valid,
       and at fill latencies of 1 to 6 cycles. Both reads must respond correctly, and each dirty half of
       the old line must be written back exactly once. With all ways enabled, five ways are locked by
       held fills and three read hits are in flight when a miss to the set arrives. It must wait and
       then respond.
   * - set hash and slice selection
     - ``test=basic``, phase set hash
     - With a one-way mask on each pipe, 64 lines per pipe whose addresses differ only in
       ``addr[24:19]`` are written and read back after a flush. Each line has a set of its own, so
       neither the writes nor the reads may send a memory request. A hash without ``addr[24:19]`` puts
       all 64 in one set.
   * - the credit loop
     - ``test=workload +turnaround=3``
     - The full read rate and the write rate of `Figures`_ at the longest turnaround for which the
       specification states the full read rate.
   * - two eviction steps pending at once
     - ``test=hazards``, phase two eviction steps
     - Each pipe has a one-way mask, and the enabled way of 32 sets holds a line that is dirty in both
       halves. Two misses to two of these sets are sent back to back, or with one idle cycle between
       them, so each allocation leaves its victim's other half to an eviction step and the second
       step waits behind the first. All four pairs of halves are sent, as read misses and as write misses.
       Every victim half must reach memory with its own bytes, in exactly one write-back.

Model counterexamples
---------------------

Each sequence that the Murphi models found, or that their writers listed as a
bench case, is replayed from an idle slice. The pipe cases run on both pipes
at once, pipe 0 with way mask 0x01 and pipe 1 with 0x80 where a one-way mask is
asked for. See `Pipeline <pipeline.rst>`_ and `Fence tracker <fence.rst>`_ for
the models.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - case
     - run and phase
   * - pipe C1: write hit one slot ahead of a miss that evicts the written line
     - ``test=hazards``, phase C1, with exact write-back counts for both halves and a reread
   * - pipe C2: read then write of a half-line that turns out partial
     - ``test=hazards``, phase C2
   * - pipe C3: victim hit by an older read in P3 to P5
     - ``test=hazards``, phase C3
   * - pipe C4: allocation one and two slots ahead
     - ``test=hazards``, phases C4 and R1 (gaps 0 to 2)
   * - pipe C5 and C6: replayed reads right behind their fill, and a read in the cycle the fill re-enters
     - ``test=hazards``, phase C5 C6, with fill latencies of 2 to 6 cycles and the third read swept over 12 positions
   * - pipe: reservations and order
     - ``test=backpressure`` (R7) and ``test=hazards`` (R4)
   * - fence 1: a fence copy and a write retire in one cycle
     - ``test=fences``, phases credit collision sweep (12 positions) and R10
   * - fence 2: a fence copy held across a core reset
     - ``test=core_reset``, phase R9
   * - fence 3: a third fence while a write cannot merge
     - ``test=errors``, phases FENCE_LIMIT
   * - fence 4: a write beyond the limit
     - ``test=errors``, phase FENCE_LIMIT write
   * - fence 5: a copy dropped on one pipe with ``EPOCHS`` = 1
     - ``test=fences`` and ``test=errors`` run at ``EPOCHS`` = 1, but no case
       drops exactly one copy
   * - fence: a request with the credit count at zero, and bad requests
     - ``test=errors``, phases REQ_CREDIT, REQ_OP and REQ_PIPE

Crossing test
-------------

The handshakes of ``csr_crossing`` are tested apart from the slice by
``tests/cdc/csr_crossing_tb.sv``. You run it with Icarus Verilog from the
project root:

.. code-block:: sh

   tests/cdc/run.sh             # specification's clocks and planted faults
   tests/cdc/run.sh --ratios    # also 20 runs at twelve other clock pairs, in CI

The script builds the bench on ``rtl/csr_crossing.sv`` and
``rtl/sync_cell.sv`` and runs six seeds at the specification's clocks, two at
a time, and with ``--ratios`` the runs of the table below. It then builds
eight copies of the unit in ``build/cdc/``, each with one fault planted by
``sed``, and each copy must fail. The script prints a line per run and ends
with ``cdc: N passed, M failed``. With ``--ratios`` it takes about 50 s. It
exits non-zero on any failure, on a missing tool, and on a run that does not
finish.

The bench drives the fabric side as ``csr_block`` does (way-mask registers,
the flush request level, reset values on ``fab_rst_n``). It drives the core
side as the top and the pipes do. ``core_ready`` rises 64 cycles after a core
reset ends, and ``flush_busy0``, ``flush_busy1`` and ``queue_empty`` follow
each ``flush_start``. It reads the bundle registers, handshake flops and
synchronizer stages by hierarchical name.

A run alternates stress phases of 0.3 to 3 us with quiet phases. In a stress
phase the way masks change, flushes are requested and error events are raised
at random. Each domain is also reset at random for 1 to 20 cycles. Some resets
are aimed at a fabric edge just after the way-mask request rises, at the edge
where the fabric takes an error bundle, at the core edges where the core
captures the way masks or raises its error request, and at the edges where a
reset request changes or its synchronized copy changes on the other side, so
that resets also fall in the middle of a reset handshake. Clock edges lie on
a 2 ps grid, and the fabric clock starts at a random phase.

=====  ===========================================================================
rule   check
=====  ===========================================================================
a      Every way-mask capture in the core, and every error bundle that the fabric
       takes, sees a bundle that has not changed since the receiving
       synchronizer's first stage began to sample the request high, and the
       bundle does not change at the capture edge.
b      A bundle register changes during a reset of either domain only while its
       handshake is idle (request, acknowledge and both request synchronizer
       stages at 0).
c      After each stress phase the core way masks equal the registers, a new way
       mask reaches the core and a new error reaches the fabric within a bound of
       a few clock periods, and a new flush completes.
d      Every bundle that the fabric takes names an error that the core raised,
       and a flush completes only after a ``flush_start`` that followed the rise
       of its request.
=====  ===========================================================================

==================  ==========================  ======  ==============================================
runs                core / fabric (ns)          result  notes
==================  ==========================  ======  ==============================================
spec_1 to spec_6    1.0 / 2.5                   pass    3,310 mask and 1,323 error captures, 1,633
                                                        core and 1,421 fabric resets
near_1 to near_3    1.0 / 1.1                   pass    the runs that failed before the reset
                                                        handshakes (design review R29)
slow_core_1 to _3   3.0 / 1.0                   pass    as near_1 to near_3
equal_1, equal_2    1.0 / 1.0                   pass    fixed phase, one per seed
drift_1, drift_2    1.0 / 1.004, 1.004 / 1.0    pass    the phase moves by 4 ps a cycle
fast_fab_1, _2      1.1 / 1.0                   pass
slow_fab_1, _2      1.0 / 3.0                   pass
turned_1, _2        2.5 / 1.0                   pass    the specification's ratio turned round
odd_1, odd_2        1.0 / 1.732, 1.732 / 1.0    pass
wide_1, wide_2      0.4 / 4.0, 4.0 / 0.4        pass
==================  ==========================  ======  ==============================================

Together the 26 runs made 22,736 way-mask and 5,691 error captures, 6,100 core
and 6,646 fabric resets (10,573 of them aimed) and 907 flushes. In every run
the shortest time from a bundle change to a capture was at least two periods
of the receiving clock (2.15 ns for the way masks and 5.07 ns for the errors
at the specification's clocks).

The figures above come from one run of ``tests/cdc/run.sh --ratios`` on the
RTL of this page. Each planted fault is run for up to three seeds at the
clocks below, and one failing run is enough. In that run each was caught with
the seed given.

==========================================================  =================  ====  =====
planted fault                                               core / fabric      seed  rule
==========================================================  =================  ====  =====
way-mask bundle reset by ``fab_rst_n``                      1.0 / 2.5 ns       1     b
way-mask bundle reloaded whenever a register differs         1.0 / 2.5 ns       1     a
error bundle cleared by the core reset                      1.0 / 2.5 ns       1     b
no reset handshakes, each side runs once its reset ends     1.0 / 2.5 ns       1     a
core reset handshake that never ends                        1.0 / 2.5 ns       1     c
reset requests forced high in reset                         3.0 / 1.0 ns       1     a
each side ignores the other side's reset request            3.0 / 1.0 ns       2     b
reset-handshake synchronizers reset with their own domain   3.0 / 1.0 ns       1     a
==========================================================  =================  ====  =====

A simulation has no metastability, so this test cannot show it. It shows only
that no bundle bit changes inside the receiver's sampling window. A capturing
flop then sees a settled value, provided that the path from the bundle
register stays within the 1.0 ns maximum delay of the constraints, which this
test does not check. It does not show the MTBF of the synchronizers,
glitches on the bundle paths, reconvergence, or the behaviour of a netlist.
Icarus starts every register unknown and settles the reset handshakes from
there, so the test does not show the power-up case of arbitrary values in
the reset-handshake flip-flops. One fault is caught only rarely: an
acknowledge register that its own domain's reset clears failed one of 30
runs of 20 episodes at five clock pairs, so it is not among the planted
faults.

Known limits
------------

- Fence order between requesters, and between two fences of one requester
  with the same bound, cannot be told apart at the ports. The checker holds
  acknowledgements to the lower bounds above.
- After a core reset the bench does not check what memory holds for lines
  that were dirty at the reset, because the specification lets them be lost.
- The bench runs the slice as built, at ``EPOCHS`` = 1. Another value needs
  a new limit in ``tb/llc_tb_pkg.sv`` and in ``tests/gen_cases.py``.
- Shift mode and scan chains are not simulated here. ``scan_en`` and
  ``scan_in`` are held at 0. ``scripts/scan_shift.py`` flushes every chain
  of the final netlist instead (``make scan-shift``).
- The fence checker holds an acknowledgement to no earlier than edge n+7
  after the write it waits for, while the specification's bound is n+9, so
  an acknowledgement up to two cycles early would pass.
- The rule that no fill request leaves while a write-back of its half-line is
  owed is checked only through the data that the fill returns.
- The specification states no miss latency, no miss throughput and no rate
  for mixed reads and writes, so the bench checks none of them. The workload
  runs fail when a stream of hits slows down, but a fault that only slows
  misses, or writes that follow reads, passes. One surviving mutant is of this
  kind. It makes a write wait on every read in P3 instead of a read of its
  half-line.
- With a fully valid line, a miss that takes the way of an older read still in
  P3 to P5 returns the right data at the ports, because the read has its bytes
  already. Only the partly valid variants of the no-victim case can show that
  fault, and only at some fill latencies, which is why that case sweeps them.
- A way-mask bundle loaded during its own handshake changes only when the new
  mask reaches the core, which the specification leaves open for 50 cycles.
  In silicon it would be an unsafe crossing, but a simulation has no
  metastability to show it.
- A replay picked for a filled miss-table entry with no reads left cannot
  occur, because the replay of the entry's last read frees the entry.
- A flush step picked together with a replay cannot occur, because the flush
  walk starts only once the miss table is empty.
- Without the allocation check two slots back, a read issued two slots
  behind a miss to its half-line finds the bytes missing and sends a second
  fill request. The data it returns is the same, and the specification does
  not limit the fill requests of one half-line, so no test can tell.
- A data pair enabled together with the addressed one only reads rows that no
  output uses.
- The fence checker ends every fence when ``xbar_link_up`` falls, before it
  notes what the slice samples in that cycle. A fence copy that the crossbar
  model sends in the cycle the link falls is therefore reported as unknown,
  even on a correct slice. No case sends a fence copy in that cycle, so the
  bench does not check how the slice treats one.
- After a core reset no fill is owed, so the first fill is presented in the
  cycle after its request is taken (the memory model then runs with no
  latency) rather than while ``mem_fill_ready`` is still 0.

Results
-------

The runs were made with Verilator 5.046 on the RTL in ``rtl/`` (eight buffer
entries, the set index with ``addr[24:19]``, memory request pins driven from a
skid register per pipe and a hold register through registered selects,
``head_valid`` from the capture decode and a registered waiting flag, and
response pin registers one stage after P5), from the project root, through
``signoff run --only lock,design,bench``, ``--only coverage`` and
``--only mutants`` with a configuration that names the ``tb/models/`` macro
models. Every run passes, and the twelve take 1.9 s together
(``rtl_simulation_s``). The runs, coverage and mutant figures below were
taken again with one ``signoff run --only lock,design,bench,mutants,coverage``
after the phases that follow reset in writes were added to
``test=core_reset``. Those phases raised the bench time from 1.4 s and left
the coverage and mutant figures unchanged.

=================================  ======  ==============
run                                result  simulated time
=================================  ======  ==============
``test=basic``                     pass    2 us
``test=hazards``                   pass    6 us
``test=fences``                    pass    8 us
``test=errors``                    pass    2 us
``test=waymask``                   pass    4 us
``test=flush``                     pass    8 us
``test=core_reset``                pass    20 us
``test=fab_reset``                 pass    9 us
``test=backpressure``              pass    3 us
``test=random +seed=1``            pass    3 us
``test=workload``                  pass    4 us
``test=workload +turnaround=3``    pass    4 us
=================================  ======  ==============

==========================  ============  ============  =========
figure                      turnaround 1  turnaround 3  target
==========================  ============  ============  =========
``read_bytes_per_cycle``    32.00         32.00         32.0
``writes_per_cycle``        0.500         0.500         0.5
``read_hit_cycles``         7             7             at most 7
==========================  ============  ============  =========

With six entries the bench's earlier write figure read 0.501, and after the
move to eight entries 0.499, on the same write pattern of three writes in six
cycles. Both values came from counting between the 150th and the 600th write,
which cut the pattern at different points. The window of `Figures`_ gives 0.500
at every start that was tried (twelve consecutive cycles) at both turnarounds.
Outside the runs, the workload case was also run at longer turnarounds. The read
figure follows 8 / (t + 5) of full rate (28.45 at 4, 25.60 at 5, 19.71 at 8), and the
write figure stays at 0.500 up to a turnaround of 8 and reads 0.470 at 11.
On the present RTL the figures at turnarounds 2, 4 and 5 were measured again
and are unchanged (32.00, 28.45 and 25.60).

Line coverage of the RTL is 99.0% (1026 of 1036 lines) and branch coverage is
98.7% (449 of 455), from ``--only coverage`` on the RTL with the reset
handshakes and the memory request pin multiplexer. The lines not reached are
all in ``csr_crossing``. One is the withdrawal of a flush request in the one
cycle after the core has taken it, which a request of one ``fab_clk`` period
cannot reach at these clock periods. The others are the steps of each reset
handshake that follow a second reset in the middle of the handshake's low
phase, which this bench never applies. The crossing test reaches them (see
`Crossing test`_). The one branch missed outside ``csr_crossing`` is the
choice of ``waiting_q`` in ``xbar_port`` for a cancel together with a retire,
which the pipe never gives, because it retires an op only in a cycle that does
not cancel.

The mutant check catches 27 of 30 drawn mutants (the bar is 26, and one more
drawn mutant was proved equivalent) and 15 of 20 in control logic (the bar is
14). The three survivors of the first draw are a write that waits on every
read in P3 (see `Known limits`_), a pseudo-LRU bit read at issue held at 0,
and one inverted input of the pseudo-LRU update of a set of pipe 1. The last
two change only which way a miss evicts. The specification leaves the
replacement order free, so no check at the ports can catch them. The five
survivors in control logic are the way-mask bundle loaded during its own
handshake, a replay picked for a filled entry with no reads left, a flush step
picked together with a replay, the allocation check two slots back, and a data
pair enabled with the addressed one. Each is listed under `Known limits`_ with
the reason that no test at the ports can catch it.

Before the phase two eviction steps was added to ``test=hazards``, the same
draw left a sixth survivor in control logic, the half of a second pending
eviction step never written on pipe 1 (14 of 20). ``test=waymask`` had caught
it on the RTL without the skid and response pin registers, only because its
timing happened to lead there. The fault shows only when the second step's
half differs from the value that the register keeps. The mutant check starts
the bench from random register values, and with them ``test=hazards`` is now
the only run of the twelve that fails, at the memory compare of the new phase.
A copy of the RTL in which the register keeps its initial 0 fails seven runs
(second table below).

The checks were also seen to fail on copies of the RTL with one fault planted
by hand. The faults of the first table were planted in the bench before the
move to eight entries and were not planted again. The second table holds the
faults planted for the cases of the eight-entry buffer, the set hash and the
cases added after them, with the runs that failed among the twelve. Where a
fault stops a run in an earlier phase, the case's own phases were also run
alone, from a case file that held only them, and the phase that failed is
given.

==================================================  ==========================================================
planted fault                                       runs that failed
==================================================  ==========================================================
acknowledgement ignores the epoch count             fences, errors, waymask, flush, core_reset, fab_reset,
                                                    random
acknowledgement needs only one copy                 fences, errors, backpressure, random, both workload runs
one bit of ``rsp_data`` inverted                    all twelve
flush completes before the memory queue is empty    flush
write merges never reported to the tracker          all twelve (no progress)
oldest epoch of every requester never advances      fences (epochs in order)
epoch counters of one requester kept over a reset   core_reset (counters cleared)
memory port always prefers pipe 1                   backpressure
memory port repeats the pipe it sent last           backpressure
requester 30 never at the limit on channel 1        errors (FENCE_LIMIT pipe 1)
==================================================  ==========================================================

==================================================  ==========================================================
planted fault                                       runs that failed
==================================================  ==========================================================
set index without ``addr[24:19]``                   basic (set hash: 256 memory requests)
credits returned one cycle late                     ``workload +turnaround=3`` (1,067 read hits in 1,200
                                                    cycles). ``test=workload`` passes
a write keeps two slots instead of one              both workload runs (``writes_per_cycle`` 0.428)
responses two cycles late                           both workload runs (``read_hit_cycles`` 8)
a read hit gives back its miss-table entry at P3    all but the two workload runs. Alone, the P5 case fails
instead of at P5                                    at P5 partial misses (a fill tag reused)
a miss with no way left takes a way anyway          hazards, waymask, core_reset. Alone, the no-victim case
                                                    fails at no victim one way, in the partly valid line
a pipe's memory-queue reservations given back       core_reset (reset in writes: a fill tag reused while
on the last edge before a core reset kept over      its fill is owed). The other eleven runs pass, and
the reset (the reset of ``late_job`` in             so does core_reset without that phase
``cache_pipe`` left out)
ways of older reads in P3 to P5 not kept out of     waymask (no victim sweep) and random
the victim choice
the second pending eviction step of pipe 1 never    basic, hazards (two eviction steps), waymask, flush,
loads its half, which keeps its initial 0           fab_reset, backpressure, random. Without the new
                                                    phase, hazards passes
reset of ``late_miss`` left out (``cache_pipe``)    core_reset (reset in reads: a fill tag reused while its fill is owed)
reset of ``late_beats`` left out                    core_reset (reset in evictions: no progress, eviction reads unanswered)
reset of ``miss_avail`` left out                    all twelve (no progress)
reset of ``job_avail`` left out                     all twelve (no progress)
reset of ``beat_avail`` left out                    all twelve (no progress)
reset of ``back_beats`` left out                    core_reset (reset in evictions: no progress)
reset of ``back_cancel`` left out                   core_reset (reset in reads: a fill tag reused)
reset of ``back_join`` left out                     core_reset (reset in reads: a fill tag reused)
reset of ``back_drop`` left out                     core_reset (reset in reads: a fill tag reused)
reset of ``entry_state`` left out                   core_reset (R9 after reset: a read returned wrong data)
reset of ``fill_q_valid`` left out                  core_reset (reset in reads: a response to no outstanding read)
reset of ``evict_count`` left out                   core_reset (reset in evictions: wrong bytes in memory)
reset of ``job_count`` left out (``mem_share``)     core_reset (R9 after reset: no progress)
reset of ``job_done`` left out                      core_reset (reset in reads: a fill tag reused)
reset of ``beat_done`` left out                     core_reset (reset in evictions: no progress)
reset of ``slot_has_data`` left out                 core_reset (reset in evictions: wrong bytes in memory)
reset of ``slot_has_mask`` left out                 none, see below
reset of ``fill_used`` left out (``mem_port``)      core_reset (reset in reads: FILL_TAG set in ``ERR_STATUS``)
reset of ``held_kept_q`` left out (``xbar_port``)   core_reset (registers kept: no progress)
reset of ``held_used_q`` left out                   none, see below
reset of ``owed_credits`` left out                  all twelve (no credit within four cycles of the link's rise)
reset of ``accept_kept_q`` left out                 core_reset (requests in reset: more than eight credits)
reset of ``accept_used_q`` left out                 none, see below
reset of ``req_credit`` left out                    core_reset (reset in traffic: a credit while the link is down)
reset of ``retire_late`` left out                   core_reset (reset in evictions: seven credits home after the stream)
reset of ``pending0`` left out (``fence_tracker``)  core_reset (reset in fences: acknowledged with one copy sent)
reset of ``pending1`` left out                      core_reset (counters cleared: acknowledged in the cycle of its last copy)
reset of ``count`` left out, every requester        core_reset (counters cleared: no progress)
reset of ``ready_q`` left out                       core_reset (reset in fences: an acknowledgement while the link is down)
==================================================  ==========================================================

The rows from ``late_miss`` on are lost resets, planted one at a time in every
register of ``cache_pipe``, ``mem_share``, ``mem_port``, ``xbar_port`` and
``fence_tracker`` that holds reservations, credits or the free state of a
buffer, and in the registers that feed them. ``csr_block``, ``csr_crossing``
and ``llc_slice`` were read and hold no such register. The lost reset of
``late_job`` was planted again and still fails only ``test=core_reset`` in
reset in writes. Every fault that is caught only in reset in reads, reset in
evictions, reset in fences or requests in reset passes all twelve runs with
the case files from before those phases, and passes ``test=core_reset`` from a
case file that leaves out its own phase.

Three lost resets change no output, so no case can catch them. The bench
build of each passes all twelve runs. ``held_used_q`` and ``accept_used_q`` in
``xbar_port`` are read only in a cycle after a request was taken. From the core
reset until at least two cycles after ``xbar_link_up`` rises no request can be
taken, because ``accept_kept_q`` is held at 0 while the link is down, and both
registers are loaded again on every edge once the link is up. A
``slot_has_mask`` bit in ``mem_share`` matters only while the data bit of its
slot is set, and every write of a slot's data comes in the same cycle as the
write of its mask or later, which sets the mask bit anyway.

With the response pin registers the read-hit latency equals the limit, so a
response one cycle late is now a failure. A copy of the RTL with one more
register stage on the response outputs fails both workload runs
(``read_hit_cycles`` 8).

The sign-off's gate-level check (``gatesim``) repeats the twelve runs on the
synthesized and on the final netlist. On the synthesized netlist every run of
the present case files passes from three random starts and from all ones
(``signoff run --only gatesim``). That run's part on the final netlist could
not run, because its build folder held no routed database, so the present
``test=core_reset`` has not been run on a final netlist. ``EPOCHS`` of 1 and 3
and shift mode were not simulated.
