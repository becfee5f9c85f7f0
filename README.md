# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![routed layout of release run r80](runs/r80_routed.png)

The layout figures below are those of release run r80: `make signoff` at
8 threads on a clean checkout of commit 9ded5bc, which reached its GDS in
4 h 0 min. The picture is its routed GDS (Metal2 to Metal4, SRAM
outlines). The run was stopped at its first own check, which started the
ECO stage again (runs/r80_release_mended_rtl.rst), and the own checks and
the sign-off command then ran by hand on its final database. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants`
on 9ded5bc.

**The block is not signed off.** The RTL was frozen at commit 2691483, and
commit 9ded5bc changed the sequencer's command issue and the engine's
negative denominator (runs/r80_release_mended_rtl.rst). The RTL passes
every bench run and every function check of the sign-off command, among
them twelve back-to-back four-user windows. Its layout, release run r80,
ended with 20 router markers at the top edge of `u_buf_b0`, because both
ECO passes added markers there and handed on the routed database
unchanged. Its sign-off ended `SIGNOFF FAIL imbabura_sic (not signed off):
22 passed; failed: routing, antenna, drc, lvs; open: slack, electrical,
record`. The shorts at the memory's edge fail routing, DRC and LVS. The
antennas, slew, capacitance and timing (setup -0.524 ns, hold -0.0095 ns)
are those of the routed database, since the ECO's repair was not kept. The
project's clock-layers, reserved-track and abstract checks fail as well.
Every open item stands in `signoff/pending` with its best figure and run;
`runs/runs.rst` holds the run table and the records.

**Release 1.0** is commit acc8bfa with release run r76 (`SIGNOFF OPEN`:
setup -0.299 ns, 6 slew pins and 1 SRAM output over its limit, the
record), whose `views` step built the hand-off views. Its RTL predates the
two mends, and the integration notes say so. Run r80's views are not
handed over.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| throughput: back-to-back windows of four users at one snapshot per 80 cycles, every symbol as the model's (`FIGURE sustained_windows`) | one window with four users per 20,480 cycles, sustained over at least 10 windows | 12 of 12 windows | signoff bench, 9ded5bc |
| update loop with two lanes, as passes run back to back (`FIGURE update_cycles`, `UPDATE_CYCLES` after the sustained run) | at most 72 cycles | 71 | signoff bench, 9ded5bc |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, 9ded5bc |
| last symbol after a window's last snapshot, a latency (`FIGURE window_cycles`) | at most 20,480 cycles | 10,872 | signoff bench, 9ded5bc |
| synthesized size | at most 184,000 cells | 92,461 logic cells (98,806 synthesized, 113,018 placed) | signoff size, r80 |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um (4,031,561 um2), 65.4% of the core used | floorplan, signoff, r80 |
| setup, slow corner, after placement | no worse than -0.36 ns | -0.779 ns, TNS -9.6 ns (lane 0) | r80, 9ded5bc |
| setup, slow corner, after the clock tree | no negative slack | -0.830 ns, TNS -14.0 ns | r80 |
| setup, slow corner, after global-route repair | no negative slack | -0.308 ns, TNS -8.0 ns, hold +0.050 ns | r80 |
| setup and hold at sign-off | no negative slack | setup -0.524 ns slow (142 endpoints, TNS -16.38 ns), typical and fast met; hold -0.0095 ns fast (2 endpoints), met at the other corners. The ECO's repair round: -0.381 ns (TNS -1.63 ns) on the same route (trial r81) | r80; r81 |
| global-route overflow | none | 186 (Metal5 93, Metal3 67, Metal4 25, TopMetal1 1) | r80 |
| detailed routing | no router marker | 20 markers after ten iterations at u_buf_b0's top edge, which both ECO passes raised to 40 and handed back; 16 router violations and 8 shorts at sign-off | r80 |
| DRC and LVS of the GDS | no violation | DRC: 2 of M4.a, LVS: 2 shorts, both at u_buf_b0's top edge (DRC: the kit's main decks, extra rules left out as at a release) | signoff, r80 |
| antennas | no violation | 320 nets, left by detailed routing to the ECO stage | signoff, r80 |
| slew, capacitance and fanout | within the kit's limits | 44 slew pins (3.79 ns against 2.507) and 29 capacitance pins (u_buf_a0 A_DOUT[57], 107.4 fF against 64); no fanout miss | signoff, r80 |
| clock-pin slew, typical corner | at most 150 ps | 70.0 ps worst | signoff clocks, r80 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 0.926 ns (u_buf_a0), slow corner | make clock-report, r80 |
| static IR drop | 3% per rail | 0.39% on the worse rail | signoff ir, r80 |
| equivalence, crossings, structure, grid, power, SDC, rtl, gate-level simulation, macros, parasitics, clocks, corners, goals | pass | pass | signoff, r80 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20 | signoff mutants, 9ded5bc |
| coverage | 90% of lines and branches | 99.5% of lines, 98.4% of branches | signoff coverage, 9ded5bc |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist, and failed on its doctored copy | make scan-sim, r80 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,637 (Metal2 and Metal3 pieces near the tree buffers' pins); reserved tracks 1 (net9078 at u_buf_b0's top edge); padding passes | make rule-reports, r80 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | 1 obstruction (net9078) | make check-lef, r80 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis through an ECO stage on the routed database to the GDS, the
hand-off views (`make views`), the integration notes and the project's own
checks, each seen to fail on a bad input.

Open, on release run r80 (commit 9ded5bc): the shorts and router markers
at u_buf_b0's top edge, with DRC and LVS, and behind them the antennas,
slew, capacitance, setup (-0.524 ns) and hold (-0.0095 ns) that the ECO
stage repairs but did not keep, the clock nets' pieces on Metal2 and
Metal3, the reserved track and abstract checks, and the record of a
passing release. The ECO's repair round alone read -0.381 ns on the same
route (trial r81).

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
`grt`, `route`, `eco` (two passes, `eco` and `eco2`), `final`, `gds`, each
rerun only when its inputs' content changes), and then runs the project's own checks first: the IR
feed points, the three rule reports, the outline check, the clock tree
report with the SRAM clock lead, the hand-off views and the abstract's
reserved tracks, the four-state check and the scan shift simulation, each
with its bad input. `signoff run signoff/imbabura_sic.toml` comes last. Release run r80
took 4 h 0 min at 8 threads to its GDS, 30 min of it in detailed
placement, 44 min in detailed routing and 58 and 62 min in the two ECO
passes. The project's checks took 60 min in release run r76 (the scan
shift simulation and its bad input 44 of them), and the command 21 min in
run r80. DRC runs the kit's main rule decks and leaves out its extra
rules, as the command's release bar does for blocks of over 10,000 cells
(`[decks]` in `signoff/imbabura_sic.toml`); two of the extra decks had not
ended after 2 h 40 min in run r56. Detailed routing stops after ten iterations
(`DROUTE_END_ITER`, default 9) and repairs no antennas (`ANTENNA_ROUNDS`,
default 0). Each ECO pass repairs a route with at most
`ECO_MAX_MARKERS` markers (default 1,000) on extracted parasitics, buffers
weak drivers of long wires on near-critical paths, inserts diodes, and
routes the changed nets again (`ECO_ANTENNA_ROUNDS` further
diode rounds, default 3), and reroutes the nets at the router's last
markers (`ECO_MARKER_ROUNDS` rounds, default 2). Stage figures in `runs/` name their thread count
(`NUM_CORES`), since results repeat exactly only at a fixed one.

`make views` gathers the GDS, the abstract LEF, Liberty for the slow,
typical and fast corners, the netlist with and without supplies, the SPEF
and the SDC of both modes in `build/flow/views/handoff`. Other targets:
`make early`, `make check-floorplan`, `make count-crossings`,
`make engine-unit`, `make power-sources`, `make congestion-map`, and
`make rc-correlation`, which compares the placement and global-route
estimates of each net with the final extraction (`scripts/rc_correlation.py`).
