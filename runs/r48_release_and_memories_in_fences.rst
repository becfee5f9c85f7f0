Runs r48 and r49: release of the tree-stage changes, and the memories in the fences
===================================================================================

Run r48 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
79267e0, the first release with the tree stage of commits 5376ee2 and
7e9640c. Run r49 is a trial at 4 threads in a worktree of the same commit
with one change to global placement, started from run r43's scanned
netlist, which the floorplan, grid, rules and scan stages of 79267e0
reproduce. Probes P1 to P8 are short runs of global placement alone, or of
global placement with repair and legalization, on the same netlist at 4
threads; they were read and not carried further.

Release run r48
---------------

Through the tree stage the run repeats run r47 (-1.415 ns, -120.9 ns,
hold +0.034 ns), now at 8 threads. Global routing leaves 9,053 overflow
(run r43: 8,947) and -4.500 ns, -1,069.9 ns, hold -0.410 ns with
global-route parasitics.

Detailed routing started at 17:28 and had reached 60% of its first
iteration with 45,824 markers after 52 minutes, when the run was stopped
to give its threads to run r49, whose placement makes this one's routing
obsolete. The run has no routed database and no sign-off result.

Where global routing overflows
------------------------------

The congestion report of run r39 (and r48, which differs by 2%), summed by
the floorplan's regions (horizontal / vertical overflow):

==========  =======  ========  ==========  =======  ==========
region      spine    west      west        gap      east
                     strip     column               column
==========  =======  ========  ==========  =======  ==========
row 5       0/0      0/0       41/1        5/0      46/0
band T top  0/0      0/0       46/38       14/148   184/115
band T mid  0/0      0/0       0/0         0/0      192/2,951
band T low  0/0      1/0       19/159      0/0      0/72
rows 3-4    0/0      30/2      215/408     6/117    13/32
band M      4/0      51/1      865/1,654   0/0      0/0
rows 1-2    0/0      58/0      755/20      6/35     2/9
band S      0/0      28/1      255/8       0/0      0/0
==========  =======  ========  ==========  =======  ==========

A third of it is vertical, in a line across band T's east column at
y = 1,375 to 1,425 um, between the term store (placed against row 5) and
lane 1 below it: the nets there are the term store's entries and rows,
``t_row`` and lane 1's operands. Another third is band M's west column
beside the pin edges of rows 2 and 3.

Why the pin-edge strips are full
--------------------------------

Cell area over the band beside each SRAM's pin edge, on the database of
each step (band T east column, 1,450 to 1,554 um, under ``u_inv_x1``):

=====================================  =======
step                                   density
=====================================  =======
after global placement (P1)            52%
after ``repair_design`` (P2)           56%
after legalization (P2)                81%
run r47 after the tree                 90%
=====================================  =======

Legalization moved 1,500 cells into that strip from 10 to 165 um above,
that is from the SRAM itself. After global placement 8,654 cells (9% of
the design) have their centre on an SRAM and 281 in a halo: 2,195 on
``u_buf_b0``, 1,569 on ``u_inv_y1``, 1,217 on ``u_inv_x0`` and so on,
spread over the whole depth of each macro. The count does not move with
the placer's overflow target (P3, -overflow 0.03: 8,700) or its target
density (P4, 0.70: 6,700), and without fences only 40 cells stand on the
SRAMs (P5). The placer, which places each fence on its own, counts only
the fixed instances that belong to that fence, so it took the SRAMs, which
belong to none, for free space. Legalization then moves each of those
cells to the nearest free site, which is beside the pin edge.

Two other probes did not keep the bands: a second pass without fences
after the fenced one (P6, ``-init_density_penalty`` 0.01) took the cells
off the SRAMs, but left 5,754 cells of band T and 4,801 of band M more
than 20 um outside their bands, which the floorplan check refuses; and the
same pass with ``-incremental`` (P7) did nothing, since every cell was
already placed. Probe P8 added each SRAM to the fence of the band its pins
face: 7 cells on the SRAMs, 200 in halos.

Two whole trials of the same session are not kept: the placer's overflow
target of 0.04 in place of 0.10 (trial A) left the strips at 93% after
legalization, and fences drawn without the halos, with a narrower spine
and band T's strip taken down to row 3 (trial B), let band T's units into
band M (``u_term`` held 32% of band M's west column near row 3) and read
-12.989 ns after placement. Both were stopped at the placement stage.

Run r49: the memories in the fences
-----------------------------------

Global placement adds each SRAM to the fence of the band that its pins
face before it places, and reports the cells left on SRAMs (7). The
placed densities beside the pin edges, after legalization and the scan
chains (r43 against r49):

====================================  ======  ======
strip                                 r43     r49
====================================  ======  ======
band T east, under ``u_inv_x1``       81%     59%
band T east, 100 um lower             53%     61%
band T west, under ``u_inv_x0``       80%     59%
band M west, under row 3              81%     55%
band M west, above row 2              91%     51%
band M east, under row 3              9%      42%
====================================  ======  ======

Legalization's average displacement fell from 12.9 to 2.9 um. The floorplan
check passes: 137 of 71,973 cells of band T, 213 of 22,451 of band M and
10 of 1,436 of band S lie more than 20 um outside their bands, and the
band densities are T 56.2%, M 52.5%, S 21.2% and spine 40.7%. Slack before
repair is -5.707 ns and -3,740.1 ns (run r43: -6.404 ns, -4,142.8 ns).

=====================================  =================  =================
figure                                 r48 (79267e0)      r49 (trial)
=====================================  =================  =================
after placement, WNS / TNS             -0.163 / --        +0.045 / 0.000
after the tree, WNS / TNS              -1.415 / -120.9    -0.808 / -50.5
after the tree, hold                   +0.034             +0.023
hold buffers of the tree stage         534                1,762
design area after the tree (um2)       2,505,469          2,520,326
global-route overflow                  9,053              644
on Metal2, Metal3                      1,659, 925         7, 183
on Metal4, Metal5, TopMetal1           3,815, 1,973, 681  79, 373, 2
global-route wirelength (um)           12,348,072         10,311,314
at global route, WNS / TNS             -4.500 / -1,069.9  -2.898 / -498.5
at global route, hold                  -0.410             -0.114
=====================================  =================  =================

Slack at global route uses global-route parasitics. What overflow is left
is horizontal, at the rows' west edge: 160 in band M's west column, 165
beside rows 1 and 2, 76 in band S and 54 in band M's part of the west
strip, which is the cut that the wire-demand count found short of tracks
(specification, Floorplan, Wire demand). Band T has none.

The change is kept (commit 811b9ca); CI passed on a clean clone of
d1cc564 (10 of 10 steps, 21 min). Detailed routing of run r49 started at
18:35 with 12 threads and no iteration cap (``DROUTE_END_ITER=64``,
``ANTENNA_ROUNDS=1``); its first iteration left 41,368 markers after 16
minutes (run r43: 118,795 after two iterations).

The router's markers and times by iteration (12 threads):

=========  =======  ========
iteration  markers  minutes
=========  =======  ========
0          41,368   16.1
1          15,533   15.7
2          14,342   15.6
3          875      8.3
4          504      5.3
5          369      2.6
6          323      3.8
7          255      2.2
8          227      5.2
9          203      7.7
10         160      25.2
11         143      about 30
=========  =======  ========

From the third iteration on, what is left lies mostly over rows 3 and 4
of the west column, at x = 1,100 to 1,200 um: the beamformer's
``weights_vec`` nets, which cross those rows from band T to band M, on
Metal4 against the SRAMs' own Metal4 shapes and on TopMetal1 (at the fifth
iteration 254 of 369 markers on Metal4, 65 on Metal2, 269 shorts and 100
spacing). The wire-demand count found TopMetal1 over that column short of
tracks (243 nets on 229). The tenth and eleventh iterations used little more than one
thread for about half an hour each. The routing was still running when this record was
written, so the run has no routed database yet.
