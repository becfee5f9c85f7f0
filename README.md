# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![routed layout of release run r87](runs/r87_routed.png)

The layout figures below are those of release run r87: `make signoff` at
8 threads on a clean checkout of commit 2f44aee. Its build folder started
as a copy of release run r85's, and `make` reran only the stages whose
inputs changed: the ECO's third pass, the final stage and the GDS. Run
r85 (commit 648910d) had in turn kept the stages of release run r83 up to
detailed routing and rerun both ECO passes. The first two ECO passes'
hashes changed with commit 2f44aee's comments and input table, and their
databases were taken from run r85 as they were
(runs/r85_release_eco_passes.rst). The picture is the routed GDS (Metal2
to Metal4, SRAM outlines). The sign-off command ran on the final database
beside the own checks; function figures come from the same runs.

**The block is not signed off.** The sign-off command passes on release
run r87's database, but the project's own clock-layers check fails there
with 1,577 pieces of clock wire on Metal2 and Metal3 near the tree
buffers' pins, as `signoff/pending` lists. With `--record` the command
ended `SIGNOFF PASS imbabura_sic: 28 passed` and wrote `runs/signoff.csv`,
and with `--release`, on a clean checkout of the commit that holds that
file, it ended `SIGNOFF PASS imbabura_sic: 29 passed`. Setup is met at
every corner (+0.003 ns at the slow corner) and hold too (+0.060 ns at the
fast corner). Routing, antennas, DRC, LVS, slew, capacitance, IR, the
clocks and every function check pass. The RTL was frozen at commit
2691483, and commit 9ded5bc changed the sequencer's command issue and the
engine's negative denominator. The RTL passes every bench run, among them
twelve back-to-back four-user windows. Some stage targets are missed
before the ECO stage (see the table). `runs/runs.rst` holds the run table
and the records.

**Release 1.2** is commit 2f44aee with release run r87, whose `views` step
built the hand-off views. Later commits change comments, records and
documents only. It replaces release 1.1 (commit f0f5a71, run
r83), which missed setup by 0.394 ns and left one antenna.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| throughput: back-to-back windows of four users at one snapshot per 80 cycles, every symbol as the model's (`FIGURE sustained_windows`) | one window with four users per 20,480 cycles, sustained over at least 10 windows | 12 of 12 windows | signoff bench, 9ded5bc |
| update loop with two lanes, as passes run back to back (`FIGURE update_cycles`, `UPDATE_CYCLES` after the sustained run) | at most 72 cycles | 71 | signoff bench, 9ded5bc |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, 9ded5bc |
| last symbol after a window's last snapshot, a latency (`FIGURE window_cycles`) | at most 20,480 cycles | 10,872 | signoff bench, 9ded5bc |
| synthesized size | at most 184,000 cells | 92,461 logic cells (98,806 synthesized, 114,034 placed) | signoff size, r87 |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um (4,031,561 um2), 65.6% of the core used | floorplan, signoff, r87 |
| setup, slow corner, after placement | no worse than -0.36 ns | -0.488 ns, TNS -7.8 ns (beamformer and lane 0): missed | r83 (stage kept by r85 and r87), f0f5a71 |
| setup, slow corner, after the clock tree | no negative slack | -0.821 ns, TNS -14.5 ns: missed | r83 (kept) |
| setup, slow corner, after global-route repair | no negative slack | -0.284 ns, TNS -18.5 ns, hold +0.050 ns: missed | r83 (kept) |
| setup and hold at sign-off | no negative slack | setup +0.003 ns slow, +2.429 ns typical, +2.844 ns fast; hold +0.203 ns slow, +0.116 ns typical, +0.060 ns fast | signoff, r87 |
| global-route overflow | none | 183 (Metal5 104, Metal3 53, Metal4 25, Metal2 1): missed | r83 (kept) |
| detailed routing | no router marker | 3 markers after ten iterations (r83, kept), none after the ECO stage's first round, none after any later round; no router violation at sign-off | r85, r87 |
| DRC and LVS of the GDS | no violation | none (DRC: the kit's main decks, extra rules left out as at a release) | signoff, r87 |
| antennas | no violation | none | signoff, r87 |
| slew, capacitance and fanout | within the kit's limits | no miss | signoff, r87 |
| clock-pin slew, typical corner | at most 150 ps | 58.6 ps worst | signoff clocks, r87 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 0.956 ns (u_buf_b0), slow corner | make clock-report, r87 |
| static IR drop | 3% per rail | 0.45% on the worse rail | signoff ir, r87 |
| equivalence, crossings, structure, grid, power, SDC, rtl, gate-level simulation, macros, parasitics, clocks, corners, goals, routing, DRC, LVS, electrical | pass | pass | signoff, r87 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff mutants, r87 |
| coverage | 90% of lines and branches | 99.5% of lines, 98.4% of branches | signoff coverage, r87 |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist (1,471 edges), and failed on its doctored copy | make scan-sim, r87 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,577 (Metal2 and Metal3 pieces near the tree buffers' pins): open; reserved tracks and padding pass | make rule-reports, r87 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | none | make check-lef, r87 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis through an ECO stage on the routed database to the GDS, the
hand-off views (`make views`), the integration notes and the project's own
checks, each seen to fail on a bad input.

Closed as well: the sign-off command's pass on release run r87 (commit
2f44aee).

Open: sign-off of the block, because the clock-layers check fails on
release run r87 (1,577 pieces of clock wire on Metal2 and Metal3 near the
tree buffers' pins). Also open, before the ECO stage: the stage targets of
setup after placement (-0.488 ns against -0.36 ns), after the tree
(-0.821 ns) and after global route (-0.284 ns), global-route overflow (183)
and detailed routing's markers (3), all on run r83's stages, which run r87
kept.

## Layout of the repository

| folder | content |
| --- | --- |
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model and the generator of the bench's cases |
| `tb/`, `tests/` | testbench, case files, model tests, engine unit bench |
| `constraints/` | SDC for both modes |
| `flow/`, `scripts/` | flow stages after synthesis and the floorplan check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table and records |

## Building and testing

The tools are those of the installed chip-design environment: OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout, Icarus Verilog, Python 3 with NumPy and pytest, the IHP SG13G2
kit (`$PDK_ROOT`), and `signoff`, the project's sign-off command, which
judges every result.

The test command, which CI runs:

    make ci

It runs the model tests, checks the case files against their generator,
runs the engine's unit bench, runs `signoff` on the function checks (lock,
design, bench, coverage, mutants), takes the flow through global placement,
runs `signoff run --early` on that database, and runs the floorplan and
scan check with its bad-input demonstration.

`make signoff` builds the GDS from a clean checkout (stages `place`, `cts`,
`grt`, `route`, `eco` (three passes, `eco`, `eco2` and `eco3`), `final`, `gds`, each
rerun only when its inputs' content changes), and then runs the project's own checks first: the IR
feed points, the three rule reports, the outline check, the clock tree
report with the SRAM clock lead, the hand-off views and the abstract's
reserved tracks, the four-state check and the scan shift simulation, each
with its bad input. `signoff run signoff/imbabura_sic.toml` comes last. Release run r83
took 4 h 3 min at 8 threads to its GDS, 26 min of it in detailed
placement and 51 min in detailed routing. Run r85's ECO passes took 72
and 35 min, and run r87's third pass 18 min, so a clean build takes about
4 h 15 min to its GDS (not run as one piece). The own checks took 71 min
in run r83 (the scan shift simulation and its bad input 50 of them), and
the command 28 min in run r87. DRC runs the kit's main rule decks and leaves out its extra
rules, as the command's release bar does for blocks of over 10,000 cells
(`[decks]` in `signoff/imbabura_sic.toml`); two of the extra decks had not
ended after 2 h 40 min in run r56. Detailed routing stops after ten iterations
(`DROUTE_END_ITER`, default 9) and repairs no antennas (`ANTENNA_ROUNDS`,
default 0). Each ECO pass repairs a route with at most
`ECO_MAX_MARKERS` markers (default 1,000) on extracted parasitics, buffers
weak drivers of long wires on near-critical paths, inserts diodes, and
routes the changed nets again (`ECO_ANTENNA_ROUNDS` further
diode rounds, default 3, in which a net that the diodes put over the
fanout limit is split to two loads under it), and reroutes the nets at the router's last
markers (`ECO_MARKER_ROUNDS` rounds, default 2). A pass whose last round
leaves more router markers than its input hands on its best round (the
fewest markers, no more than the input's, the later of equals), or its
input if no round qualifies. Stage figures in `runs/` name their thread count
(`NUM_CORES`), since results repeat exactly only at a fixed one.

`make views` gathers the GDS, the abstract LEF, Liberty for the slow,
typical and fast corners, the netlist with and without supplies, the SPEF
and the SDC of both modes in `build/flow/views/handoff`. Other targets:
`make early`, `make check-floorplan`, `make count-crossings`,
`make engine-unit`, `make power-sources`, `make congestion-map`, and
`make rc-correlation`, which compares the placement and global-route
estimates of each net with the final extraction (`scripts/rc_correlation.py`).
