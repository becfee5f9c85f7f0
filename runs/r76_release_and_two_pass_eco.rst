Runs r76 to r79: release r76, and an ECO stage in two passes
=============================================================

Run r76 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
acc8bfa. Runs r77 to r79 are trials of the ECO stage in two passes
(commits ac71159, f6bb421 and c14fd03) on the routed database of run r75,
which equals run r76's, each stage started by hand in a worktree, r77 and
r78 at 6 threads and r79 at 8.

Run r76: release of acc8bfa
---------------------------

The run took 3 h 50 min in all: its GDS after 2 h 26 min, the project's
checks after 1 h 0 min more, and the sign-off command after 24 min more.

======================  ========  ===========================================
stage                   minutes   result
======================  ========  ===========================================
synthesis to scan       2         --
global placement        3         --
detailed placement      21        setup -0.227 ns, TNS -1.76 ns
clock tree              15        setup -0.872 ns, TNS -12.7 ns
global route            15        setup -0.254 ns, TNS -16.1 ns, hold +0.050
                                  ns, overflow 194
detailed routing        41        11 markers after ten iterations
ECO                     47        setup -0.299 ns, TNS -3.93 ns, hold +0.060
                                  ns, no marker
final and GDS           3         --
======================  ========  ===========================================

Every figure equals that of the trials r71, r72 and r75, which ran the
same scripts stage by stage from the same synthesis: the flow repeats
exactly at 8 threads.

The project's checks passed except the rule reports, where the clock
layers report counts 1,663 pieces of clock net on Metal2 (2,205 um) and
Metal3 (5,211 um) longer than a 1 um pin stub, beside 101.1 mm on Metal4
and 93.5 mm on Metal5; reserved tracks and padding pass. The scan shift
simulation took 1,298 s and its bad input 1,329 s.

The sign-off command ended ``SIGNOFF OPEN imbabura_sic (not signed off):
26 passed; open: slack, electrical, record``. Routing, antennas, DRC (the
kit's main decks), LVS, clocks (worst clock-pin slew 73.1 ps), IR (0.31%)
and every function check pass. Open::

    setup/func/slow_1p08V_125C fail -0.29899 ns (at least 0), u_inverse_engine/read_ctx[6]$_DFF_PN0_/Q
      to u_inverse_engine/g_lane[0].u_lane/op_a_sum[16]$_DFFE_PP_/D; 43 of 23354 endpoints miss, by 3.922 ns in all
    slew/func/slow_1p08V_125C fail 6 pins over; worst u_canceller/_09916_/A1 2.654 ns (at most 2.507)
    capacitance/func/slow_1p08V_125C fail 1 pins over; worst u_capture/u_buf_a0/u_macro/A_DOUT[56] 65.62 fF (at most 64)

What the open items come from
-----------------------------

Read from the sign-off command's setup report and from the final database
with its parasitics:

* The worst path runs through lane 0's ripple carry, where an
  sg13g2_nor2_2 drives 175 fF of wire to one load 650 um away::

       1  174.9572    1.1340    0.9050    6.2974 ^ u_inverse_engine/g_lane[0].u_lane/_08128_/Y (sg13g2_nor2_2)
       1   43.3340    0.5780    0.8834    7.1809 v u_inverse_engine/g_lane[0].u_lane/_08143_/Y (sg13g2_o21ai_1)

  The beamformer's paths into operand_dc run through an sg13g2_a21oi_2
  into 224 fF (780 um, 1.33 ns). Neither gate comes in a stronger size,
  and the ECO's setup repair only sizes, since rebuffering there had
  strung 59 buffers in series (run r71).
* The six slew pins are the loads and drivers of proc_rdata[65] and [63],
  each driven by an sg13g2_o21ai_1 of u_capture into 178 fF of routed wire
  to two loads 110 um away. The resizer's net repair judges a net by its
  estimate of the wire, and left them.
* A_DOUT[56] of u_buf_a0 read 50.8 fF on the routed database and 62.0 fF
  of wire (65.6 fF with its load) after the ECO's reroute of its net: the
  single ECO pass could not see what its own reroute did.

Fixes
-----

* Commit ac71159: the ECO stage runs twice. The second pass (``eco2``)
  starts from the first pass's database with the parasitics that the first
  pass extracted after writing it, and the final stage opens its database.
  Both passes repair to 90% of the slew limit (set in the stage only) and
  buffer the capacitance with a margin of 10%. A gate or register output on
  a path within 0.25 ns of a setup miss, with over 0.5 ns of slew into more
  than 40 fF, gets a buffer beside it (sg13g2_buf_8 from 120 fF, else
  sg13g2_buf_4) that takes over its wire. A net that the net repair leaves
  over the slew limit gets a buffer at its driver.
* Commit f6bb421: the antenna rounds repair a net that their diodes put
  over the fanout limit. The marker rounds stay plain reroutes (see run
  r77).
* Commit c14fd03: a pass that ends with more router markers than its
  input hands on its input's database, markers and parasitics unchanged,
  and keeps its own marker report as ``<pass>_rejected_drc.rpt``.

Run r77: trial of the two passes
--------------------------------

The first version of ac71159, with a 60 fF floor for the long-wire buffers
and without the slew fallback, on run r75's routed database:

============  ==========  =========  =======  =======  ==============
pass          setup (ns)  TNS (ns)   hold     markers  drivers buffered
============  ==========  =========  =======  =======  ==============
r75 (single)  -0.299      -3.93      +0.060   0        --
first         -0.168      -2.66      +0.057   0        102
second        -0.132      -0.42      +0.060   11       24
============  ==========  =========  =======  =======  ==============

The final database still had the six slew pins (the net repair inserted
nothing on them, which led to the slew fallback), and two repair buffers
over the fanout limit of 8 (10 and 9 loads), which diodes of the second
pass's antenna rounds had joined (which led to f6bb421). Its worst path
ran through an sg13g2_a221oi_1 and an sg13g2_a22oi_1 of the beamformer,
each into 53 fF with 0.92 to 0.94 ns of delay, below the 60 fF floor
(which led to the 40 fF floor).

The 11 markers of the second pass are shorts on Metal4 between a repair
buffer's 1.2 mm net (fanout15960, from u_capture to the beamformer) or
symbol_index[3] and the supply pins of u_capture/u_buf_b0 at the memory's
top edge (y = 318.7 um), where the nets' vias to Metal5 overlap the pins'
ends by 0.065 um. Both marker rounds rerouted the two nets and left 11.
A third plain round, run on the saved database, left 4; two more rounds
with each such marker blocked on its layer, 0.5 um round, left the same 4,
so the blockages were taken out of the flow again. This is open: a route
that ends with markers fails the routing and LVS checks.

Run r78: void
-------------

Run r78 was to take the first pass of commit ac71159 and the second of
f6bb421 on run r75's routed database. Its first pass buffered 35 drivers
for capacitance and 161 drivers of long wires, and its slew fallback left
no net over the limit; the router then kept 5 shorts between nets of
u_capture on Metal2 and Metal3 through three marker rounds. The stage
script in the run's worktree was replaced twice while that pass ran (by
the versions of f6bb421 and c14fd03), and OpenROAD went on reading the new
file from where it stood: the pass extracted twice, wrote slow parasitics
at 1.27 times the nominal extraction instead of 1.12 (0.1064 against
0.0836 pF on the net of ``clk``), read -0.546 ns (TNS -94.0 ns) on them,
and left a database whose wires the router refused (DRT-1010,
non-orthogonal wires). None of its figures stands, and the second pass was
stopped. A stage script is not to be changed in a worktree whose run
is going.

Run r79: trial of c14fd03
-------------------------

Run r79 takes commit c14fd03 as committed, both passes at 8 threads, on
run r75's routed database. It was still in the first pass's antenna rounds
when its session ended, and the machine that held it was replaced, so no
figure of it remains. Release run r80 was the first to run c14fd03.
