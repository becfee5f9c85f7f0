Runs r70 to r75: port buffers at their pins, SRAM clock pin repeaters, limit buffers in the ECO
===============================================================================================

Run r70 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
e503f61, the first release with port buffers, leaf buffers for registers
on upper tree levels, far-sink repeaters, the delay-cell trim and the ECO
marker round. It stopped in the ECO stage. Runs r71 to r73 are trials on
its databases, each stage started by hand in a worktree with the stage
scripts of the commit named.

Run r70: port buffers pulled into the block
-------------------------------------------

Placement ended at -0.966 ns (TNS -5.6 ns), worst at three outputs. The
output buffer of ``sym_data[39]`` sat halfway between its register and the
east edge, and the net from it to the port, which no repair step touches,
took 2.3 ns::

     1    0.718    0.171    0.954    2.371 ^ output296/X (sg13g2_buf_16)
                   4.447    2.337    4.708 ^ sym_data[39] (out)

Global placement had pulled every port buffer towards its register,
because the buffer's two nets weigh alike. The global-route repair won the
outputs back (-0.328 ns, TNS -12.4 ns, hold +0.050 ns), but the route
overflowed in 1,544 places against 168 in run r63, 85% of them in the
south half between x = 600 and 1,000 um, on the register port's and
u_capture's write-data nets, and detailed routing left 428 markers after
ten iterations (28 in run r63). The ECO stage then stopped at once::

    [ERROR STA-1670] build/flow/routed_slow.spef line 111523, syntax error

at the first leaf buffer's net of commit d4a92cd, named after its register
with the register's escaped brackets (``leafbuf_u_register_port_read_hold\_15\_...``).
The run took 1 h 51 min to that point. Commit f3546a8 gives every name
that the tree stage makes up letters, digits and underscores only. Its
scan ports had no buffer either: they are joined in the chain stage, after
global placement has buffered the other ports.

Fixes
-----

* Commit 9bad5f2: each port buffer is placed at the core's edge beside its
  pin and held there (FIRM) through global placement; legalization then
  moves it only locally. The chain stage buffers the 18 scan ports in the
  same way after stitching.
* Commit 2382fc1: each SRAM clock pin gets a second sg13g2_buf_16 beside
  it. Without it the branch wire of up to 1,100 um gave the pins 0.6 ns
  of slew at the fast corner by the placement estimate, which raised the
  SRAMs' hold time; on run r63 the global-route hold repair then put delay
  cells on ``u_buf_a2``'s address nets, the path that missed setup by
  0.419 ns after the ECO stage with 1.47 ns of hold slack (run r67).
  The same commit takes out the repair buffers that the tree's setup
  repair strings in series, as the placement stage already does.
* Commit 5330c7a: the ECO stage buffers each driver that the extraction
  reads over its capacitance limit, and each SRAM ``A_DOUT`` pin above 90%
  of its 0.064 pF, with an sg13g2_buf_4 beside it. The net-by-net repair
  had left the operand_b registers' nets (307 to 321 fF against 300 fF)
  as they were, because the resizer rebuffers by its own estimate of the
  net. The delay-cell trim now also takes cells on paths that meet setup
  by less than 0.5 ns.

Runs r71 and r72: placement, tree and global route
--------------------------------------------------

Run r71 took run r70's synthesis, floorplan, grid and scan databases and
ran global placement, the chain stage and detailed placement of commit
9bad5f2, then the tree with the SRAM pin repeaters of commit 2382fc1
(without its chain removal), and global routing, at 6 threads. Run r72 ran
the tree stage of commit 2382fc1 in full on run r71's placement (2
threads), then its global route. The SRAM clock pins read 34 to 77 ps of
slew by the placement estimate, and every SRAM input kept at least
0.198 ns of hold slack at the fast corner before any delay cell was
added. The tree's setup repair had strung eight sg13g2_buf_2 in series
(0.9 ns) on the beamformer's worst path into ``operand_ab[5]``; run r72
took out 131 such buffers.

====================================  ==========  ==========  ==========
slow corner, setup                    r70         r71         r72
====================================  ==========  ==========  ==========
placed                                -0.966      -0.227      (r71)
TNS, placed                           -5.6        -1.8        (r71)
after the tree                        -0.933      -1.311      -0.872
TNS, after the tree                   -43.2       -33.0       -12.7
global route, after repair            -0.328      -0.387      -0.254
TNS, global route                     -12.4       -41.2       -16.1
hold, fast corner, global route       +0.050      +0.050      +0.050
global-route overflow                 1,544       185         194
====================================  ==========  ==========  ==========

Run r71: route and ECO stage
----------------------------

Run r71's global-route database was routed by the detailed-routing stage
of commit e503f61 at 6 threads, which left 2 markers after ten iterations
(428 in run r70). Its leaf buffers carried the same bracketed names as run
r70's; a short script renamed the 140 instances and nets as commit f3546a8
names them, and the extraction and ECO stage of commit 5330c7a followed at
6 threads. The ECO's first round inserted 483 diodes, buffered 16 nets
for fanout and capacitance, inserted 162 buffers and sized 100 cells for
setup (from -0.704 ns to -0.470 ns by its own estimate) and 88 hold
buffers. Two diode rounds and the marker round ended with no router marker
and no antenna violation, and the stage's second limit pass found no driver
over its capacitance limit. Setup, however, read -2.713 ns (TNS -12.7 ns) and hold
+0.005 ns on the stage's extraction. The worst path, from
``element_weight[0]`` to ``element_weight[2]`` in the beamformer, ran
through 59 sg13g2_buf_2 in series that the ECO's setup repair had
inserted, each driving 4 to 39 fF, 7.9 ns in all::

     1    0.023    0.090    0.202    4.459 ^ u_beamformer/rebuffer15900/X (sg13g2_buf_2)
     ...
     1    0.005    0.036    0.110   11.643 ^ u_beamformer/rebuffer15854/X (sg13g2_buf_2)

The resizer timed them as placed together; legalized and routed, they
were spread out along the beamformer's rows. Run r67's worst paths held
shorter chains of the same kind (seven cells). Commit 1e61ad9 repairs setup
in the ECO stage by sizing, pin swaps and cloning only.

Run r73: the ECO stage of commit 5330c7a on run r70's route
-----------------------------------------------------------

With the names of run r70's routed database changed in the same way, the
ECO stage of commit 5330c7a buffered 44 drivers for capacitance in its
first round. The routing of its changes still held 444 markers at its
eighth iteration, since it started from run r70's 428, and the run was
stopped to free the cores for run r71.

Runs r74 and r75: the ECO stage without rebuffering
---------------------------------------------------

Run r74 is the ECO and final stages of commit 1e61ad9 on run r71's routed
database (8 threads). Run r75 routed run r72's global-route database with
the detailed-routing stage of commit e503f61 (4 threads, 11 markers after
ten iterations), renamed its leaf buffers in the same way, and ran the ECO
and final stages of commit 1e61ad9 (6 threads), so that it went through
every stage of the flow as it now stands. Both ECO rounds buffered the
drivers over their capacitance limit (47 in run r74, 55 in run r75) and
repaired setup by sizing only (97 cells up in run r75).

=======================================  ==========  ==========  ==========
final stage, on its own extraction       r71         r74         r75
=======================================  ==========  ==========  ==========
setup, slow corner                       -2.713      -0.628      -0.299
TNS                                      -12.7       -7.4        -3.9
hold, fast corner                        +0.005      +0.005      +0.060
router markers after the stage           0           16          0
nets over an antenna rule                0           0           0
=======================================  ==========  ==========  ==========

Run r74 kept 16 markers on nine nets of u_capture near the SRAMs' pin
edges after both marker rounds, which routed the same nine nets twice.
Its worst path is the beamformer's ``element_weight`` path of run r71,
where the tree stage of run r71 had left eight sg13g2_buf_2 in series.
Run r75, whose tree stage took such chains out, ends with 44 endpoints
missing by up to 0.299 ns, in the beamformer and lane 0 (a ripple carry
into ``op_a_sum[16]`` behind an sg13g2_nor2_2 that drives 175 fF with
1.13 ns of slew), and is the best route so far.

Sign-off on run r75's GDS
-------------------------

The GDS of run r75 was streamed from its final DEF as the Makefile does,
and ``signoff run --only slack,electrical,clocks,antenna,routing,lvs,drc
-j 6`` ran on it (19 minutes):

==============  =================================================================
check           result
==============  =================================================================
clocks          every item passes; worst clock-pin slew 73.1 ps (160.2 ps in
                run r67)
antenna         passes
routing         every item passes
drc             the kit's main decks pass (extra rules left out, as at a
                release)
lvs             every item passes (the SRAMs are the kit's black boxes)
slack           setup -0.299 ns slow (43 of 23,354 endpoints, TNS -3.92 ns),
                ``u_inverse_engine/read_ctx[6]`` into lane 0's
                ``op_a_sum[16]``; hold passes at every corner
electrical      6 pins over the slew limit (worst ``u_canceller/_09916_/A1``,
                2.654 ns against 2.507 ns) and 1 over the capacitance limit
                (``u_capture/u_buf_a0`` ``A_DOUT[56]``, 65.6 fF against 64 fF);
                no port without a buffer
==============  =================================================================

The checks that failed only because their pending row had nothing left to
hold (clocks, antenna, routing, DRC, LVS) are not counted as failures, and
their rows were taken out of ``signoff/pending``. The ECO stage's second
limit pass, on its own timing before the last routing, found no driver
over its capacitance limit and two nets over the slew limit, which it
repaired; the final stage does not report limits, so where the seven
pins crossed their limits was not read. On the same database ``make clock-report`` passed at all three
corners (SRAM leads 1.070 to 1.811 ns at the slow corner, no clock net
without parasitics), and ``make rule-reports`` passed reserved tracks and
padding and failed clock layers with 1,663 pieces on Metal2 and Metal3
near the tree buffers' pins. The scan shift simulation, the four-state
check, the views and the function checks were not run on run r75, and
none of these runs is a release: the next release runs ``make signoff``
on a clean checkout of the flow that run r75 went through.
