r18r: first trial of the repair round on the routed base (stopped)
==================================================================

Run r18r tried the repair round of ``flow/routed_repair.tcl`` (with
``flow/route_kept.tcl``, both as of commit 9900642) on a copy
of run r18's detailed route (``5_2_route.odb`` as ``5_2_drt.odb``), in a work
folder of its own at 8 threads, as ``make route ROUTED_ROUNDS=1`` would run
it. It was stopped in detailed routing, to leave the machine to the
revision's ECO, so it gives no routed result.

Repair
------

From the stage's log (worst slack in ps, TNS in ns, flow constraints):

=========================================  ========  =========  ========
                                           setup     setup TNS  hold
=========================================  ========  =========  ========
routed, extracted (r18)                    -93.94    -4.59      -26.65
after the repair, changed nets estimated   -70.59    -26.46     -14.10
=========================================  ========  =========  ========

``repair_design`` found 159 slew violations and put 257 buffers on them
(9 cells resized). Setup repair worked on 165 endpoints, resized 297 cells
and added 61 buffers, and ended on the output ``xbar0_rsp_data[10]``. Hold
repair found 3,134 endpoints within the 5 ps margin and added about 560 delay
cells; it stopped at -14.1 ps (RSZ-0064). In all, 878 cells were added and
161 resized; legalization with the other cells locked moved 38. The setup
TNS after the repair (-26.46 ns against -4.59) was not explained before the
run was stopped: it is read with placement estimates on the changed nets, and
only a routed, extracted result would show whether the repair or the
estimates made it.

Routing
-------

1,945 nets of the changed cells lost their wires and were routed globally
(overflow 24: 14 on M4, 10 on M6). ``eco/free_overlaps.py`` listed 1,041
more nets with M1 wires or V1 vias on a changed cell; their wires went too.
The stage's times: extraction 2 min, repair and legalization 4 min, global
routing 27 s, the overlap search 13 s.

Detailed routing held 38 GB at 8 threads in its round 0, about as much as a
route of the whole design, and the round took about as long: the router
still builds every worker of the die when most nets keep their wires. At 90%
of round 0, with 12,812 violations counted, it stopped with DRT-1231 on
``u_xbar1.g_entry[0].word[249]/SE``, a pin on none of the changed nets.
``flow/route_kept.tcl`` removed the wires of the 5 nets on that cell (the
scan enable among them) and started again; the run was stopped in the second
round 0, 29 minutes after detailed routing began.

Findings
--------

- A repair round's detailed route costs about what round 0 of a whole route
  costs (25 to 30 min, 38 GB at 8 threads), not minutes.
- DRT-1231 occurs on pins that the round did not touch, as ``signoff help
  closing`` warns; the retry of ``flow/route_kept.tcl`` ran as written.
- ``eco/free_overlaps.py``'s first filter (``dbWire.getBBox``) returned a type
  that the Python binding neither reads nor frees, so it filtered nothing and
  printed one warning a net; it walks every wire now.
- The setup TNS after the repair needs the routed, extracted result to be
  judged.
