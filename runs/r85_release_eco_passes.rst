Runs r85 to r87: the ECO's fanout repair, and a third ECO pass
===============================================================

Release run r83 (commit f0f5a71) routed clean but missed setup by 0.394 ns
and left one antenna, both on one net that the ECO stage's antenna rounds
had buffered eight times in series. These runs change only the ECO stage.

Run r85: fanout repair with headroom
------------------------------------

Commit 648910d changes the fanout repair of the ECO's antenna rounds. A
net that a round's diodes put over the fanout limit of 8 is split to 6
loads a part, so that the diodes of two more rounds fit on each part, and
the split uses no ``sg13g2_buf_1``. Before, the split filled each part to
the limit, the next round's diode put it over again, and the next split
went behind the last buffer.

Run r85 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
648910d. Its build folder started as a copy of run r83's. Every stage up
to detailed routing has the same inputs in both commits, so ``make`` kept
those stages' results (their input hashes matched) and ran again from the
extraction of the routed database on. At a fixed thread count the stages
repeat exactly, and the first ECO round gave r83's counts again (469
diodes, 50 buffers, 16 fanout nets).

====================  ========  ==================================================
stage                 minutes   result
====================  ========  ==================================================
up to detailed route  --        run r83's results (123 min in run r83)
extraction            1         setup -0.479 ns, TNS -31.1 ns, hold -0.075 ns
ECO, first pass       72        0 markers after each of its four rounds;
                                setup -0.638 ns, TNS -5.74 ns, hold +0.060 ns
ECO, second pass      35        0 markers after each of its two rounds;
                                setup -0.048 ns, TNS -0.065 ns, hold +0.060 ns
final and GDS         4         design area 2,563,728 um2, 66%
====================  ========  ==================================================

In the first pass, the second round split 7 nets (2 or 3 buffers each), the
third round 2 nets, and the fourth found one antenna, mended it with 4
diodes and left none. No net was split twice in series. The second pass's
first round found no antenna; its second round mended one with a diode and
left none. Each pass ends with ``check_antennas`` at 0.

The sign-off command ran by hand on the final database, beside the own
checks, with the pending rows of commit 2f44aee, which brings the rows up
to this run (the run's own rows still held run r83's antenna, which now
passes). It ended::

    SIGNOFF OPEN imbabura_sic (not signed off): 27 passed; open: slack, record
    setup/func/slow_1p08V_125C: -0.047724 ns, u_inverse_engine/read_ctx[31]$_DFF_PN0_/Q to
      u_inverse_engine/g_lane[0].u_lane/op_a_sum[26]$_DFFE_PP_/D; 3 of 23352 endpoints miss,
      by 0.06518 ns in all

The three endpoints are lane 0's ``op_a_sum[26]`` (-0.048 ns), the
beamformer's ``operand_ab[15]`` (-0.012 ns) and the accumulator's
``g_row[5].row_re_sum[31]`` (-0.005 ns). Antennas, routing, DRC, LVS,
electrical, IR (0.45%), clocks (58.6 ps) and the goals pass. Hold is met
at every corner: +0.060 ns fast, +0.117 ns typical, +0.203 ns slow. Power
reads 132.96 mW. The own checks that ran passed, except the clock-layers
check (1,577 violations, Metal2 2,050 um and Metal3 5,202 um), as in run
r83; scan shift passed in 1,806 s. The run's own command step was stopped
once its own checks had ended, since it would have read the stale rows.

Trial r86: the same change on another route
-------------------------------------------

Trial r86 ran the ECO stage of commit 648910d at 6 threads on the route of
trial r84 (a worktree; its stages up to detailed routing came from
commit f0f5a71 and have the same inputs). Its first pass read -0.437 ns
(TNS -1.84 ns), as trial r84 did, and left no antenna. Its second pass
read -0.130 ns (TNS -0.192 ns, hold +0.060 ns), with no marker and no
antenna, on lane 0's operand sums from ``a_row[0]``. No antenna round of
either pass split a net twice in series.

Run r87: a third ECO pass
-------------------------

The second pass of run r85 went from -0.638 to -0.048 ns, on parasitics
that the first pass had extracted. Its own reroute moved the loads again,
which it could not see. Commit 2f44aee adds a third pass (``eco3``), which
repairs from the second pass's extraction, and the final stage reads its
database.

Run r87 is ``make signoff NUM_CORES=8`` on a clean checkout of commit
2f44aee, with its build folder started as a copy of run r85's. The commit
changes the ECO script's comments and adds the third pass's input to its
table of inputs, so the first two passes' input hashes changed while
their work did not; their results were taken from run r85 (their
databases dated after the new hashes), and ``make`` ran the third pass,
the final stage and the checks. A clean build of this commit runs the
first two passes again; at 8 threads they give run r85's result. That
clean build was not run.

====================  ========  ==================================================
stage                 minutes   result
====================  ========  ==================================================
up to ECO pass two    --        run r85's results
ECO, third pass       18        one round, 13 weak drivers of long wires
                                buffered, 1 cell resized, 28 nets routed
                                again, 0 markers, no antenna; setup +0.003 ns,
                                TNS 0, hold +0.060 ns
final and GDS         4         design area 2,563,927 um2, 66%
====================  ========  ==================================================

The third pass left lane 0's operand sums, the beamformer's operand_ab and
the accumulator's row sums with margins of a few picoseconds: the worst
setup path at sign-off reads +0.003 ns.

Checks on run r87's final database
----------------------------------

The run's ``make signoff`` ran its own checks up to ``xsim``; it was then
stopped by mistake while ``xsim-netlist`` ran. The remaining own checks ran
on the same checkout and build by their own targets (``make xsim
XSIM_NETLIST=build/flow/synth.v``, and ``make -j2 scan-sim
scan-sim-fails``), and the sign-off command ran three times on the same
database, each in a folder of its own:

* with ``--record``, on commit 2f44aee's checkout with its ``imbabura_sic``
  pending rows taken out: ``SIGNOFF PASS imbabura_sic: 28 passed``; it wrote
  ``runs/signoff.csv``, which commit 54c8eb0 holds with the pending rows
  brought up to this run (only the clock-layers row is left);
* with ``--release`` on a clean checkout of commit 54c8eb0: ``SIGNOFF PASS
  imbabura_sic: 29 passed``, the record among them (19 figures within their
  bounds of ``runs/signoff.csv``);
* as ``make signoff`` runs it, on the run's checkout moved to commit
  54c8eb0: ``SIGNOFF PASS imbabura_sic: 29 passed`` in 27 min. Its first
  attempt, beside the ``--release`` run and the scan simulations, was
  killed by the kernel for want of memory after 19 min; it ran again
  alone.

=====================  ======  ================================================
check                  result  figure
=====================  ======  ================================================
power-sources          pass    --
rule-reports           fail    clock layers 1,577 (Metal2 2,050 um, Metal3
                               5,202 um); reserved tracks and padding pass
rule-reports-fails     pass    --
outline                pass    --
clock-tree             pass    SRAM lead 0.956 ns at least (u_buf_b0)
views                  pass    one corner a session
lef                    pass    978 Metal5 shapes clear of 979 reserved tracks;
                               the doctored abstract fails
xsim, xsim-netlist     pass    --
scan-sim               pass    every bit of all nine chains (1,471 edges)
scan-sim-fails         pass    the doctored netlist fails; both ran side by
                               side in 39 min
sign-off command       pass    28 min (``--record``), 39 min (``--release``,
                               beside another run)
=====================  ======  ================================================

Sign-off figures: setup +0.003 ns slow, +2.429 ns typical, +2.844 ns fast;
hold +0.203 ns slow, +0.116 ns typical, +0.060 ns fast (the shift mode
within 1 ps of these for hold); IR 0.45% on the worse rail; clock-pin slew
58.6 ps; power 132.97 mW; 114,034 placed cells, 65.6% of the core; no
antenna, no router violation, DRC and LVS clean; every function check,
28 of 30 mutants and 17 of 20 in control, 99.5% of lines and 98.4% of
branches covered.

Next
----

* The clock-layers check: the clock nets' Metal2 and Metal3 pieces at the
  tree buffers' pins.
* The stage targets before the ECO stage (setup after placement, the tree
  and global route; global-route overflow; detailed routing's markers).
* A clean build of the release commit in one piece, to show the first two
  ECO passes as run r85 gave them.
