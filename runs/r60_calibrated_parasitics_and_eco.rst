Runs r60 to r63: estimates scaled to the extraction, and the ECO stage in a release
===================================================================================

Run r60 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
70328b4. Run r61 is the ECO stage of commit 5794b77 on run r56's routed
database (4 threads), and run r62 is ``make grt NUM_CORES=4`` of commit
58c2c1d, the first with estimates scaled to the extraction. The machine
was restarted while all three ran: r60 was in detailed routing, r61 in the
ECO's setup repair and r62 in the global-route repair, and none of their
databases survived. Run r63 is ``make signoff NUM_CORES=8`` on a clean
checkout of commit 5794b77.

Why the flow's estimates were scaled
------------------------------------

Through run r56 every stage before extraction timed the kit's estimate
values as they are (the platform's ``setRC.tcl``), while sign-off times
the slow corner at 1.12 times the nominal extraction and the fast corner at
0.88 times it. Run r56 read +0.016 ns after placement and -0.503 ns after
the global-route repair, and -1.440 ns at sign-off on its routed database.
Both estimates of run r56 were written as SPEF and compared net by net with
the extraction of the same route (``make rc-correlation``,
``scripts/rc_correlation.py``, which fails on a line it cannot read):

============================  ===========  ===========
estimate against extraction   capacitance  resistance
============================  ===========  ===========
placement, all nets           1.074        1.223
placement, nets of 20 fF up   1.073        --
global route, all nets        0.962        1.213
global route, under 5 fF      about 0.53   --
global route, over 50 fF      1.137        --
global route, 20 fF up        1.078        --
============================  ===========  ===========

So the placement estimate gives about 7% too little capacitance and 22%
too little resistance, and the global-route estimate too much on short
nets and too little on long ones. Commit a3b945d (``flow/rc.tcl``) reads
the kit's values at run time and scales them for each corner: the
placement estimate by 1.074 in capacitance and 1.223 in resistance, the
global-route estimate by 0.962 and 1.213, and on top of that the slow
corner's capacitance by 1.12 and the fast corner's by 0.88, as sign-off
does. It stops unless it reads all 14 values. Read at the slow corner on run
r56's databases:

* placed: +0.016 ns with the kit's values, -0.863 ns (TNS -310 ns) with
  the scaled placement estimate;
* global route, after its repair: -0.562 ns (TNS -88 ns) with the kit's
  values; -0.940 ns (TNS -407 ns) with the capacitance times 1.12,
  -0.951 ns with the capacitance times 1.12 and the resistance times
  1.16, -1.107 ns with 1.17 and 1.16, and -1.258 ns with 1.22 and 1.11;
* routed and extracted: -1.440 ns (TNS -429.8 ns) at sign-off.

The measured ratios were taken, not the scaling nearest to sign-off's
figure.

Changes to the ECO stage
------------------------

Run r58 predicted -0.382 ns after its setup repair (13 endpoints) and
sign-off then read -0.712 ns on its database. The nets that the repair had
changed had no wire in the extracted parasitics, so the resizer timed them
without one (EST-0027), and its buffer moves failed. Commit 58c2c1d makes
the stage estimate every net at placement first and read the extracted
parasitics over that, so that a changed net keeps an estimate. It also
repairs each net that the timer still reads over a slew or capacitance
limit on its own (``rsz::repair_net_cmd``), after ``repair_design`` and
after the hold repair: on run r58's final database the timer read 38 such
nets, ``repair_design`` mended one of them, and the net-by-net repair left
3 by the estimate. The hold margin is 0.06 ns, since an input timed from a
register's clock pin arrives 25 ps later in the flow's two-corner session
than in sign-off's one-corner session (``snap_data[181]``: +0.013 ns in
the flow, -0.012 ns at sign-off, run r58). Run r61 found two faults on the
way, each fixed before the next try:

* the diodes change nets outside the resizer, which then stopped on stale
  estimates (EST-0104); commit 9626e51 reads both parasitics again after
  them;
* the setup repair's buffer removal merged two nets whose global routes
  the incremental router of a routed database does not hold, and it
  stopped with GRT-0703; commit 5794b77 keeps every buffer
  (``-skip_buffer_removal``).

The third try started its setup repair at -1.650 ns (TNS -416 ns, 1,170
endpoints) after ``repair_design`` had buffered 69 nets and the net-by-net
repair 15, and was stopped there by the restart.

Runs r60 and r62 through global route
-------------------------------------

============================  =========================  =========================
figure (slow corner)          r60, kit's estimate,       r62, scaled estimate,
                              8 threads                  4 threads
============================  =========================  =========================
after placement               +0.016 ns                  -0.436 ns, TNS -7.3 ns
                                                         (36 endpoints)
after the tree                -0.900 ns, TNS -75.5 ns    -0.941 ns, TNS -27.7 ns
hold after the tree (fast)    +0.031 ns                  +0.027 ns
global route, before repair   -1.374 ns, TNS -445.5 ns   -0.978 ns, TNS -231.5 ns
global route, after repair    -0.703 ns, TNS -79.4 ns,   not reached
                              hold +0.050 ns
overflow                      166                        168
============================  =========================  =========================

The placement figure of run r62 is not comparable with the earlier ones:
with the scaled estimate, placement now reads the wires as extraction
does, and the 36 endpoints that miss are the lanes' adder paths that run
r56 had read as met at placement and missed by up to 1.44 ns at sign-off.
Run r62's placement removed 118 series buffers and inserted 102 long-wire
repeaters. In both runs the memories' clock arrived 2.0 to 2.2 ns, and the
registers' about 3.2 to 3.3 ns, after the clock edge at the slow corner.

Release run r63
---------------

Run r63 is the first release with the scaled estimates and the changed ECO
stage. Through the tree it repeats run r62 (4 threads) figure for figure
at 8 threads: -0.436 ns (TNS -7.3 ns) after placement and -0.941 ns
(TNS -27.7 ns), hold +0.027 ns after the tree. At global route it read
-0.978 ns (TNS -231.5 ns) before repair and -0.597 ns (TNS -54.6 ns),
hold +0.050 ns after it, with an overflow of 168. The repair there buffered
32 nets for slew and capacitance, worked on 81 of 818 failing endpoints
(``-repair_tns 10``), inserting 318 buffers and sizing 532 cells up, and
inserted 381 hold buffers. Detailed routing converged to 28 markers in ten
iterations (25 shorts, 3 spacing)::

    39,737  15,177  13,625  872  282  138  66  30  28  28

and left 365 nets over an antenna rule. On the extraction of that route the
ECO stage read -0.516 ns (TNS -52.9 ns) and hold -0.083 ns, against
-1.440 ns (TNS -429.8 ns) in run r56: the scaled estimates brought the
routed figure to within 0.08 ns of the global-route one. Its repair round
inserted 626 diodes, buffered 50 nets for fanout and capacitance and
repaired 33 nets one by one (3 left by the estimate), inserted 236 buffers
and sized 138 cells for setup (from -1.030 ns to -0.298 ns, 29 endpoints),
and 104 hold buffers, and routed 1,485 nets again::

    9,224  1,491  1,221  104  56  17  15  15  6  2

Its one further diode round (29 diodes on 22 nets) ended with 5 markers
and 2 nets over an antenna rule. The stage's own timing on the extraction
of its database read -0.904 ns (TNS -11.6 ns) and hold +0.059 ns. The
worst path runs into the address pin of SRAM ``u_buf_a2`` through three
delay cells that hold repair had put there (0.68, 1.12 and 1.02 ns at the
slow corner, the second an ``sg13g2_dlygate4sd1_1`` driving 169 fF).
On the routed database before the stage those cells left 0.70 ns of hold
slack at the fast corner on that pin: the global-route stage sized them by
its estimate of the long address net.

======================  ==========  ==========
stage (8 threads)       r56         r63
======================  ==========  ==========
synthesis to scan       4 min       1 min
global placement        7 min       3 min
detailed placement      39 min      23 min
clock tree              10 min      7 min
global route            29 min      16 min
detailed routing        1 h 26 min  38 min
ECO stage               --          43 min
final database, GDS     5 min       5 min
to the GDS              3 h 0 min   2 h 16 min
======================  ==========  ==========

The machine was replaced between runs r60 and r63, so the times compare
only roughly.

Run r64: the clock tree on run r63's placement
-----------------------------------------------

Run r64 is the tree stage of the commits below on run r63's placed
database (3 threads), judged by the typical-corner clock-pin slew with the
placement estimate (scaled as the flow scales it, in a session of its own)
and by the stage's own figures:

=============================  ==============  =============================
tree stage                     after the tree  clock pins over 120 ps, typical
=============================  ==============  =============================
commit 5794b77 (run r63)       -0.941 ns,      18, worst 312 ps
                               TNS -27.7 ns
commit d4a92cd                 -0.865 ns,      0
                               TNS -27.2 ns
commit 832b313                 -0.884 ns,      not read
                               TNS -25.9 ns
=============================  ==============  =============================

Hold stayed at +0.027 ns. Commit d4a92cd gives 68 registers that the tree
builder had hung on branch nets among the next level's buffers a leaf
buffer of their own, and eight sinks over 400 um from their leaf buffer
(four ``clk_reg`` synchronizer flops 603 to 881 um away, two accumulator
row gates 775 and 788 um away, two other clock gates 419 and 498 um away)
five shared repeaters. A first version counted the tree's dummy loads,
which drive no net, as tree buffers and buffered 607 registers; it was
stopped and corrected. The option ``-balance_levels`` of the tree builder
changed no figure and was left out. The global-route stage of commit
d4a92cd on that tree (3 threads) read an overflow of 163 and, after
repair, -1.152 ns (TNS -52.9 ns), hold +0.001 ns. Its worst path is run
r63's accumulator path, with two delay cells of 0.69 and 0.73 ns that hold
repair put on it, since the row registers that feed the same gates reach
the endpoint in 0.2 ns.

Commit 832b313 answers two failures of run r63's clock report (below): it
reads each SRAM's lead with its branch wire and moves an SRAM that leads by
less than 1.15 ns to an earlier tree buffer (five moved; leads 1.16 to
1.68 ns by the placement estimate), and it renames the clock gate that the
tree builder cloned. Its global-route stage (3 threads) read an overflow of
157 and, after repair, -1.247 ns (TNS -46.2 ns), hold +0.050 ns, again on
the accumulator path with two delay cells (0.69 and 0.73 ns at the slow
corner). On the database of commit d4a92cd the skew around those cells
changes sign between the corners: on the setup path the launching row
register's clock arrived 0.27 ns after the endpoint's at the slow corner
(global-route report), while on the hold path through the same cells a row
register's clock arrived 0.30 to 0.36 ns before its endpoint's at the fast
corner (placement estimate, read by a probe). The delay that hold
needs at the fast corner then costs about three times as much at the slow
corner. Neither commit has been through detailed routing yet.

Run r65: DRC of run r63's placed database
------------------------------------------

To learn how the sign-off command's DRC treats the n-well strips inside
the SRAM outlines, ``signoff run --only drc -D layout=placed -j 4`` ran on a
GDS streamed from run r63's placed database (no fill cells, no signal
wires). It took 19 minutes. Its n-well table held 2,064 NW.b1 markers
inside the SRAM outlines, as in run r56, and the verdict did not list
NW.b1: its note says that the SRAMs are the kit's black boxes, not checked
inside. It failed NW.b (9,144 markers) and pSD.b (770), the spacing of
n-well and p+ implant on the same net, which gaps between standard cells
break on a database without fill cells; whether the fill of the final stage
closes them was not checked here. The front-end, back-end and the other
extra-rule decks were clean. The DRC of the final GDS decides the rest.

Run r63's sign-off
------------------

The project's own checks ran first and took 65 minutes, 47 of them in the
scan shift simulation and its bad input. They passed except the rule
reports (clock layers: 1,553 pieces on Metal2 and Metal3 longer than a pin
stub, and 128 um on TopMetal1; reserved tracks and padding pass) and the
clock report: SRAM ``u_buf_a2`` led the clk registers' mean by 0.896 ns at
the slow corner, against 0.90 ns, and the clock gate that the tree builder
had cloned, ``clone_1_u_beamformer/u_weights_gate/u_cell``, and its clock
net had no parasitics, because the timer did not find the slashed name in
the SPEF. The sign-off command then gave:

==============  =================================================================
check           result
==============  =================================================================
passed          design, bench, coverage, size, structure, placement, mutants,
                equiv, crossings, grid, macros, gatesim, parasitics, corners,
                power, exceptions, constrained, sdc, rtl, ir
slack           setup -0.904 ns slow (71 of 23,354 endpoints, TNS -11.58 ns),
                into ``u_buf_a2``'s address pin; hold passes at every corner
electrical      8 pins over the capacitance limit at the slow corner (worst
                320.9 fF against 300 fF); 87 ports meet logic with no buffer
                between (a check that run r56's version of the command did
                not make); no slew or fanout miss
clocks          clock-pin slew 159.8 ps at the typical corner on 6 pins,
                the ``clk_reg`` synchronizers far from their leaf buffer
antenna         2 nets (ratios 379.3 and 291.4 against 200)
routing         3 of 7 items fail, all at one net, ``net14648``, shorted to a
                VSS strap's via on Metal4
lvs             the same short; the other ten items pass
drc             no verdict: see below
==============  =================================================================

Its DRC had run 40 minutes when the kernel stopped the sign-off command for
want of memory: the DRC of run r67 and a partial sign-off run on run r67's
database had been started beside it, and the decks take 2 to 5 GB each. No
DRC verdict of a routed GDS exists yet. Two sign-off runs with DRC do not
fit side by side on this machine's 47 GB.

Run r66: the ECO stage with delay-cell steps on run r63's route
-----------------------------------------------------------------

Run r66 is the ECO stage of commit a3c9a9f on run r63's routed database
(6 threads). Before its setup repair it stepped 15 delay cells to faster
ones (30 steps), and after its hold repair 2 more (4 steps); each step kept
the hold margin of 0.06 ns at the cell's output. Its setup repair then
ended at -0.296 ns (26 endpoints), and it inserted 104 hold buffers and
routed 1,407 nets again, leaving 13 markers. Two further diode rounds (26
diodes on 19 nets, then one) left no antenna by the flow's check and 17
markers (15 shorts).
Its own timing on the extraction of its database read -0.418 ns
(TNS -9.35 ns) and hold +0.058 ns, against -0.904 ns (TNS -11.58 ns) and
+0.059 ns in run r63. The sign-off command has not judged this database.

Run r67: the nets at the last markers routed afresh
---------------------------------------------------

Run r67 is the marker round of commit a8abaec on run r66's ECO database
(4 threads): the five signal nets that its 17 markers named (``net8538``
against a VDD strap on Metal4, three nets of ``u_capture`` on Metal2, one
net against the obstruction of SRAM ``u_buf_b0``) had their wires taken up
and were routed again. The router, which reworks the regions around them,
went::

    100  23  16  6  6  3  0

and stopped with no marker after 15 minutes; no net broke an antenna rule.
The final stage on that database read -0.419 ns (TNS -9.35 ns) and hold
+0.058 ns.

On the GDS of that database, ``signoff run --only
slack,electrical,clocks,antenna,routing,lvs -j 6`` gave:

==============  =================================================================
check           result
==============  =================================================================
routing         every item passes
antenna         passes
lvs             every item passes (the SRAMs are the kit's black boxes)
slack           setup -0.419 ns slow (64 of 23,354 endpoints, TNS -9.35 ns),
                ``u_capture/gap[0]`` into ``u_buf_a2``'s address pin; hold
                passes at every corner
electrical      7 pins over the capacitance limit (worst 321.0 fF against
                300 fF); 87 ports without a buffer
clocks          clock-pin slew 160.2 ps on 6 pins, as in run r63
==============  =================================================================

The items that failed only because their pending row had nothing left to
hold (routing, antenna, LVS) are not counted as failures here. Its DRC with
the kit's extra rules (``--only drc -j 4``) ran 50 minutes without ending
its four slowest decks and was stopped to free memory; a second DRC run
with ``[decks] extra_rules = false``, as the command's release bar runs a
block of over 10,000 cells, passed every rule of the kit's main decks in
16 minutes on 4 cores (its note: extra rules not run, density not
checked, the SRAMs are the kit's black boxes).

Run r68: via in pin for the clock nets' pin access
--------------------------------------------------

The clock-layer report's 1,554 pieces on run r67's database lie at the
tree buffers' pins: 1,196 within 10 um of a load pin and 334 of a driver
pin, 18 farther, at a median distance of 1.5 um (90% within 6.3 um). They
are the router's jogs on Metal2 and Metal3 between a pin on Metal1 and the
Metal4 track. Run r68 routed run r63's global-route database again (commit
28d40aa with two options added to the detailed-routing stage), with
vias allowed inside Metal1 pins (``-via_in_pin_bottom_layer Metal1
-via_in_pin_top_layer Metal1``, 8 threads), which the flow's platform settings
leaves commented out. The router stopped at once with DRT-0073 (no access
point for the A pin of ``sg13g2_nand4_1``), since the option applies to
every net. The pieces stay open.

Run r69: placement with port buffers
------------------------------------

Run r69 is ``make cts NUM_CORES=8`` of commit ffd4861, the first with a
buffer on every port. Global placement inserted 244 input and 60 output
buffers. The placement stage's timing repair ended at -0.973 ns
(TNS -285.4 ns, 196 endpoints), worst at the output ``sym_data[39]``,
against -0.436 ns without port buffers (run r63), and the stage then
stopped in its long-wire step, which read the port line of a failing path
(``test_mode (in)``) as a driver pin. Commit 0ca4023 skips port lines; the
cost of the output buffers on the ``sym_*`` paths (3.2 ns budget outside
the block) has not been read yet.
