r20: a second repair round on the routed base
=============================================

Run r20 ran a second repair round (``make gds ROUTED_ROUNDS=2``, commit
49794de's scripts with the late clock branch edit off) on run r19's result
after its threshold-voltage swaps (``5_2_post_route.odb``, copied to
``5_2_round1.odb``), then the stage after routing (swaps), fill, the final
report and the GDS, at 12 threads. r19's first round had run commit 7efcb57's
script; a rebuild with ``ROUTED_ROUNDS=2`` runs the new script in both
rounds. Trial r20a, the same round with the clock branch edit on, was
stopped before it (``runs/r20a_clock_branch_trial.rst``). The round's
detailed route was paused for 13 minutes while a sign-off run of the
revision finished, so that the two did not exceed the machine's memory.

The round
---------

From the round's log (``build/flow/logs/asap7/llc_slice/base/5_2_round2.log``)::

    routed_repair: 61 slew and capacitance violations (5_2_round2_in_electrical.rpt)
    buffer_chains: 3 buffers in a row from rebuffer38024 to rebuffer30549; keeping the last
    retap: _075361_ drives u_mem.g_skid[1].u_skid_gate.u_icg/ENA from _030610_, past 3 buffers; 288.4 um of detour
    clock_branch: clknet_2_3__leaf_u_mem.u_share0.g_slot[1].data_gclk (11 loads, worst slew 155.3 ps) gets a buffer at (145.7, 107.1)
    clock_branch: clknet_2_3_0_u_pipe0.fill_gclk (10 loads, worst slew 234.0 ps) gets a buffer at (209.1, 98.5)
    [INFO RSZ-0038] Inserted 29 buffers in 27 nets.
    [INFO RSZ-0099] Repairing 105 out of 105 (100.00%) violating endpoints...
    [INFO RSZ-0040] Inserted 5 buffers.
    [INFO RSZ-0051] Resized 23 instances: 22 up, 0 up match, 1 down, 0 VT
    routed_repair: 981 endpoints under the hold margin of 5 ps before the delay cells
    routed_repair: 813 delay cells at 812 pins (HB1 to HB4: 810, 1, 1, 1), 1 pins still under the margin, 151 left without setup room
    routed_repair: 849 cells added, 29 resized, 3 moved by legalization, 2 removed
    routed_repair: 1544 nets of changed cells freed for rerouting

Global routing of the 1,544 freed nets ended without overflow. Detailed
routing afresh from the guides took 1 h 43 min at 12 threads (peak 45.6 GB)
and left no violation after round 7:

=====  ======  =====  =====  ===  ==  ==  ==  ==
round  0       1      2      3    4   5   6   7
=====  ======  =====  =====  ===  ==  ==  ==  ==
left   47,739  8,043  6,363  335  19  10  10  0
=====  ======  =====  =====  ===  ==  ==  ==  ==

Timing (worst slack at both corners, ps; TNS at SS, ns):

==================================================  =======  ======  ======
state                                               setup    hold    TNS
==================================================  =======  ======  ======
r19 after its swaps, its extraction                 -38.69   -17.78  -0.157
after the retap (edited nets estimated)             -21.22   -17.78  -0.183
after the repair and the delay cells (estimates)    -44.46   -3.83   -0.286
routed again, extracted                             -21.44   -11.92  -0.246
after the swaps (1,445 faster, 27 slower)           -9.35    -9.23   -0.018
==================================================  =======  ======  ======

After the repair the worst setup endpoint on the estimates was a crossbar 0
response output, whose register's output net had taken a delay cell for the
next scan input and was estimated from placement; routed and extracted, that
output passes. The worst endpoints after the swaps are crossbar 0 entry
words at SS (setup) and at FF (hold), where the request pin's buffer feeds
all eight entries and a delay cell at one pin is held back by its setup
slack (151 pins had no setup room for one). Slew and capacitance misses went
from 61 to 9; the largest are on delay cells of the global routing stage
(``hold38453``, 0.371 ns) that drive long scan wires.

Views, own checks and sign-off
------------------------------

``make base-views`` and ``make check-views`` (on a copy of the results):
PASS, 152 arcs, largest clock-to-output difference at 10 fF -5.40 ps at SS
and -6.96 ps at FF; the new Liberty models are committed, the LEF and pin
order are unchanged. ``make floorplan-image`` drew the README's picture from
r20. ``check-targets``: SLVT 8.2% of instances (8,440 of 102,589), routed
utilization 59.5%. The eleven steps of ``make own-checks`` were run one at a
time on r20 and r20e (the revision's comparison against its own base, r19,
and without remaking the revision's round, whose script had changed since):
11 passed, 0 failed.

``signoff run signoff/llc_slice.toml --record -j 8`` ended SIGNOFF OPEN with
26 checks passed:

=========================  ==========================  ==========================
figure                     r19                         r20
=========================  ==========================  ==========================
setup at SS                -38.7 ps, 32 endpoints      passes
output setup at SS         -14.4 ps, 5 endpoints       -14.9 ps, 7 endpoints
hold at FF                 -17.8 ps, 10 endpoints      -15.6 ps, 165 endpoints
hold at TT                 passes                      -1.1 ps, 1 endpoint
port register skew at SS   109.9 ps, 107 over          111.9 ps, 119 over
clock slew at TT           183.3 ps, 4 pins            75.3 ps, 2 pins
slew over 0.32 ns at SS    59 pins                     9 pins
capacitance                2 hold cells over           none
=========================  ==========================  ==========================

The hold misses at FF are crossbar 0 request pins into the request entries
(``xbar0_req_data[4]`` to ``u_xbar0.g_entry[2].word[4]``): the round's delay
cells went to the pins with setup room, and the entry words, whose input
buffer feeds all eight entries, had none. The output misses and the port
skew come from the late branch of design review R50.
