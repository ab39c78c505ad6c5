r21: M5 straps at 2.7 um, stopped in detailed routing
=====================================================

Run r21 rebuilt the base from an empty build folder at commit bef6bcf, whose
only change to the flow was the M5 supply straps at 2.7 um in place of 5.4 um
(``flow/pdn.tcl``), to bring the static drop within the block's share of
1.5% of the supply. Sign-off's limit for the block is now 1.5%, and the last
figure recorded, on run r17, was 1.71% at 184.9 mW. The run was started with
``make gds ROUTED_ROUNDS=1``. Its repair round was to be left out
(``5_2_round.done`` made by hand) so that sign-off could run within the
session, and the run was stopped in round 1 of detailed routing, because
routing had slowed to twice r18's pace.

Where the drop lies
-------------------

While the run went on, OpenROAD's own drop analysis (``analyze_power_grid``
with sources over the M8 straps) was run on this run's detailed placement and
on its clock tree stage, once for each candidate grid: the grid was ripped up
and built again from a copy of ``flow/pdn.tcl``, the data and tag macros drew
the specification's 4 and 2 mW, and the cells a uniform activity of 0.2. These
figures are relative only. The analysis takes the platform's resistances,
while sign-off takes the kit's, and at r17's grid it read 2.34% where
sign-off had read 1.71% at a higher power.

===========================================  ==============  ==============
grid (worst drop, VDD / VSS, % of 0.70 V)    placement       clock tree
===========================================  ==============  ==============
M5 and M6 at 5.4 um (r17 to r20)             2.23 / 1.80     1.85 / 2.34
M5 at 2.7 um (run r21)                       1.49 / 1.35     1.18 / 1.57
M5 and M6 at 2.7 um                          1.34 / 1.16     not run
M7 and M8 at 10.8 um                         1.98 / 1.42     not run
M5 at 2.7 um, M8 centred on the core         not run         1.01 / 1.19
M5 at 2.7 um, M8 at 10.8 um                  not run         0.77 / 0.87
M8 centred on the core                       not run         1.83 / 1.68
M8 at 10.8 um (commit 8e0f9e5)               not run         1.45 / 1.33
===========================================  ==============  ==============

On every grid the worst nodes are cell rails: after the tree, the top rows of
the north band, where the last M8 strap lies up to 18 um below the core's edge, and
at placement the crossbar entry clock gates, which then drive their registers
without a tree. Away from them the drop is spread evenly over the rows at 4
to 6 mV, most of it on the 18 nm rails between via stacks. Halving the M5
pitch halves the length of rail between stacks and took about a third off the
drop everywhere; M6 at 2.7 um added little for a quarter of M6's tracks, and
M7 and M8 at 10.8 um little for twice the M7 straps, at placement. M5 at
2.7 um went into the run. The last two rows were measured once
detailed routing had shown the cost of the M5 straps: with M5 at 5.4 um,
M8 centred on the core cured the top rows but left the row ends beside the
valid macro of pipe 0 (x = 89 um, y = 156 um) at 1.83%, while M8 at 10.8 um
took both.

Routing
-------

Global routing ended without overflow (11 gcells over by one track after the
repairs, r17: 15). After the hold step at global routing, with the router's
parasitics, setup was -173.15 ps at SS on one slot of the shared memory queue
(``u_mem.u_share0.g_slot[3].data[167]``, TNS -0.54 ns) and hold -30.62 ps at
FF on a crossbar 0 entry word, after 3,866 delay cells in the step's two
passes.

Detailed routing at 12 threads left 57,360 violations after round 0, in 53
min (r18: 45,013 in 25 min), most of them on M2 and M3::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1852      0    888      0    679      0    100
    Metal Spacing      266   1126      0   5370      0   1565      0    475
    Short                0   4758    283   2231    101   1965    122   1175
    eolKeepOut           0   9627      0   2804      0   3609      0    658

Round 1 stood at 43,820 violations at 40% after 23 min when the run was
stopped. The extra straps double the stacks of V2 to V4 that join the rails to
M5, one at every rail crossing, and with them the M3 and M4 pads that the
router must keep clear of; at that pace a detailed route of the whole design
takes about three hours, and each repair round another three.

Decision
--------

The M5 pitch went back to 5.4 um, and the M8 straps went to 10.8 um (commit
8e0f9e5). In the analysis above that grid read 1.45% / 1.33% (VDD / VSS)
after the tree, against 1.85% / 2.34% for the former grid, for no signal
track. Scaled by the ratio of sign-off's r17 figure to the analysis of the
former grid, that is about 1.1% at sign-off. This is an estimate, not a
sign-off figure: the routed drop of the new grid is measured by the next
routed run.

Run r22 then rebuilt the base with that grid from synthesis (``make gds`` at
commit 8e0f9e5; a change of ``flow/pdn.tcl``'s comments at 00:51 made the
flow redo the grid and placement once more). On r22's own tree stage the
same analysis read 1.12% / 1.22% at 151 mW, about 0.9% at sign-off by the
same scaling. After the tree, setup was -66.74 ps and hold -20.61 ps at the
stage's corners (TNS -1.86 ns; r18: -53.02 ps, -24.16 ps, -0.80 ns). r22 was
in global routing when the session ended, so its detailed routing and
sign-off are not run.

Not run: detailed routing to the end, the stage after routing, sign-off.
The analysis script is ``runs/r21_ir_probe.tcl``, run through the flow's
``run`` target with the database, the grid script and the activity in the
environment.
