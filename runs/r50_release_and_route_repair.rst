Runs r50 to r55: release of the memories in the fences, repair at global route, and the weights in band T
=========================================================================================================

Run r50 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
5c67751, the first release with the SRAMs in the placement fences and
detailed routing capped at ten iterations. Runs r51 to r55 are trials in
worktrees: r51 continues run r49's global route (commit 811b9ca's flow)
through detailed routing and the ECO stage at 8 and 4 threads, r52 repeats
run r49's global-route stage with repair, r53 and r54 run the whole flow at
4 threads with the beamformer's weights in band T, and r55 repeats r52 with
antenna repair at global route. Every trial starts from run r43's
synthesized netlist, which the release reproduces (its scanned database is
byte for byte the same).

Release run r50
---------------

Through the tree stage the run repeats run r49 at 8 threads (placed
+0.045 ns, after the tree -0.808 ns, TNS -50.5 ns, hold +0.023 ns). Global
routing gives -2.838 ns. Stage times: synthesis to the scanned database
4 min, global placement 6 min, detailed placement 42 min, tree 13 min,
global route 7 min, detailed routing 1 h 54 min (8 threads, beside other
runs), final database and GDS 10 min. The router's markers by iteration::

    41,338  15,578  14,596  1,085  465  365  350  294  273  270

Antennas after routing: 431 nets (476 pins). The final report reads
-2.756 ns, TNS -358.1 ns, hold -0.085 ns.

The ECO stage of commit 5c67751 stops in its incremental routing with
DRT-1010 (run r51, below), so in this run the stage's marker limit was set
to 0 in the checkout before the stage began, and the stage handed on the
routed database unchanged, as ``ECO_MAX_MARKERS=0`` does. No other file
differs from the commit.

The sign-off command started at 00:55. Its verdicts, in the order they
came:

==============  =================================================================
check           result
==============  =================================================================
passed          design, bench, coverage, size, structure, placement, crossings,
                mutants, equiv, grid, macros, gatesim, parasitics, corners,
                exceptions, constrained, sdc, power, rtl, ir
antenna         431 nets over the ratio (worst 322.46 against 200)
electrical      slow corner: 500 pins over the slew limit (worst 5.967 ns at
                ``u_beamformer/weight[244]``'s D, behind the weights'
                crossing) and 105 over the capacitance limit (worst 452.9 fF,
                a read register of ``u_buf_b2``)
slack           setup -3.475 ns slow (1,450 of 23,353 endpoints, TNS
                -769.4 ns; typical and fast met); hold -0.095 ns slow,
                -0.062 ns fast (14 and 11 endpoints, ``u_descriptor_store``'s
                ``beat[7]`` scan input)
clocks          clock-pin slew 155.8 ps at the typical corner on one pin
                (``u_beamformer/high_carry[23]``), against 150 ps
routing         9 of 13 items: 199 Metal4 short markers, 68 spacing markers on
                Metal4, Metal5 and TopMetal1, 51 shorts between nets, nearly
                all over rows 4 and 3 of the west column and at
                ``u_buf_b0``'s pin edge
lvs             10 of 11 items; 3 shorts, one of them joining VDD, VSS and a
                weight bit
==============  =================================================================

The worst setup path is run r49's, a term-store entry into lane 0's
``op_b_x``, which the global-route stage of commit 5c67751 did not repair
(run r52 below). The routing markers and the LVS shorts lie where the
weights cross rows 4 and 3 (runs r53 and r54 below). DRC had not finished when this record was written. Its decks started at
01:14. The front-end table is clean, the back-end table has 40 markers
where the router left its own (M5.b 17, TM1.b 15, M4.b 5, M2.b, M4.e and
TV1.a one each), four decks of the maximum rule set passed in 25 to 38
minutes and two were still running after 110 minutes, and the n-well table
found 2,064 NW.b1 markers (PWell between n-wells of
different nets under 1.8 um). Each is a strip 1.66 um wide on the side of
an SRAM that faces its back-to-back neighbour 2.18 um away, 258 on each
SRAM of rows 1 to 4 and none on row 5. The macros' n-well reaches
0.225 um past their outline only on their pin side, so the seam itself
keeps 2.18 um, and the cause is not yet found. While the
command ran, ``make routed-picture`` streamed the GDS once more from the
same final DEF; the DRC reads its own copy, taken before.

Run r51: routing to ten iterations and the ECO stage
----------------------------------------------------

Detailed routing of run r49's global route at 8 threads repeats run r49's
markers at 12 threads iteration by iteration, and stops at 203 after the
tenth. The ECO stage reads -3.634 ns, TNS -381.4 ns, hold -0.084 ns on the
extracted routed database. Electrical repair inserts 2 buffers in 159 nets
(``RSZ-0075 makeBufferedNet failed`` on the routed nets), setup repair
sizes 580 cells up for -2.939 ns, and hold repair inserts 37 buffers. The
incremental routing then stopped at once::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(935.52, 0.84) end=(935.04, 1.26), layer Metal2 on net reg_rdata[16]

on 63 wires that the router had written itself, all of them on nets to
ports, SRAM pins and tie cells. The wires themselves are orthogonal when
read back from the database. A probe that took up the wires of those 3,422
nets routed without the error (9,293 markers after the first iteration, 10
minutes at 4 threads). With that in the stage (commit 509cac4) the routing
stopped once more, on the clock net of ``u_buf_b1``'s SRAM, which the
stage had left out as a clock net; commit fd7856b takes those up too.

The third attempt (commit fd7856b, 4 threads) passed the point where the
first two stopped, with 4,589 nets to route again, but its first routing
iteration counted 398,533 markers at 30% and 1,167,920 at 80%, against
2,152 and 9,293 for the probe, which took up the same wires without any
repair. The run was stopped after 50 minutes in that iteration. The
difference between the two is the repair itself (580 cells sized up, 39
buffers added, legalization with the other cells locked) and the clock
nets; which of them makes the router fail is not yet known, so the ECO
stage's repair path is still open, and the stage is used only with its
marker limit at -1, its default since this run.

Run r52: repair at global route
-------------------------------

The worst path of run r49 at global route ran through an ``o21ai_1`` in
the term store that drove 0.325 pF of detour with 4.8 ns of slew::

     3    0.325    4.824    3.563    7.287 ^ u_inverse_engine/u_term_store/_3196_/Y (sg13g2_o21ai_1)

The global-route stage only reported, so nothing repaired what the route
added to the placement estimate. Commit 587c157 repairs design and timing
on the route's parasitics, lets the resizer route each net that it
changes, and legalizes with only the new and resized cells free.

=========================  ==========  ==========  ========
step                       WNS ns      TNS ns      hold ns
=========================  ==========  ==========  ========
global route (run r49)     -2.898      -498.5      -0.114
after electrical repair    -1.460      -408.3      -0.114
after timing repair        -0.542      -71.2       +0.050
=========================  ==========  ==========  ========

Electrical repair inserted 105 buffers, timing repair 296 buffers and 84
hold buffers. The stage took 22 minutes instead of 8. The congestion report
sums to 628 after repair against 573 before.

A first version that opened incremental global routing before the repair
ran repair_design for 45 minutes without a progress line and was stopped.

Runs r53 and r54: the beamformer's weights in band T
----------------------------------------------------

The markers that the router could not clear in runs r49 and r51 lie over
rows 3 and 4 of the west column, on ``weights_vec`` wires on TopMetal1,
Metal5 and Metal4 beside the pin edge of ``u_inv_y0``::

    violation type: Short
    violation type: Metal Spacing
        srcs: net:weights_vec\[242\] net:VSS
        bbox = (1160.2600, 772.2350) - (1160.3300, 796.8400) on Layer Metal4

The 256 weight bits go from the engine's pending-term store in band T to
the beamformer's weight registers in band M, and the wire-demand count puts
243 nets on 229 TopMetal1 tracks over that column. The beamformer selects
one weight element per cycle, so only its select output needs to cross.
Run r53 placed the weight registers, their index copy, the select and the
difference of a weight's parts in band T (689 cells). Global routing
overflowed by 167 (TopMetal1 at 1.47% of its tracks, 4.59% before), but the
path from the index copy through the select and the 17-bit difference to
``operand_ab`` in band M failed by 1.297 ns after repair, ending in an
``xnor2_1`` that drove 0.131 pF across the rows. Run r54 (commit b162f79)
also places the three operand registers in band T, so that 49 bits cross
from registers. Detailed routing of run r53 was stopped in its first
iteration to free its threads.

=====================================  ===========  ===========  ===========
figure                                 r49 / r52    r53          r54
=====================================  ===========  ===========  ===========
nets over rows 4-3, west column        243          112          96
placed WNS ns                          +0.045       +0.082       +0.016
after the tree WNS / TNS ns            -0.808/-50   -1.064/-116  -0.908/-81
global-route overflow                  644          167          197
after global-route repair WNS ns       -0.542       -1.297       -0.503
after global-route repair TNS ns       -71.2        -90.8        -75.6
hold after repair ns                   +0.050       +0.050       +0.050
beamformer's worst ns                  -0.287       -1.297       -0.255
=====================================  ===========  ===========  ===========

In run r54 the beamformer's worst path after the tree is the select and
difference inside band T (-0.908 ns), which picked up a 0.68 ns hold buffer
on the index copy. After repair at global route the design's worst paths
lie in capture, the lanes, the canceller and the sequencer, all within
-0.503 ns. The floorplan check passes (267, 691 and 10 cells more than
20 um outside bands T, M and S; densities T 59.2%, M 49.5%, S 21.3%). The
change was reviewed (design review, F1 to F4).

Detailed routing of run r54 at 6 threads left 39,310 markers after its
first iteration and 15,093 after its second (run r49: 41,368 and 15,533),
and was still running when this record was written.

Run r55: antenna repair at global route
---------------------------------------

With ``ANTENNA_ROUNDS=1`` on run r52's stage the repair found 434 nets,
inserted 470 jumpers on 358 of them, and 218 diodes for the 131 left. The
incremental route after the diodes then ran 20 minutes without a line, as
in run r10, and the run was stopped. Antennas are still left to the
detailed-routing stage, which does not repair them while routing is
capped.

Not run
-------

Hold, electrical and physical verification of run r54's placement, and a
release of commits 587c157 to 1306245.
