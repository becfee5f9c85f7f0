Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
and again in a second round on the plan and the requirements alone. The
move of the beamformer's weights and operands into band T (specification,
Floorplan) was reviewed on the requirements, the specification and the
wire-demand count of a trial placement (F1 to F4). Each
finding below was shown with a worked case. The table gives the fix and the
test or run that covers it, with its outcome on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by, outcome
   * - D1
     - Downdating with the descriptor's model term removes only a 256th of
       the user's share, and scaled up it leaves the signal and noise cross
       terms, so the covariance turns indefinite for a strong user.
     - high
     - Downdate with the user's decisions, ``R - zc zc^H D``, which stays
       above the loading. A downdate whose denominator is within
       ``K >> 10`` of zero is skipped and sets ``STATUS.DOWNDATE_GUARD``.
     - Model test of each user's SINR against an inverse recomputed from
       the cancelled window; bench runs ``strong``.
       Passed: worst loss 0.031 dB over 100 windows; ``strong`` passes with the guard and the status bit.
   * - D2
     - Absent, partial or stale descriptors run through the four-user
       schedule, which divides by zero and cancels users of earlier windows.
     - high
     - Beats are staged and committed with a valid bit on the last beat.
       Valid bits clear at each window boundary and at enable. Only valid
       users are served.
     - Bench runs ``users`` and ``boundary``. Passed.
   * - D3
     - A reset of one side of the register port loses or corrupts an access
       in flight.
     - medium
     - Holding registers without reset, loaded only when a request or an
       acknowledge is taken. See also R2 and R3.
     - Bench runs ``reset_main`` and ``reset_reg``. Passed.
   * - D4
     - The lane-to-bank mapping is unstated for two lanes and fails for
       three. A split in row order puts three diagonals in one bank and
       makes a 73-cycle loop.
     - medium
     - Elements alternate between the banks in row order, four diagonals
       in each. Two lanes, so no bank switch is built.
     - Model test of the mapping; bench figure ``update_cycles``.
       Passed: four diagonals in each bank, ``update_cycles`` 71.
   * - D5
     - One Metal1 rail in four lies under a reserved Metal5 track and
       cannot reach the grid.
     - high
     - Narrow Metal4 stripes in the logic areas tie every rail to the
       Metal5 straps.
     - Sign-off grid, ir and lvs checks and the reserved-track report.
       The grid and ir checks pass on the routed database of run r09 (0.356% static drop); LVS of that GDS is in signoff/pending. The reserved-track report finds 85 signal jogs on reserved tracks and no supply shape there.
   * - D6
     - Bands sized at 60% of their synthesized area grow to 84 to 88%
       with scan, padding, the clock tree and repair.
     - medium
     - Bands sized at about 45% of their synthesized area.
     - Band density after placement and the global-route overflow.
       Density passed on the frozen RTL (run r10): T 57.2, M 51.5, S 19.6, spine 40.7%. Its global route overflows by 6,946, half of it at the west end of the SRAM columns and over rows 3 and 4 (see D8), and the rest in band M above row 2 and in band T below ``u_inv_x1``, where the product trees pack at the placer's target density of 0.60. A target of 0.45 for band M raised the overflow to 18,512 (run r11). The fences take the strip of the spine west of each band's SRAM rows, a change of the plan that has not had its own review.
   * - D7
     - The cell and area estimates of the plan are low.
     - medium
     - Every unit is recounted at the first synthesis, and the outline and
       bands follow the count.
     - Cell count by unit in the run records. Recorded in runs r01, r03 and r06: 121,883 cells at first, 101,529 after the engine and units were reworked, and 90,433 after the engine was reduced (run r06), within 1.5 times the specification's ceiling of 62,000. Passed.
   * - D8
     - The 40 um gap and a 25 um band S cannot carry the slice traffic
       of the snapshot buffers.
     - medium
     - An 80 um gap, band S at least 60 um tall, and part of the
       crossings on TopMetal1 over the SRAMs.
     - Congestion map of the first global route (run r06). Open: 22,879 overflow, concentrated over and beside the western SRAM column, where the logic of band M, the slices of rows 1 to 4 and the capture logic meet; the gap and TopMetal1 over the SRAMs carry little. Fencing capture's buffer logic with its SRAM slices and lowering the Metal2 and Metal3 adjustments left 6,946 with the clock tree on the frozen RTL (run r10): 1,645 at the west end of the western column, where capture's selects sit at the spine edge of band M's strip, far from their SRAM pins, and 850 over rows 3 and 4, where the weights cross on TopMetal1. A cut at the strip's edge between rows 2 and 3 crosses 913 nets for about 900 tracks. Routability-driven placement and halos lifted during global placement raised the overflow after the tree (13,270 to 20,954, runs r14, r16 and r17), and sparser Metal5 straps lowered it from 10,312 to 7,426 on one placement (runs r18 and r15). The release run of the RTL with the engine's enable copies overflows by 5,586, most of it on Metal4 and Metal5 (run r22), and the current flow by 8,066, 8,318 and 8,947 (runs r28, r31 and r39), in band M's west end, in band M above row 2 and in band T under row 5. A band S of 100 um, for slice 2's traffic, took height from bands T and M and doubled the overflow (run r35), so band S stays at 60 um. The wire-demand count on run r39's placement (specification, Floorplan) finds the rows' west edge short of tracks in band S (257 nets on 193 tracks) and band M (920 on 896), and TopMetal1 over the west column of rows 4 and 3 (243 on 229). Snapshot pins placed beside their slice's band did not relieve the west edge (run r44, 10,692), and a term store column between the lanes cost 3.4 ns at placement (run r46). Most of the overflow of runs r28 to r48 came from the placer: in fence mode it counted only a fence's own fixed instances, left 8,654 cells on the SRAMs, and legalization packed them along the pin edges at 80 to 95%. With each SRAM in the fence of the band its pins face the overflow fell from 9,053 to 644, all of it at the rows' west edge and in band S (run r49, commit 811b9ca). Still open.
   * - F1
     - The weight select also reads the element index, so a rule that
       takes only the cells reading from the weight registers leaves the
       select and the difference in band M, and the path crosses rows 4
       and 3 twice in one cycle.
     - high
     - The index copy that selects the weights is found with the weight
       registers, so the select and the difference follow them. The
       specification names the copy.
     - Floorplan stage's count of the moved cells. Passed: 689 without
       the operand registers (run r53), 738 with them (run r54).
   * - F2
     - With the operand registers in band M the crossing ends a path of
       the 8-to-1 select and the 17-bit difference, and the trial failed
       by 1.297 ns there (run r53). The same crossing in front of the
       product trees passes only if the trees are that much faster.
     - high
     - The operand registers move to band T, and the crossing starts at
       a register. If the trees' paths then fail, a second rank of
       operand registers in band M is the fallback, at one cycle of the
       beamformer's latency.
     - Slack of the beamformer's paths at placement, after the tree and
       at global route (run r54). The worst beamformer path is now the
       select and difference inside band T: -0.908 ns after the tree, with
       a 0.68 ns hold buffer on the index copy, and -0.255 ns after repair
       at global route, where the design's worst is -0.503 ns. Open until
       sign-off.
   * - F3
     - The count and the overflow given for review came from the trial
       with the operand registers in band M, not from the paragraph as
       written.
     - medium
     - Count and global route again on the placement with the operand
       registers in band T.
     - Run r54: the west column of rows 4 and 3 carries 96 nets on 229
       TopMetal1 tracks (243 before), and global routing overflows by 197
       (644 before). Passed.
   * - F4
     - The clock gate of the weights also clocks the gain registers,
       which stay in band M, so a gated clock crosses rows 4 and 3, where
       clock nets above the leaves may use only Metal4 and Metal5.
     - low
     - The gate stays with the 256 weight registers. The gain registers'
       branch crosses in the gap or at the rows' west end.
     - Clock-layer report on the routed database. Not yet run on a
       routed database of this floorplan.
   * - R1
     - With an inaccurate descriptor the canceller subtracts ``a h d``,
       but the downdate removes the fitted term, so the cancelled
       window's covariance keeps ``D e e^H`` (``e = g - zc``) and the
       next weights do not null the residual.
     - high
     - A correction pass adds ``D ec ec^H`` after the downdate, so ten
       SIC passes serve four users within the window time.
     - Model test with a 5% channel error; bench run ``channel_error``.
       Passed: the next user reaches 12.67 dB with the correction and 9.37 dB without it, within 0.1 dB of double precision.
   * - R2
     - After ``reg_ack`` rose, a reset of ``rst_n`` alone cleared the
       ``clk`` side while the ``clk_reg`` request flop stayed set, so the
       access executed a second time.
     - medium
     - The request level drops when the acknowledge is seen, and
       ``reg_ack`` is held in ``clk_reg`` until ``reg_req`` is sampled
       low.
     - Bench run ``reset_main``. Passed.
   * - R3
     - ``reg_ack`` was cleared asynchronously by ``rst_n`` and could
       change between ``clk_reg`` edges at the master.
     - medium
     - ``rst_n`` reaches ``clk_reg`` through a two-flop synchronizer and
       acts synchronously, so ``reg_ack`` changes only on ``clk_reg``
       edges.
     - Bench run ``reset_main`` and the crossings check. Bench passed; the crossings check passed on the clock-tree database of run r06, and the final netlist is not built yet.
   * - R4
     - A descriptor completed between a window's last snapshot and the
       next window's first had no defined owner and could be erased.
     - medium
     - The descriptor period runs from the edge after the previous
       boundary to the window's own boundary, inclusive. Banks swap and
       valid bits clear only at the boundary.
     - Bench run ``boundary``. Passed.
