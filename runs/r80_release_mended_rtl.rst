Run r80: release of the mended RTL
==================================

Run r80 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
9ded5bc, the first layout of the RTL after two mends: the sequencer issues
an engine command as soon as the engine can take one, instead of after the
running pass's ``pass_done``, and the engine's term forms ``-den`` with the
constant 2 through a compressor instead of as a carry into the low part of
a split sum. The flow scripts are those of release run r76 with the ECO
stage in two passes (commits ac71159, f6bb421 and c14fd03), which had not
run as committed before.

Function checks
---------------

``signoff run --only lock,design,bench,coverage,mutants`` on 9ded5bc, and
the two new bench runs on the RTL before the mend (commit c776040, with the
new bench and case files):

=========================  ====================================  =============================
check                      RTL before the mend                   RTL of 9ded5bc
=========================  ====================================  =============================
workload, twelve windows   fails at symbol 6144, the first of    passes, sustained_windows 12
                           window 6; sustained_windows 6
sparse, five windows       every window fails, and                passes
                           DOWNDATE_GUARD is missing in windows
                           0 and 3
other bench runs           pass                                  pass
coverage                   --                                    99.5% of lines, 98.4% of
                                                                 branches
mutants                    --                                    28 of 30, 17 of 20 in control
=========================  ====================================  =============================

In the workload run the RTL before the mend gave ``001bf920f9`` for
``0024379dcc`` at symbol 6144, and in the sparse run ``802803401a`` for
``802803601b`` at symbol 512, the first of window 0's slot 2.

``UPDATE_CYCLES`` reads 71 at the end of the workload run. The mutant
check's new survivor, ``term_kind`` loaded in every cycle but that of
``s_ready``, changes no port (specification, Verification).

Layout
------

====================  ========  ==================================================
stage                 minutes   result
====================  ========  ==================================================
synthesis to scan     2.5       --
global placement      3         --
detailed placement    30        setup -0.779 ns, TNS -9.64 ns (lane 0, 21
                                endpoints)
clock tree            24        setup -0.830 ns, TNS -14.0 ns, hold +0.033 ns
global route          13        setup -0.308 ns, TNS -7.95 ns, hold +0.050 ns,
                                overflow 186
detailed routing      44        20 markers after ten iterations
extraction            1         setup -0.524 ns, TNS -16.4 ns, hold -0.022 ns
ECO, first pass       58        handed on its input: 40 markers against 20
ECO, second pass      62        the same, repeated exactly
final and GDS         3         setup -0.524 ns, TNS -16.4 ns, hold -0.022 ns,
                                20 markers (the routed database)
====================  ========  ==================================================

Synthesis of the mended RTL moved lane 0's operand-sum paths, which
start at ``a_row`` and ``read_ctx`` and run through an ``sg13g2_o21ai_1``
into 70 fF before the ripple carry, from -0.227 ns after placement in run
r76 to -0.779 ns. Global-route repair brought the block to -0.308 ns, close
to run r76's -0.254 ns.

Both ECO passes ended as in this excerpt of the second one's log::

    eco: 31 cells added, 31 cells new, resized or moved, 22 nets to route again
    [INFO DRT-0199]   Number of violations = 40.
    eco: the pass left 40 router markers against 20 in its input, which is handed on unchanged

The repair round itself ended with 20 markers, as many as its input. The
antenna round raised them to 30, and the two marker rounds to 34 and 40.
Every marker lies at the top edge of ``u_capture/u_buf_b0`` (y = 318.70
um, pins facing up). The nets' Via4 on the Metal5 track at y = 318.78 um
reaches 0.065 um into the memory's Metal4 supply pins ``VDD!`` and
``VSS!`` and its obstruction, and two of its output nets (``dout[4]``,
``dout[16]``) run on Metal4 up to 1.7 um into it. The second pass starts
from a copy of the routed database with the same parasitics, so at the
same thread count it repeats the first exactly. The final database is
therefore the routed one, with its 20 markers, its setup and hold misses,
the antenna violations that detailed routing leaves to the ECO stage, and
the slew and capacitance that the ECO would have repaired.

The stage's hand-on copied the files with Tcl's ``file copy``, which keeps
the source's date to the second. ``make`` then took ``eco.odb`` for older
than ``routed.odb``, and the first own check after the GDS (``make
check-power-sources``) started the ECO stage again. The run was stopped
there, and the own checks and the sign-off command ran by hand on its
final database (``make -o build/flow/final.odb -o build/flow/final.gds``
for each check of ``make signoff``, with the scan simulation and its bad
input side by side). Commit 9ea1dac dates the handed-on files.

Checks on the final database
----------------------------

=====================  ======  ================================================
check                  result  figure
=====================  ======  ================================================
power-sources          pass    --
rule-reports           fail    clock layers 1,637 (Metal2 2,102 um, Metal3
                               5,230 um); reserved tracks 1 (net9078 at
                               u_buf_b0's top edge); padding passes
rule-reports-fails     pass    --
outline                pass    --
clock-tree             pass    SRAM lead 0.926 ns at least (u_buf_a0)
views                  pass    --
lef                    fail    one Metal5 obstruction on a reserved track
                               (net9078)
xsim, xsim-netlist     pass    --
scan-sim               pass    every bit of all nine chains, 1,556 s
scan-sim-fails         pass    the doctored netlist fails, 1,500 s
sign-off command       fail    21 min
=====================  ======  ================================================

The command ended::

    SIGNOFF FAIL imbabura_sic (not signed off): 22 passed; failed: routing, antenna, drc, lvs; open: slack, electrical, record
    setup/func/slow_1p08V_125C: -0.52443 ns, u_inverse_engine/read_ctx[9]$_DFF_PN0_/Q to
      u_inverse_engine/g_lane[0].u_lane/op_a_sum[32]$_DFFE_PP_/D; 142 of 23352 endpoints miss, by 16.38 ns in all
    hold/func/fast_1p32V_m40C: -0.009538 ns, u_descriptor_store/g_user[3].channel[28]$_DFF_P_/Q to
      u_capture/read_buf_1$_DFF_PN0_/SCD; 2 of 23347 endpoints miss
    drc rule/M4.a: 2 at (974.36, 318.67)
    lvs shorts: 2 shorts: VDD with u_capture/u_buf_b0/dout[16] and dout[4], VSS with a third net

The goals (sustained windows, update loop, first symbol, window latency,
die area), IR (0.39% on the worse rail), clocks (70.0 ps), equivalence,
gate-level simulation and the other function checks pass.

Trial r81
---------

The ECO stage on run r80's routed database at 6 threads, the first pass
without antenna and marker rounds (``ECO_ANTENNA_ROUNDS=0
ECO_MARKER_ROUNDS=0``, commit fbbe230), the second with its three antenna
rounds:

============  ==========  ========  =======  =======
pass          setup (ns)  TNS (ns)  hold     markers
============  ==========  ========  =======  =======
input         -0.524      -16.4     -0.022   20
first         -0.381      -1.63     -0.000   10
second        --          --        --       18, handed on
============  ==========  ========  =======  =======

Its ten markers are the same Via4 shorts at ``u_buf_b0``'s top edge. The
repair is worth about 0.14 ns of setup and 15 ns of TNS once the route
keeps it.

Trial r82
---------

A probe on run r80's routed database at 8 threads (a script outside the
flow, not committed): a Via4 obstruction from 0.10 um below to 0.25 um
above the top edge of each memory whose pins face up (``u_buf_b0``,
``u_buf_b1``, ``u_inv_y0``, ``u_inv_y1``), then the seven nets named at
the markers taken up and routed again, ten iterations. It left 13 markers
against 20: three cut shorts where the router placed its Via4 inside the
obstruction on the track at y = 318.78 um all the same, and ten Metal4
shorts at the same edge. The nets keep coming down from that Metal5 track
there, so a blockage of the cut alone does not move them.

Next
----

* Find why these nets come down to Metal4 at ``u_buf_b0``'s top edge (the
  Metal5 tracks there, between reserved tracks and supply straps) and keep
  them off it, at detailed routing.
* Let a pass keep the state of its best round instead of all or nothing.
