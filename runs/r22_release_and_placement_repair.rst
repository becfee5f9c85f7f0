r22 to r27: a release run, the read context's copies and the placement repair
=============================================================================

Run r22 is ``make signoff NUM_CORES=8`` from a clean clone of commit
ac1d742, the first release run of the RTL with the engine's enable copies
and of the synthesis that keeps every flip-flop. Synthesis gives 92,270
logic cells of 1,277,221 um2. Placement repeats run r20 exactly, at 8
threads as at 4: -1.665 ns and -101.5 ns, 60% utilization. After the tree
the slack is -2.334 ns and -295.1 ns with hold +0.037 ns. Global routing
leaves 5,586 overflow, against 7,426 in run r19:

=========  ========  ========
layer      usage     overflow
=========  ========  ========
Metal2     60.22%    784
Metal3     66.82%    740
Metal4     40.36%    1,959
Metal5     39.79%    1,630
TopMetal1  15.78%    473
=========  ========  ========

At global route the slack is -6.780 ns and -1,160.3 ns, hold -0.796 ns.
Detailed routing ends its two iterations with 78,867 violations.
The final report of the flow reads -8.687 ns and -1,696.2 ns at the slow
corner and -0.143 ns of hold, and 656 nets break an antenna rule. The run
built the GDS and passed the feed-point check. The sign-off command's log
had these results when this record was written, with only DRC still
running::

   PASS  size, structure, placement, crossings, mutants, equiv, grid,
         gatesim, parasitics, macros, corners, power, exceptions,
         constrained, sdc, ir
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   6 of 19 items passed
   OPEN  slack        33 of 39 items passed
   OPEN  clocks       14 of 16 items passed
   OPEN  routing      4 of 24 items passed
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row imbabura_sic:rtl: remove the row
   OPEN  lvs          10 of 11 items passed

The rtl check now pairs every register of the routed layout, so its
pending row was removed; two of its 36,514 compare points rest on 20,000
random cycles, not on a proof. Setup misses by 10.371 ns at the slow
corner (2,718 of 23,277 endpoints, first the beamformer's gain register)
and 2.705 ns at the typical one, and hold by 0.058 ns at the fast corner
(23 scan data inputs of the engine's vector registers). LVS finds 3,266
shorts among the routing violations, and the static drop is 0.31% on VDD
and 0.38% on VSS. The NW.b1 spacing at the 2.18 um row gap is in the DRC
that had not finished, so it is still unchecked.

Where placement loses its slack
-------------------------------

The worst placed path of run r22 was read through the stage, with the
steps of the placement stage run one by one on its stitched database
(3 threads) and the slack at ``op_b_x[7]`` of lane 1 after each:

=================================================  ==========
step                                               slack, ns
=================================================  ==========
electrical repair                                  -6.132
timing repair                                      -0.536
legalization                                       -0.862
top level's rebuffer cells taken out               -2.078
repair by sizing, legalization                     -1.668
=================================================  ==========

Two causes stand out on that path. The read context's flop drives a
buffer tree of four levels (1.1 ns) to 128 select inputs of the term
store, and the store's ``o21ai_1`` selects and the lane's last sum gate
drive wires of 500 to 760 um, with 1.2 to 2.0 ns of slew, which also puts
0.69 ns of setup time on the register. Timing repair leaves such a net of
one load unbuffered, and no stronger ``o21ai`` exists in the kit, so
sizing cannot help. The top level's rebuffer cells that the stage takes
out include a single ``sg13g2_buf_16`` on the read context, whose removal
costs the path 1.2 ns. At placement 823 driver pins have over 1.2 ns of
slew, 348 of them over 1.0 ns with less than 0.3 ns of slack, 35 of the
first 40 in the term store.

Changes, each through the placement stage
-----------------------------------------

The term store's read context is now registered in 48 kept copies, one
for each 16 bits of every entry, in place of ten. Run r23 placed it
(``make place NUM_CORES=4``, commit f05017d): -1.506 ns and -81.5 ns. The
function checks pass on it unchanged (bench 15 of 15, coverage, mutants 28
of 30 and 18 of 20 with the same four survivors). Its worst path is now a
string of 30 ``sg13g2_buf_1`` rebuffer cells in series inside lane 0's
multiplier (3.4 ns), which the stage leaves in, because only the top
level's are taken out.

The stage was then changed in two ways, on run r23's netlist:

- electrical repair with ``-slew_margin 40``, so that every net above 60%
  of the slew limit is buffered;
- taking out the rebuffer cells that drive or are driven by another one,
  in every unit, in place of every top-level one.

======  =====================================================  =================
run     change, against run r23                                placement WNS/TNS
======  =====================================================  =================
r23     none (48 copies of the read context)                   -1.506 / -81.5
r24     slew margin; the chain removal matched no name with    -1.138 / -46.2
        a bracket, so it took out the chains outside the
        lanes and kept the top level's single cells
r25     chains taken out in every unit, with and without the   -5.24 before the
        slew margin                                            sizing repair;
                                                               stopped
r26     slew margin, the stage's own removal of the top        -1.138 / -50.0
        level's rebuffer cells
r27     slew margin, chains taken out at the top level only    -2.394 / -417.2
======  =====================================================  =================

Runs r23, r26 and the first r25 ran at 4 threads, r24, r27 and the second
r25 at 3. Taking the chains out in every unit (run r25) left -5.24 ns on
the multipliers' product trees before the sizing repair, which cannot
rebuild their fan-out, so both runs were stopped and the removal stays at
the top level. Run r26 went into the flow (commit 1bd7af6). It
ends with lane 0 at -1.138 ns (71 endpoints), lane 1 at -0.640 ns (67),
the accumulator at -0.812 ns and every other unit above -0.21 ns, at 60%
utilization (2,338,851 um2). Why run r27 lost so much against run r26 was
not analysed; it differs in the cells it takes out and in its thread
count. The placement target of -0.36 ns stays open, and neither change has
yet been taken through the tree and global route.
