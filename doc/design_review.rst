Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Every finding below comes with the case that fails.
R1 to R15 were found in the plan. R16 to R25 were found later, in the unit
boundaries, in the floorplan arithmetic of `Specification and plan
<plan.rst>`_ and in the first synthesis of the units. R26 to R30 come from a
second reading of the plan against the requirements, after the RTL existed,
and R31 from the timing of the first clock tree with balanced gated groups.
R32 to R34 come from the review of the three port changes that followed the
routed timing of run r11, one row for each change, and R35 and R36 from r11's
routed database read against those changes. R35 and R36 were then fixed in
the RTL, and R37 and R38 come from the review of those two fixes and of the
reset handshakes of the register crossing, which fixed R29. The timing of
R35 and R36 is confirmed only by the next flow run. R39 to R42 are the
classes of violation left by the routed and globally routed runs r11 to r16,
and R43 an error of the integration notes found with them. R44 to R46 come from the
routed runs r16 to r18, R47 and R48 from the repair round on the routed
base (runs r18r and r19), and R49 to R52 from the second round on the base
and the round on the revision (runs r20a, r20 and r20e), and R53 from the
static drop held to the block's share (runs r17 and r21). Each was run as a
directed case on the design as it stood, and the design was changed only
where the case failed. Each finding names the testbench run (``test=...``)
or the flow run that covers it. A change to the architecture gets the same
review and a new row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 33 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two requesters read one missing half-line in adjacent slots. The
       second takes the first's pending tag row from the bypass, hits the
       new line and returns the victim's bytes. A write in the same place
       merges into the victim's valid bits.
     - high
     - A request is replayed at P2 when an older op of its set, issued one
       or two slots before, allocated or locked a way. The allocation clears
       both halves' valid bits at its P6, and that clear is a forwarding
       source.
     - ``test=hazards``
   * - R2
     - A read miss waits for a free slot to write its tag row while a
       following write hit sets a dirty bit in the same set. The older row
       lands last, clears the dirty bit, and the write is lost at eviction.
     - high
     - An allocating op keeps slot t+3 free, as a write does, so tag writes
       of a set land in issue order.
     - ``test=hazards``
   * - R3
     - A requester reads a partly valid half-line and writes it in the next
       cycle. The read finds bytes missing only at P5, the write merges
       first, and the replayed read returns the later write.
     - high
     - A write waits at issue while a read of the same half-line is in P1 to
       P5 or waits on a fill.
     - ``test=hazards``
   * - R4
     - A miss evicts a line with both halves dirty, and a read of the other
       half issues right behind it and queues its fill request before the
       eviction read of that half has run. The fill overtakes the
       write-back.
     - high
     - The allocating op reserves its victim's write-back beats in the
       memory queue at P2, ahead of any younger op. A beat leaves once its
       data has been read.
     - ``test=hazards``, with the memory model checking order per address
   * - R5
     - With two ways enabled and one locked, two misses to one set in
       adjacent slots both see a free way at issue. The second finds none at
       P2, where it may not stall.
     - medium
     - The replay rule of R1, and ways hit by older reads in P3 to P5 are
       kept out of the victim choice.
     - ``test=hazards`` and ``test=waymask`` (two-way mask, one way locked,
       adjacent misses), and the pipe model
   * - R6
     - The way mask changes from 0x03 to 0x0C between an op's P1 and P2 while
       ways 2 and 3 are locked, which leaves no legal victim.
     - high
     - The mask is sampled at issue and travels with the op. Locks are
       covered by the replay rule.
     - ``test=waymask`` (mask rewritten during a stream of misses)
   * - R7
     - Three queue entries are free and ``mem_req_ready`` is low. Both pipes
       issue misses with two dirty halves each, which need six entries. A
       dropped beat loses dirty data and a dropped fill hangs its reads.
     - high
     - Each op reserves its worst case at issue and P2 returns what it does
       not use. Each pipe has its own share of the queue.
     - ``test=backpressure``
   * - R8
     - A core reset during a flush leaves BUSY set for ever. A fabric reset
       during a flush lets the old flush's completion end a new one.
     - high
     - Completion is the acknowledgement of the request's own four-phase
       handshake, given only after a flush that started after the core saw
       the request.
     - ``test=core_reset`` and ``test=fab_reset``, each followed by a new
       flush checked against memory
   * - R9
     - A fill for memory tag {0, 0} outlives a core reset and lands in the
       first new miss that reuses the tag. A fence copy held in the crossbar
       arrives alone after link-up and moves one pipe's epoch ahead, so a
       later fence is acknowledged before a write on the other pipe merges.
     - high
     - When ``mem_link_up`` falls the memory side discards the answers owed
       for requests taken before the fall. When ``xbar_link_up`` falls the
       crossbar discards the slice's held requests and fence copies and ends
       its outstanding reads and fences with errors.
     - ``test=core_reset``, with a fill and a fence copy in flight, then
       fresh traffic on the same tags and requesters
   * - R10
     - Under a steady read stream a credit leaves every cycle, and a fence's
       credit due in the same cycle is lost on the single ``req_credit``
       wire. After four such fences the pipe stops.
     - medium
     - A counter of credits owed returns one credit per cycle.
     - ``test=fences`` (fences inside a read stream, credit count checked
       after it)
   * - R11
     - The tag macro and the data row take 130.8 um of the 160 um height, and
       with the stock 10 um halo the row needs 347.5 um of width in a 320 um
       core.
     - high
     - 2 um halos, 3 um wire-only channels, each pipe's half of the row
       155.76 um wide with a logic column between the halves, and a core
       sized at 2:1 from the scan netlist (345.546 x 172.8 um, bands of
       22.84, 88 and 61.96 um) with the strip outside the row.
     - floorplan run and the floorplan check
   * - R12
     - Issue depended on the previous op's tag result in the same cycle.
       Macro output, compare, victim choice and the next grant add to about
       1,055 ps at the slow corner.
     - high
     - Issue decides only from registered state, and the replay rule covers
       the two ops issued just before.
     - placed timing run (worst paths of the issue logic)
   * - R13
     - The placed count left out the hold cells on about 3,000 macro inputs
       and the scan flop's extra area of 0.07 um2 per register.
     - medium
     - One hold cell per macro input in the estimate, macro clock pins on the
       register tree, HB delay cells free for hold, and the core sized from
       the scan netlist.
     - cell counts of the first synthesis and of the placed run, in the run
       records
   * - R14
     - Four request-buffer entries just cover a credit loop of four cycles.
       One more cycle anywhere cuts reads to 25.6 bytes per cycle.
     - medium
     - Six entries per pipe, which also hold each op until it has passed P2
       for replay. R30 later raised this to eight.
     - ``test=workload`` and ``test=workload +turnaround=3``
       (``read_bytes_per_cycle``)
   * - R15
     - The whole IR limit of 3% was given to the block, although the macros
       alone draw about 1.5 W/mm2 over the planned core and the chip grid
       above adds its own drop.
     - medium
     - The limit stays at 3%. The block's grid is designed for 1.5% from its
       pins, and the integration notes leave the rest to the chip.
     - signoff ir check, with the figure in the README
   * - R16
     - With the plan's band contents about 34,000 of 39,000 cells go in the
       north band, whose free area on the 320 x 160 um core is 8,804 um2. At
       8,383 um2 of cell area that is about 83% local density, while the
       south band sits near 13%.
     - medium
     - The data macros' read pins are at their lower end, so the read
       registers, merge, forwarding, miss tables and fill path are placed in
       the south band, with the AHB slave and the crossing. The core sized at
       2:1 from the scan netlist gives the north band 61.96 um. With the unit
       syntheses' counts the bands come to about 47% and 52%. Run r08 later
       showed that this split makes most buses cross the data row. The read
       side moved back north (72.76 um band, 12.04 um south band), with a
       logic column in each pipe's half, at 56% and 36% after placement.
     - floorplan run and placed timing run (density and the merge path),
       run r08
   * - R17
     - The rule "``req_addr[6]`` not equal to the pipe is REQ_PIPE" applied to
       every request. A fence is sent on both channels with one address, so
       one copy always fails and the fence is never acknowledged.
     - high
     - Only reads and writes are checked against the pipe.
     - ``test=fences``
   * - R18
     - REQ_CREDIT was detected only when all six entries were in use. A fence
       copy sent without a credit while entries are free goes unseen, the
       slice owes a credit for it, and the crossbar ends up with seven.
     - medium
     - The port counts the crossbar's credits and checks every request,
       fences included, against that count.
     - ``test=errors``
   * - R19
     - A write of zero to a way mask must end with ERROR, but the zero is
       seen only in the data phase, and ``hreadyout`` and ``hresp`` for that
       phase come from registers loaded before it.
     - medium
     - Writes to the way-mask registers take one wait state while the data
       is checked.
     - ``test=waymask`` and ``test=errors`` (refused zero mask, mask writes
       with their wait state)
   * - R20
     - With ``EPOCHS`` = 1, a requester sends fence F1 on channel 0, then
       F2 on channel 0 (refused), then F1 on channel 1, then F2 on channel 1
       (taken, because F1 has been acknowledged). One channel's epoch has
       moved ahead, and F2 is never acknowledged.
     - medium
     - None in the slice. Sending beyond the limit is a crossbar protocol
       error and is recorded as FENCE_LIMIT. The requester then gets fewer
       acknowledgements than fences until a core reset, but none comes
       early, which the message model confirms.
     - the message model with requests beyond the limit at ``EPOCHS`` = 1,
       and ``test=errors`` (an over-limit fence refused on both channels)
   * - R21
     - ``core_clk`` enters at mid height (86.4 um), in front of the data row
       (23.9 to 111.9 um), so no buffer can be placed within 25.5 um of the
       pin.
     - low
     - The pin stays at mid height. The root buffer sits at the west end of
       the north band and the 25.5 um are routed on M6 and M7 over the halo.
     - clock tree run (insertion delay and skew)
   * - R22
     - P5 loads the response register and the crossbar port registers the
       response again onto its pins. With both registers a hit is sampled at
       n+7, which spends the spare cycle of the seven-cycle limit.
     - low
     - The port's output register is the P5 response register. The pipe
       drives the load from its P4 registers through the forwarding
       multiplexer. R33 later spent the spare cycle on pin registers after
       P5.
     - ``test=workload`` (``read_hit_cycles`` of 6, and 7 since R33)
   * - R23
     - On the plan's 320 x 160 um core, pipe 1's macro group ends with the
       data row at 309.52 um, which leaves 62.03 um of north edge between it
       and the centre. The pipe's 637 pins need 61.15 um plus the 4 um gap to
       the shared group, so about 36 pins reach over the valid macros.
     - low
     - The core sized from the first synthesis is 345.546 um wide, which
       leaves 72.17 um for pipe 1's pins and 85.28 um for pipe 0's.
     - floorplan run (pin check)
   * - R24
     - The first synthesis of the full RTL gives 78,864 standard cells with
       19,089 flops, against 39,000 planned. Synthesis of the units alone puts
       17,400 in each ``cache_pipe`` (plan 11,000), 9,500 in ``mem_port``
       (plan 2,000) and 8,268 in ``fence_tracker`` (plan 6,000), mostly flops
       of the write-data stages, the queue's write-back slots and the epoch
       counters. With the clock tree, repair and about 3,000 hold cells the
       placed count comes near the ceiling of 100,000 cells in the
       specification's limits, against about 50,000 planned.
     - high
     - Closed. ``EPOCHS`` is set to 1, the nearest setting, and the planned
       size is corrected to the measured count of about 80,000 synthesized
       and 95,000 placed cells (run r11: 79,855 synthesized, 94,262 at
       global routing plus 5,797 tap cells). No function is cut or added.
       The locked ``cells`` setting of 100,000 is the size check's ceiling,
       not the plan. The core is sized from the scan netlist, so the outline
       follows the count (357.966 x 172.8 um instead of 320 x 160 um). Fewer
       flops in the write-data stages and the queue slots would need a
       change of the pipeline and of R7's reservation rule, and are not made.
     - cell counts of each synthesis and placed run, in the run records
   * - R25
     - The memory request register is a valid/ready sender. If
       ``mem_req_ready`` were only registered before use, the register would
       learn of a transfer one cycle late, and it would either send a request
       twice or send only every second cycle. Registering it at full rate
       needs a second 330-bit request register as a skid buffer. The same
       holds for ``req_valid`` and the request buffer's allocation pointer.
     - low
     - ``mem_req_ready`` enables the request register and the queue's
       advance directly, and ``req_valid`` drives the allocation pointer
       and the credit state, one or two gates each (the entry clock-gate
       enables no longer see it, see R31). Data pins
       still go straight to flops. The port budgets leave 520 ps and 320 ps
       for these gates. R32 and R34 later took the queue's advance and
       ``req_valid`` off the pins, so the only logic behind a pin is now the
       request register's load enable on ``mem_req_ready`` (see R35).
     - placed timing run (port paths) and ``test=backpressure``
   * - R26
     - A half-line holds 4 valid bytes and no fill is pending. Five reads of
       it arrive in consecutive cycles. All hit the tag, and the first learns
       only at P5 that bytes are missing. If a hit gave back its miss-table
       entry at P2, the five would need one fill entry of four waiting reads,
       and the fifth would be lost.
     - high
     - Already handled. A read hit keeps its miss-table entry and job until
       its byte check at P5, and a read that finds bytes missing opens a
       fill entry of its own. The directed case passed unchanged. A planted
       fault that gives the entry back at P3 fails it.
     - ``test=hazards`` (P5 partial reads, with younger misses between)
   * - R27
     - With way mask 0x01, a read of line A hits way 0 in slot t and a read
       of line B in the same set misses in slot t+1. Way 0 is excluded as a
       victim while A's read is in P3, and every other way is disabled, so B
       has no permitted victim. The same state arises with five locked ways
       and three hits in flight.
     - high
     - Already handled. P2 cancels a miss that finds no way left after the
       way mask, the locked ways and the ways hit by older reads, and it is
       issued again. The directed cases passed unchanged, and planted faults
       in the victim exclusion fail them.
     - ``test=waymask`` (no victim, one way, a latency sweep and all ways)
   * - R28
     - The set was ``addr[12:7] ^ addr[18:13]``. A crossbar that selects the
       slice by address bits 7, 8, 9, 13, 14 and 15 leaves 8 of the 64 sets in
       use, and one that selects by ``addr[12:7] ^ addr[18:13]`` leaves a
       single set, so the slice holds 8 KB or 1 KB.
     - high
     - Fixed. The set is now ``addr[12:7] ^ addr[18:13] ^ addr[24:19]``, and
       the interface forbids slice selection by ``addr[24:19]``. The tag is
       still ``addr[39:13]``, so the victim address is rebuilt as before.
       The directed case fails on the old hash with 256 memory requests.
     - ``test=basic`` (set hash)
   * - R29
     - The fabric raises the way-mask request, the core's synchronizer
       samples it, and a fabric reset on the core's capture edge returns the
       mask register to its reset value. The core captures changing bits. In
       the other direction a core reset clears an error's details while the
       fabric still sees the request. With the earlier hold of seven fabric
       cycles after a fabric reset, the crossing test at 1.0/1.1 ns and
       3.0/1.0 ns (core/fabric) still captured a changing way-mask bundle
       after a core reset, in each of four seeds run again on that RTL.
     - high
     - Fixed. Each domain passes its reset to the other by a four-phase
       reset handshake (``core_rst_req_q`` and ``fab_rst_req_q``, each
       echoed back as an acknowledge), and each side keeps its way-mask,
       flush and error handshakes idle from the moment that either side sees
       a reset until that handshake has gone round. No step counts cycles of
       the other clock, and the hold of seven fabric cycles is gone. A new
       reset while a reset request is high keeps it high, and one while it
       is low waits for the acknowledge to fall before raising it, so no
       level is cut short in any of the four phases. With both resets
       together both handshakes still go round, because the echo flops have
       no reset. During a core reset the fabric drops its way-mask request
       and acknowledges and masks the flush acknowledge, so BUSY stays and
       the core runs the flush again. During a fabric reset the core keeps
       its way masks until the bundle of 0xFF arrives, withdraws a running
       flush and keeps its errors pending. From random register values
       (Verilator), 1,000 power-up runs at five clock pairs with both resets
       low together for eight cycles of the slower clock took no error,
       started no flush and converged to the register masks. With the
       fabric reset first and the core reset later, 557 of 1,000 took an
       error that was never raised and 250 saw a flush acknowledge with no
       request, so the interface's power-up condition is needed.
     - ``tests/cdc/run.sh --ratios`` (the specification's clocks and twelve
       other pairs, 26 runs and 8 planted faults, all passing), and
       ``test=core_reset`` and ``test=fab_reset``. The power-up runs were
       made once and are not kept in the repository
   * - R30
     - A read hit sampled at edge n frees its entry at n+3 and returns its
       credit at n+4. The credit loop is six cycles at the one-cycle
       turnaround, so six entries held the full rate with no margin, and one
       more cycle of turnaround gave 27.4 bytes per cycle (measured 27.44).
       The interface claimed the full rate at a turnaround of two.
     - high
     - Fixed. Eight entries per pipe keep 32 bytes per cycle up to a
       turnaround of three cycles (measured 32.00 at one, two and three, and
       28.46 at four), and the interface now states that limit.
     - ``test=workload +turnaround=3``
   * - R31
     - After the clock tree of run r10, ``xbar0_req_valid`` reached the
       entry clock-gate enables 223.9 ps late at the slow corner. A gate's
       clock arrives about 260 ps before the registers' mean, against which
       the 650 ps input budget counts, and the gate needs 71.5 ps of setup,
       so even a pin with no logic behind it would miss.
     - high
     - Fixed. The entry at the allocation pointer is free whenever
       ``accept`` is set, so its gate is enabled by ``accept`` and the
       pointer alone and the entry follows the pins until a request takes
       it. Since R34 both reach the gate through the capture copy and
       ``alloc_base``, still from registers alone.
     - bench (all runs), and the timing of the next flow run
   * - R32
     - Each pipe now copies its head request from its share into a skid
       register when the request is offered, and drops the copy one cycle
       later when ``ready_q`` shows that the request register loaded it. If
       the drop used the wrong cycle or pipe, ``mem_req_ready`` toggling
       every cycle while both pipes queue would send a request twice or lose
       it, or break the alternation. A core reset with a request held in the
       skid register could send it after the reset.
     - high
     - Already handled. A comparison of ``mem_port`` with its version before
       the change, driven by the same random jobs, ran nine times for
       200,000 cycles with ready random at 50%, toggling every cycle, or low
       for up to 40 cycles, and 3,645 core resets (1,586 of them with a live
       skid entry). The pins were equal in every cycle, and all 1,016,266
       requests left once each in their pipe's order. Planted faults in the
       skid drop, the share's advance and the taken test each fail it. The
       twelve bench runs also pass with ``mem_req_ready`` toggling every
       cycle (16 requests alternated in ``test=backpressure``).
     - ``test=backpressure`` and ``test=flush`` (alternation, exact
       write-back counts). The comparison and the toggling runs were made
       once and are not kept in the repository
   * - R33
     - A response now passes the P5 response register and an ungated pin
       register, so an isolated read hit sampled at edge n is sampled by the
       crossbar at edge n+7, exactly the specification's limit. One more
       stage anywhere on that path breaks the limit. A response left in the
       pin register could also appear after ``xbar_link_up`` has fallen.
     - medium
     - Accepted with no spare cycle. ``read_hit_cycles`` is 7 at credit
       turnarounds of 1 to 4, and a copy of the RTL with one more response
       stage gives 8 and fails both workload runs. The credit loop is
       unchanged, because a credit leaves from P2 (32.00 bytes per cycle up
       to a turnaround of 3, 28.45 at 4). ``rsp_valid`` is cleared by the
       core reset at the edge where ``xbar_link_up`` falls. In run r11's
       routed database at SS, outputs already driven from ungated registers
       (``rsp_valid``, ``req_credit``, ``fence_ack_valid``) met their budget
       by 98.1 to 187.1 ps, while 13 of the 512 ``rsp_data`` ports, driven
       from the gated P5 register, missed by up to 141.7 ps.
     - ``test=workload``, ``test=workload +turnaround=3`` and
       ``test=core_reset``, and the output timing of the next flow run
   * - R34
     - ``req_valid`` and ``req_op`` now go only into the capture flops. The
       held count and ``accept`` are kept for both outcomes and chosen one
       cycle later from the capture copy, and the allocation pointer follows
       through ``alloc_base``. ``cap_valid`` has no reset, so a request sent
       in the last cycle of a core reset or while the link is down could be
       taken afterwards, and a request on the last credit could let a second
       one in. The entry clock-gate enables of R31 now pass the capture
       decode.
     - high
     - Already handled. A comparison of ``xbar_port`` with its version
       before the change ran 400,000 cycles for each of three seeds, with
       3,572 core resets, 5,410 requests sent during a reset or while the
       link was down and 16,793 sent without a credit. Every output was
       equal in every cycle. Planted faults in ``alloc_base``, ``accept``
       and the reset of ``cap_link`` fail it. In a generic SS mapping of the
       port (yosys and ABC, no wires) the gate enables arrive 326 ps after
       the clock instead of 142 ps. The worst of them had 407.4 ps of slack
       in run r11's routed database, so R31 still holds.
     - bench (all runs), and the timing of the next flow run. The comparison
       was made once and is not kept in the repository
   * - R35
     - R32 keeps the path from ``mem_req_ready`` through one OR gate and a
       buffer tree to the load enables of the 329 request-register flops.
       Read again on run r11's routed database with its SS parasitics, that
       path misses at 322 of the 329 flops, by up to 151.0 ps at
       ``u_mem.mem_req_addr[37]``, where the buffer tree takes 375 ps and the
       capture clock arrives 76 ps before the registers' mean. The skid
       register removes only the other 192 endpoints of the pin, 162 of
       which missed, by up to 126.4 ps.
     - high
     - Fixed in the RTL. The request register is gone. The pins show the skid
       register that was loaded at the last edge, or else a hold register that
       copies the pins at every edge, through a multiplexer whose selects are
       registered (``load_q``, ``held_q`` and 21 copies of ``load_q`` in
       ``select_q``, one for each 16 pins), so ``mem_req_ready`` reaches 45
       flops through two gates. With ready toggling every cycle and both pipes
       queueing, an edge with ready high selects the granted offer, which its
       skid register holds after that edge, and the skid entry is dropped a
       cycle later. At the next edge, with ready low, ``held_q`` is set and
       the hold register has copied the pins, so the request stays until it is
       taken. A core reset clears ``load_q`` and ``held_q`` at its first edge,
       together with ``mem_link_up``, as before. The select copies have no
       reset and can show a skid register for one cycle after that edge while
       valid is low (R38). A comparison with the earlier ``mem_port`` over 9
       seeds of 200,000 cycles (ready random, toggling, mostly low or always
       high) gave the same ``mem_req_valid`` and other outputs in every cycle
       and the same request fields in every valid cycle, over 768,391 requests
       and 3,736 core resets (3,172 with a live skid entry, 3,191 with a held
       request). Planted faults in one select copy, ``held_q``, the hold
       register and the alternation each fail it. The request outputs now pass
       the multiplexer, an exception to the plan's port rule that the plan
       states. In the change's own mapping (the flow's ABC speed script, SS,
       no wires) they arrive at 222.3 ps instead of 106.8 ps, inside the 520
       ps that the 450 ps budget and the 30 ps uncertainty leave of the cycle.
       Their 656 skid flops, behind two clock gates, now count as port
       registers in the ``clocks`` check, whose three misses in run r11 were
       gated ``mem_port`` registers up to 84.1 ps late.
     - ``test=backpressure`` and ``test=flush`` (alternation, exact write-back
       counts), and the port timing and ``clocks`` check of the next flow run.
       The comparison was made once and is not kept in the repository
   * - R36
     - ``head_valid`` now compares the issue pointer with ``alloc_base``,
       which depends on ``cap_valid``, ``cap_accept`` and ``cap_op``
       through the capture decode and a multiplexer, and it feeds issue and
       the pipe's reservation counters. Read on run r11's routed database,
       the path from the allocation pointer to ``u_pipe1.beat_avail[3]`` had
       9.1 ps of slack at SS, and six endpoints of pipe 1 had less than
       43 ps. In the
       generic SS mapping ``head_valid`` arrives 403 ps after the clock
       instead of 295 ps, so the path is expected to miss by about 100 ps.
     - medium
     - Fixed in the RTL. ``head_valid`` is now ``cap_entry`` ORed with
       ``waiting_q``, a flop that holds the comparison of the issue and
       allocation pointers after each edge, found for each outcome of
       ``cancel``, ``retire`` and ``issue``. The two forms differ only when a
       request was captured at the last edge while the issue pointer stands
       one entry past the allocation pointer, which issue (only with
       ``head_valid``) and the rewind (to the retire pointer) never allow. A
       proof by k-induction (SymbiYosys, depth 6) on ``xbar_port``, with a
       pipe model that issues only a valid head, retires only an op in flight
       and cancels at any time, also together with a retire, found both forms
       equal, taking R18's bound of eight entries in use as given. A planted
       fault in the cancel-with-retire select fails it. That select
       (``xbar_port.sv`` line 308) is the one branch of the port that the
       bench misses, because ``cache_pipe`` never retires in a cycle that
       cancels. In the change's own mapping (the flow's ABC speed script, SS,
       no wires, unlike the generic mapping of the failing case)
       ``head_valid`` arrives at 280.1 ps instead of 633.5 ps, and ``issue``
       reaches ``waiting_q`` at 171.8 ps.
     - bench (all runs), and the timing of the next flow run (issue and
       reservation paths). The proof was run once and is not kept in the
       repository
   * - R37
     - The interface states that the reset behaviour of the crossing holds at
       any clock ratio, but its latencies are counted in cycles of one clock.
       With ``core_clk`` at 0.4 ns and ``fab_clk`` at 4.0 ns, directed runs of
       ``csr_crossing`` took 53 core cycles from a way-mask register change to
       the core copy, and 63 from the end of a one-cycle fabric reset to masks
       of 0xFF, against 50. After a one-cycle core reset the masks matched the
       registers after 58 cycles, against a link-up at 64 that a slower fabric
       clock would beat. At the specification's clocks the worst of eight
       phases were 13, 23 and 18 cycles, and an error took 4 fabric cycles
       against 20.
     - low
     - Fixed in the documents. The interface claims only the order of events
       at any ratio, and the register page gives the latencies at the
       specification's clocks with the measured figures at 0.4 / 4.0 ns. The
       crossing test scales its bounds with the clock periods, so it does not
       hold the design to these figures.
     - none yet. The directed runs were made once at the crossing test's 13
       clock pairs and are not kept in the repository
   * - R38
     - The interface says that the memory request fields stay unchanged while
       ``mem_req_valid`` is 1, but not what they show while it is 0. Since R35
       the pins keep the last request after it is taken, and after a core
       reset at an edge where a request was offered they show that request,
       which is never sent. A memory model or monitor that reads the fields
       without valid would see requests that never happen. In the comparison
       of R35 the two versions of the port differed while valid was low in
       177,786 of 1.8 million cycles.
     - low
     - Fixed in the documents. The interface now says that the other request
       pins have no meaning while ``mem_req_valid`` is 0. The design needs no
       change.
     - ``tests/xprop/run.sh`` and the bench's memory model, which read the
       fields only while valid is 1
   * - R39
     - Setup at SS on the routed design of run r11: -196.2 ps on 1,258
       endpoints (TNS -65.9 ns). The worst path ends in a NOR2x1 driving
       22 fF with a 406 ps slew, because the flow repaired only the worst path
       of each group after the tree. With the present RTL the skid register
       gate enable of the memory port (``u_mem.g_skid[1].u_skid_gate``) is the
       worst endpoint at global routing, -38.1 ps with the memory pins spread
       along 228 um of the edge (run r16).
     - high
     - Open. The flow repairs every failing endpoint after the tree and at
       global routing, and the routed design takes threshold-voltage swaps
       (r11v: -134.7 ps). A repair stage on the routed database that adds
       cells is not written. The skid gate enable path is not yet shortened.
     - runs r11, r11v, r15, r16
   * - R40
     - Hold at every corner: -67.1 ps at SS routed (r11), -26.6 ps at global
       routing with the present RTL (r14), on request entry words and scan
       inputs whose gated groups arrive late. The resizer's hold repair at
       global routing spent about 40 minutes of r14 at -26.6 ps and added 2
       buffers, because a delay cell on the input buffer's net is held back by
       the entry with the least setup slack.
     - high
     - In part. A step at the end of global routing (``flow/hold_pins.tcl``)
       gives each endpoint short of hold a delay cell of its own at its pin,
       timed with the router's parasitics: -49.7 to -8.9 ps with 2,467 cells
       on r16. Not yet measured after detailed routing.
     - runs r14, r14h, r15, r16
   * - R41
     - Skew at the port registers: 84.1 ps at SS and 57.5 ps at TT routed
       against 50 ps (r11). The balance step delays only early gated groups;
       the latest group still arrives 31.6 ps (r15) and 88.8 ps (r16) after
       the ungated mean at SS.
     - medium
     - Open. A two-corner balance (run r14t) balanced more groups but left
       hold worse and the port registers over the limit; it is not in the
       flow.
     - runs r11, r14t, r15, r16
   * - R42
     - Detailed routing does not converge with the present RTL: 44,045
       violations after round 0 (r14) and 59,592 with every cell padded by a
       site (r15), with over half left at 60% to 70% of round 1, against
       r11's 35,436 and 5,117 after round 1. r15's global route overflowed by
       132, 227 of its 285 overflowing gcells at the south edge where the 256
       fill data inputs, with their input buffers, delay cells and skid
       registers, took 37 um at three tracks a pin.
     - high
     - In part. The memory pins take eight tracks a pin (228.1 um of the
       edge); r16's first global route overflowed by 14 with none at the
       south edge, and its detailed routing left 44,929 after round 0, 7,464
       after round 1 and 6,106 after round 2. Routed again from the saved
       global route, it ended with no violation after round 7 (1 h 41 min at
       12 threads).
     - runs r14, r15, r16
   * - R43
     - The integration notes gave the north and south pins two M5 tracks a
       pin, where the floorplan gives the crossbar pins five and the memory
       pins three, and now eight.
     - low
     - Fixed in the integration notes.
     - ``scripts/check_floorplan.py`` checks the pin edges and order, not the
       pitch
   * - R44
     - Sign-off's equivalence check on r16's routed database finds 178 of
       21,405 registers (pipe 0's request entries 2 to 7, its back-end
       cancel, drop and join, crossbar port 0's issue pointer and three
       more) whose next states differ from the synthesised netlist, and
       gate-level simulation of the final netlist fails ``test=fences``. The
       check passes on r16's detailed placement and fails with the same
       registers on its clock tree database.
     - high
     - Fixed. The same check on databases saved between the steps of the
       tree stage (``POST_CTS_SAVE``) failed already after the scan chain
       reorder. Chain 5 ended on ``u_pipe0.g_entry[2].addr[15]``, whose
       output fed a slew buffer that drove both the path to ``scan_out[5]``
       and an XOR gate of pipe 0; the reorder moved that buffer's input to
       the new last flop, so the gate read another register. The reorder
       now moves only the part of the path that carries nothing but the
       scan chain. With the change, ``equiv`` and ``rtl`` pass on the
       databases after the reorder and the gate balance, and ``equiv`` on the
       tree stage's database (run r17).
     - runs r16, r17
   * - R45
     - The GDS of r16 breaks V1.M2.EN.2 36,598 times (in 134 of 666 windows)
       and misses 150 wires of the database, although detailed routing ended
       with no violation.
     - high
     - Fixed. The stage after routing extracted the routed design in the
       session that then wrote the database, and OpenRCX writes each wire it
       extracts again without the detailed router's patches: 184,664 patches
       in the routed database, 17 after the stage. The via stacks on cell
       pins lost the M2 patch that encloses their V1, and the rewritten
       wires ended in a form that the GDS writer reads with a shorter
       extension. The extraction now runs in a process of its own
       (``flow/extract.tcl``). Rerun on r16's routed database, the final
       database keeps all 184,664 patches and ``lvs`` passes on its GDS.
     - runs r16, r17
   * - R46
     - ``make gds`` from a clean checkout ran every stage at make's default
       of 8 threads, while the recorded runs placed and routed at 12 threads
       and built the tree at 8, so a rebuild could not repeat the recorded
       base (the stages give the same result only at the same thread
       count).
     - medium
     - Fixed. ``flow/flow.mk`` pins each stage's thread count
       (``FLOW_PLACE_THREADS``, ``FLOW_CTS_THREADS``,
       ``FLOW_ROUTE_THREADS``). Run r18, rebuilt from an empty build folder
       at those counts, repeats run r17 figure for figure.
     - run r18
   * - R47
     - Every failing setup path into ``u_mem.u_share1.head_word`` on run r18
       (72 of the 95 failing endpoints, worst -72.4 ps at SS) passes seven
       buffers in a row that stand 0.3 to 2.3 um apart, each driving only
       the next; the six upstream of the last add about 95 ps. The tree
       stage's setup repair built six of them and global routing's repair
       the seventh.
     - high
     - Fixed on the routed database. The repair round
       (``flow/routed_repair.tcl``) first removes every run of three or more
       fanout-one buffers whose links are all under 5 um, but for its last
       buffer (``flow/buffer_chains.tcl``); on r18 this one run matched. The
       base's build runs two rounds (``ROUTED_ROUNDS=2``). Setup after
       the swaps went from -72.4 to -38.7 ps (run r19). The repair that
       builds such chains still runs at the tree stage; removing them there
       changes the tree stage's database and waits for the next rebuild.
     - run r19
   * - R48
     - In the repair round's first trial (run r18r) the setup TNS went from
       -4.59 to -26.46 ns on estimates. Listing the failing endpoints after
       each step showed the hold repair as the cause: 69 failing endpoints
       and -1.21 ns before it, 603 and -26.46 ns after, most of them
       crossbar entry words taken from met to about -70 ps. A net that the
       repair splits loses its extraction and is estimated from placement
       with the platform's signal wire (32 ohm/um, against 12 to 20 on M4 to
       M7).
     - medium
     - Fixed. The round's hold repair keeps 20 ps of setup slack
       (``-setup_margin 20``). On r18's route it then reported one delay
       cell (and left 462, R49); the round's routed result has setup TNS
       -1.72 ns before the swaps and hold -17.8 ps at FF, against -26.7 ps
       before the round (run r19). The resizer's hold repair has since left
       the round (R49).
     - run r19
   * - R49
     - In run r19's round the resizer's hold repair, held to 20 ps of setup
       slack, reported one delay cell (RSZ-0032) and left 462 at the
       drivers of the nets it worked on (the report counts its last pass
       only). Hold at FF went only from -26.7 to -17.8 ps, and 11 of those
       cells drove up to 129 um of wire to scan inputs, their outputs among
       the round's 61 slew and capacitance misses with slews up to 0.58 ns.
     - high
     - Fixed. The round no longer runs the resizer's hold repair
       (``ROUND_RESIZER_HOLD=1`` brings it back); each endpoint under the
       5 ps margin gets a delay cell of its own at its pin, where its setup
       slack allows (``flow/hold_cells.tcl``, the step that global routing
       already used). On the revision (run r20e) hold at FF went from -49.9
       to -3.1 ps at sign-off and slew misses at SS from 242 to 35.
     - runs r19, r20e
   * - R50
     - Port register skew is 109 to 110 ps at SS on the base and on the
       revision, against 50 ps. Of the 106 port registers over the limit on
       run r19, 95 hang below ``clkbuf_5_6_0_core_clk_regs``: the branch to
       the memory port's pin registers and the crossbar 0 response
       registers in the south-west runs east of the block's middle and back
       west over nets of 119 and 159 um, and arrives 64 to 112 ps after the
       mean. The same branch launches the crossbar 0 response outputs
       (-14.4 ps on r19).
     - high
     - Open. An edit of the routed tree that removes the branch's head
       buffer and moves its repeaters toward their loads
       (``flow/clock_branch.tcl``, ``ROUND_CLOCK_BRANCHES=1``) took the worst
       of them only to 89.7 ps, with 108 still over, and hold at FF to
       -44.1 ps after the repair (trial r20a), so it is off. The branch is
       built by the tree stage, where the fix belongs at the next rebuild.
     - run r20a
   * - R51
     - The worst setup path of run r19 (-38.7 ps at SS) ends at the skid
       clock gate's enable. Its last cell, an inverter that drives only that
       enable, takes its input from the far end of three buffers that carry
       the signal east to the shared queue, and stands there, 138 um from
       the gate: 288 um of detour.
     - medium
     - The repair round gives such a driver its input from the start of the
       chain and moves it halfway to its load (``flow/retap.tcl``; buffers
       pass the signal unchanged). On placement estimates the enable went
       from -19.7 to +159.5 ps (probe on r19); on run r20 setup at SS passes
       at sign-off, outputs aside (-14.9 ps, R50).
     - run r20
   * - R52
     - Clock slew at TT was 183.3 ps on four pins of run r19, against 60 ps:
       a BUFx12 of pipe 0's fill group drove ten registers over 149 um of
       wire.
     - medium
     - The repair round puts a tree buffer at the centre of the loads of each
       clock net whose load slew exceeds 100 ps at the worst corner
       (``flow/clock_branch.tcl``); on r19's extraction two nets qualified,
       at 234.0 and 155.3 ps at SS. On run r20 clock slew at TT is 75.3 ps
       on 2 pins of a crossbar 0 entry group that the step did not take
       (69.5 ps at SS on placement estimates in the probe); open.
     - run r20
   * - R53
     - The specification holds the block to 1.5% of static drop from its
       M8 pins, half of the 3% per rail, and sign-off had read 1.71% on run
       r17. In OpenROAD's drop analysis of run r21's tree stage the worst
       nodes were the rails of the top rows, up to 18 um from the last M8 strap of
       each supply, and the row ends beside the north macros, which are fed
       from one side only.
     - high
     - The M8 straps are at 10.8 um, half the M7 pitch; the analysis read
       1.45% in place of 2.34% on run r21's tree, and 1.22% on run r22's.
       M5 at 2.7 um gave as much but slowed detailed routing to half
       its pace (run r21) and was taken back. Sign-off's ``ir`` check reads
       1.25% on VDD and 1.18% on VSS on the routed base of run r23; the
       revision is not yet built on it.
     - run r23
