r14 to r17: placement and grid changes against the overflow
============================================================

Run r10's worst overflow lay where band M meets the strip west of the SRAM
rows. A cut through the global-route guides at x = 840 um between rows 2
and 3 crosses 913 nets on Metal3 and Metal5, for about 900 tracks: 335 of
them the canceller's (228 with both ends inside it, since it straddles the
strip's edge), 320 capture's and 60 the beamformer's.

Changes were first judged by a global route of the stitched placement
(``chains.odb``), before timing repair and the tree, with the clock nets
left out. That judge had given 2,791 on run r10's placement, at either
thread count:

===========================================================  ========
change, against run r10's flow                               overflow
===========================================================  ========
none                                                         2,791
capture's buffer selects and read registers placed in rows   10,622
at their SRAM pins and held through global placement
canceller fenced to the strip west of rows 1 to 3            diverged
Metal5 straps at 40.32 um (20.16 um over the SRAMs)          1,863
routability-driven global placement                          2,243
both of the two above                                        1,276
both, with the halos lifted during global placement and the  893
spine sized without the halo allowance (170 um, not 245 um)
===========================================================  ========

Held at their pins, capture's selects sent the engine's snapshot reads
north over rows 3 and 4 on TopMetal1, which overflowed there. The fence of
the canceller alone failed, because global placement charges each fence
with the halos' 150,929 um2, which left band S's fence a negative free
area (GPL-0305).

The last line went into the flow as commit 738b6a1 and was run through
placement, the tree and global route (``make grt NUM_CORES=6``, run r14).
The overflow after the tree was 20,954, three times run r10's. The three
changes were then run apart, each with the full placement, tree and global
route at 4 threads, on the synthesis that keeps every flip-flop and with
the 2.18 um row gap (commit
4b5c85e, with the other changes taken out by hand; runs r15 to r17):

======  ============================  ===============  ===============  ========  ============
run     change                        placement WNS    tree WNS / hold  overflow  GRT WNS
======  ============================  ===============  ===============  ========  ============
r10     none                          -1.755 / -114.7  -1.915 / +0.025  6,946     --
r14     all three                     -2.346 / -221.0  -3.354 / +0.014  20,954    -4.457
r15     Metal5 pitch                  -2.021 / -126.1  -2.258 / +0.033  7,426     -7.409
r16     Metal5 pitch, routability     -1.840 / -203.0  -2.585 / +0.016  13,270    -7.547
r17     Metal5 pitch, halos lifted    -2.137 / -202.7  -4.369 / +0.011  14,568    -9.328
        and narrow spine
======  ============================  ===============  ===============  ========  ============

The global-route timing now uses the tree's propagated clocks (commit
4b5c85e), so it is not comparable with run r10's report. In run r14 the
overflow is Metal4 (10,113) and Metal2 (5,947) across the top 180 um of
band T under row 5, where the placement packs 77 to 100% of the area in
20 um strips (55 to 89% in run r10). The pre-tree judge showed none of
this, because the timing repair and the tree, whose nets above the leaves
use only Metal4 and Metal5, add their demand there. Every change was
therefore taken out again (commit 0bf0991). Runs r16 and r17 were not
analysed further, so why each of their changes raised the overflow is not
known.

Run r18 (``make grt NUM_CORES=8`` on commit 0bf0991) has run r15's
placement and tree exactly, -2.021 ns and -2.258 ns, and run r10's Metal5
straps. Its overflow is 10,312 against run r15's 7,426, so the sparser
straps alone take 28% off on one placement, and they went back into the
flow (commit c83cbff). The static drop at that pitch has not been
measured. Against run r10 (6,946) the synthesis that keeps every flip-flop
and the row gap raise the overflow to 10,312, and the placement WNS from
-1.755 to -2.021 ns. Which of the two does it was not separated.

A buffer of its own for each SRAM clock pin, beside the tree buffer that
feeds it, was tried on run r14's placement (``sg13g2_buf_16``, window 1.2
to 1.5 ns ahead of the registers' mean). It gave leads of 0.90 to 1.09 ns,
but the 1,056 um wire to ``u_buf_b2`` then gave that SRAM's clock pin
0.42 ns of slew at the slow corner, so the slew moved from the read
registers to the SRAM pins, and the change was not kept.

Changes that stay
-----------------

- Synthesis keeps every flip-flop (``flow/synth_keep.tcl``, except the term
  unit's guard sum, whose unread bits are still removed). Merged registers
  with equal next states, such as the lanes' control copies and
  ``read_hold[24]`` into bit 23, had left the rtl check without partners
  for 141 RTL registers. On the synthesized netlist the rtl check now
  passes (7 of 7 items) and gatesim passes. Logic grows by 565 cells and
  5,031 um2, to 92,069 cells and 1,275,735 um2.
- The outline is held at its freeze size, 2421.12 by 1614.06 um, so the
  starting utilization is 52.1%.
- Back-to-back SRAM rows stand 2.18 um apart. Run r10's 5,242 NW.b1 markers
  lie at the 0.5 um seams between rows 1 and 2 and between rows 3 and 4,
  where the n-wells of two macros, which reach both macro edges, are taken
  as different nets. This has not yet been through DRC.

None of these three, nor the sparser straps, has been taken to a routed
database yet.
