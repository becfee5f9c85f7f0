Runs r43 to r47: release of the long-wire flow and closure trials
=================================================================

Run r43 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
4d087ff, the flow of run r39 with the corrected limits. Runs r44 to r47 are
trials at 4 threads in worktrees of the same commit, each judged at the
tree stage or at global route. Runs r44 and r46 started from the
synthesized netlist of r43, runs r45 and r47 from the placed database of
run r39.

Release run r43
---------------

Through global route the run repeats run r39 exactly at 8 threads (placed
-0.163 ns, after the tree -1.557 ns, overflow 8,947). Stage times:
synthesis to the placed database 50 min, tree 23 min, global route 10 min,
detailed routing 3 h 4 min for two iterations, final database and GDS
3 min. The router's last line::

    [INFO DRT-0199]   Number of violations = 118795.

The final report reads -5.804 ns, TNS -1,442.3 ns, hold -0.130 ns. The
sign-off command started at 13:50 and was still running (DRC) when this
record was written, so the run has no verdict. These checks had finished:

==============  =================================================================
check           result
==============  =================================================================
passed          design, bench, coverage, size, structure, placement, crossings,
                mutants, equiv, grid, gatesim, macros, parasitics, corners,
                power, exceptions, constrained, sdc, rtl, ir
slack           setup -7.015 ns at the slow corner (2,756 of 23,353 endpoints),
                -1.115 ns typical, first a term-store entry into lane 0's
                ``op_b_x``; hold -0.027 ns on 2 endpoints
electrical      489 slew and 196 capacitance pins at the slow corner
clocks          clock-pin slew 444.0 ps at the typical corner on 15 of 11,296
                pins (first ``u_inverse_engine/read_ctx[44]``), both modes
antenna         586 nets
routing         4 of 25 items pass (Metal4 spacing 1,519 among them)
lvs             3,148 shorts, the other ten items pass
drc             not finished
==============  =================================================================

Setup at sign-off (-7.015 ns) is 3 ns better than run r22's -10.371 ns,
which is the long-wire step of run r39 carried through routing.

Run r44: snapshot pins facing their slice's band
------------------------------------------------

The west pins ran in bit order up the whole edge, so slice 2 (bits 191 to
128) entered at the top and ran down the spine to band S. The trial put
slice 2 beside band S and row 1, slices 0 and 1 beside band M and the
descriptors beside band T. The overflow at the rows' west end (the column
from x = 770 to 910 um) fell only from 1,898 to 1,745, and
``u_capture/sram_wdata`` still led it. The whole global route was worse,
10,692 and -5.998 ns, with band T at 4,354 (run r39: 3,666). The wire-demand
count (specification, Floorplan) explains why: the snapshot bits must cross
the rows' west edge into band S and band M wherever their pins are, and
those two edges are short of tracks by 64 and 24. Not kept.

Run r45: tree stage without sg13g2_buf_1, repair at global route
----------------------------------------------------------------

Run r39's worst path after the tree carried ten ``sg13g2_buf_1`` in series
(1.1 ns). With the buffer kept out of setup repair the tree stage ends at
-1.393 ns and -113.0 ns, hold +0.019 ns (run r39: -1.557 ns, -132.9 ns).
Split by the project's reading of the 300 worst paths, the clock costs them
0.51 ns on average (launch after capture plus 0.2 ns of uncertainty): the
term store's gated registers are clocked about 0.28 ns after lane 0's.
Setup repair reached -0.512 ns before hold repair, whose 555 buffers and
the legalization after them took it back to -1.393 ns. This change is
kept (commit 5376ee2).

The same run then repaired design and timing after global route, inside
``global_route -start_incremental``. Global routing itself gave 9,023
overflow, but ``repair_design`` with global-route parasitics was still in
its first pass, over 111,376 nets, after four hours, and the run was
stopped. Repair at global route stays out of the flow. The ECO stage
(commit 919b10c) repairs on extracted parasitics instead, once detailed
routing has converged.

Run r46: term store column and fences without halo area
-------------------------------------------------------

Band T's overflow lies in lane 1, under a strip of the term store that
placement laid along row 5's pin edge (77 to 87% dense). The trial gave the
term store a column of its own over the gap, between the lanes, and drew
the fences so that they leave the halos out, with the halos made blockages
only after global placement. The global placer charges every fence with the
area of every blockage in the core (144,999 um2 in each), which a region as
small as the column cannot carry (``GPL-0301``, 406% utilization). With the
spine sized without that area it narrowed from 244 to 170 um. Placement
ended at -3.582 ns (run r39: -0.163 ns), first in the accumulator and lane
0, which the column pushed apart, and the tree stage failed to legalize
three term-store cells in the column (``DPL-0036``). Not kept.

Run r47: SRAM clock branches of their own
-----------------------------------------

The clocks check fails on registers that share a tree buffer with an SRAM
clock pin, whose wire of up to 1,100 um slows their clock edge. The trial
puts an ``sg13g2_buf_16`` beside the chosen tree buffer for each SRAM and
looks for branches 1.3 to 1.6 ns ahead of the registers' mean. Its first
attempt hung four SRAMs on buffers of ``clk_reg``'s tree, because the
branch search accepted any clock port, and this is fixed in commit 5376ee2.
With that fixed, the tree stage on run r39's placement ends at -1.415 ns
and -120.9 ns, hold +0.034 ns, against -1.393 ns for run r45 without the
buffers. The SRAM clock pins arrive 1.797 to 2.054 ns against the
registers' mean of 3.203 ns, a lead of at least 1.149 ns at the slow corner
with placement parasitics (run r45: 0.889 ns, short of the specification's
0.90 ns). The latest register clock arrival fell from 3.487 to 3.441 ns.
The change is kept, in the commit that follows 5376ee2. Not measured: the
clock-pin slew at the typical corner, which only the sign-off command
reports, and the run's global route.

Summary
-------

=====  ===========================================  ==========  ========  ==========
run    change                                       WNS (tree)  overflow  kept
=====  ===========================================  ==========  ========  ==========
r39    reference                                    -1.557      8,947     
r43    release of 4d087ff                           -1.557      8,947     
r44    west pins by slice                           -2.193      10,692    no
r45    no sg13g2_buf_1 in the tree's setup repair   -1.393      9,023     yes
r45    repair at global route                       --          --        no, 4 h
r46    term store column, halo-free fences          -3.582 (p)  --        no
r47    SRAM clock buffers                           -1.415      --        yes
=====  ===========================================  ==========  ========  ==========

(p) after placement. Not run: detailed routing of any trial, so nothing in
this record shows what the router would leave on a trial's layout.
