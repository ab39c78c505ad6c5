r20a: trial of the late clock branch edit in a second repair round
===================================================================

Run r20a was the first start of the second repair round on run r19's routed
and swapped database (``make gds ROUTED_ROUNDS=2``, ``5_2_round1.odb``), with
the round's new steps all on: the late clock branch edit
(``flow/clock_branch.tcl``), the retap of far drivers (``flow/retap.tcl``),
buffers on slow clock leaves and delay cells at the pins short of hold
(``flow/hold_cells.tcl``). It added 1,389 cells, resized 69 and removed 4,
and routed the 2,322 changed nets globally (overflow 6); it was stopped at
the start of its detailed routing, on its own timing, and the round was
started again with the clock branch edit off (run r20). A first start before it had stopped at legalization
(``DPL-0033``): the round locked every cell whose master had not changed, the
moved clock buffers among them, so they stayed on a macro and off the site
grid; the lock now also compares the place.

What the edit did
-----------------

On r19's extraction, 106 of the 7,309 port registers of ``core_clk`` stood
more than 50 ps from their mean arrival at SS, up to 112.3 ps late; 95 of
them hung below ``clkbuf_5_6_0_core_clk_regs``, whose branch runs east of
the block's middle and back west to the south-west pins. The edit removed
that buffer and ``clkbuf_6_14__f_core_clk_regs`` (7 late port registers)
and moved the branch's four repeaters halfway to their loads::

    clock_branch: core_clk before: 7309 port registers, mean 638.9 ps, worst 112.3 ps from it, 106 over 50 ps
    clock_branch: clkbuf_5_6_0_core_clk_regs heads 95 late port registers
    clock_branch: moved clkbuf_6_13__f_core_clk_regs from (174.7, 99.1) to (102.3, 64.5)
    clock_branch: moved clkbuf_6_12__f_core_clk_regs from (153.1, 101.5) to (118.4, 87.5)
    clock_branch: moved wire28061 from (89.3, 27.8) to (84.5, 36.5)
    clock_branch: moved wire28060 from (90.0, 46.4) to (84.2, 47.5)
    clock_branch: clkbuf_6_14__f_core_clk_regs heads 7 late port registers
    retap: _075361_ drives u_mem.g_skid[1].u_skid_gate.u_icg/ENA from _030610_, past 3 buffers; 288.4 um of detour
    clock_branch: core_clk after the edits: 7309 port registers, mean 635.5 ps, worst 89.7 ps from it, 108 over 50 ps

With the edited nets estimated from placement and every other net extracted
again, the worst port register came 23 ps nearer the mean and the count over
the limit did not fall. After the edits the round's timing read setup
-131.1 ps (``u_mem.u_share0.head_word[2]``) and hold -86.6 ps at SS and
-81.3 ps at FF, and after the repair and the delay cells setup -14.8 ps and
hold -44.1 ps at FF (``u_pipe0.u_data2.u_ram/wd_in[50]``), against -38.7 ps
and -17.8 ps before the round. A probe of the same edit on placement
estimates alone had shown the worst port register going from 93.0 to 54.5 ps
and the count over the limit from 97 to 40; that comparison held the other
branches' clock nets on placement estimates too and did not predict the
result on the extraction.

Decision
--------

The edit reached neither the port skew limit nor the hold of the round
before it, so it runs only with ``ROUND_CLOCK_BRANCHES=1``, and run r20 was
started without it. Port skew stays a matter of the tree stage.
