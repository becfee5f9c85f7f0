# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![routed layout of release run r76](runs/r76_routed.png)

The figures below are those of release run r76: `make signoff` at 8
threads on a clean checkout of commit acc8bfa, which reached its GDS in
2 h 26 min and ended after 3 h 50 min. The picture is its routed GDS
(Metal2 to Metal4, SRAM outlines). Later commits are named where a figure
comes from a trial run (r77: a first version of the ECO stage in two
passes, commit ac71159, on the routed database of run r75, which equals
run r76's).

**The block is not signed off.** The RTL is frozen at commit 2691483 and
passes every bench run and every function check of the sign-off command.
On release run r76 the command passes 26 checks, among them routing,
antennas, DRC, LVS, clocks and IR, and leaves three open: setup at
-0.299 ns (43 endpoints), 6 slew pins and 1 SRAM output over its
capacitance limit, and the record, which waits for a passing release.
The project's clock-layers report fails as well. Every open item stands
in `signoff/pending` with its best figure and run; `runs/runs.rst` holds
the run table and the records.

**Release 1.0** is commit acc8bfa with release run r76, whose `views` step
(`make views`) built the hand-off views from its final database. Its
verdict is `SIGNOFF OPEN imbabura_sic (not signed off): 26 passed; open:
slack, electrical, record`, so `signoff run --release` was not run and no
record was written. The integration notes name the open items for the
chip team.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | signoff bench, r76, acc8bfa |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, r76 |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | signoff bench, r76 |
| synthesized size | at most 184,000 cells | 92,164 logic cells (113,383 placed) | signoff size, r76 |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um (4,031,561 um2), 65.5% of the core used | floorplan, signoff, r76 |
| setup, slow corner, after placement | no worse than -0.36 ns | -0.227 ns, TNS -1.8 ns | r76, acc8bfa |
| setup, slow corner, after the clock tree | no negative slack | -0.872 ns, TNS -12.7 ns | r76 |
| setup, slow corner, after global-route repair | no negative slack | -0.254 ns, TNS -16.1 ns, hold +0.050 ns | r76 |
| setup and hold at sign-off | no negative slack | setup -0.299 ns slow (43 endpoints, TNS -3.92 ns), typical and fast met; hold met at every corner (+0.060 ns fast). Trials with the ECO in two passes: -0.132 ns (TNS -0.42 ns, r77, a first version of ac71159) | r76; r77 |
| global-route overflow | none | 194 (Metal5 124, Metal3 51, Metal4 18, TopMetal1 1), which detailed routing clears | r76 |
| detailed routing | no router marker | 11 markers after ten iterations, none after the ECO stage; 11 after the second ECO pass of trial r77, at u_buf_b0's top edge | r76; r77 |
| DRC and LVS of the GDS | no violation | both pass (DRC: the kit's main decks, extra rules left out as at a release) | signoff, r76 |
| antennas | no violation | passes (0 nets) | signoff, r76 |
| slew, capacitance and fanout | within the kit's limits | 6 slew pins (2.654 ns against 2.507) and 1 capacitance pin (u_buf_a0 A_DOUT[56], 65.6 fF against 64); no fanout miss; every port buffered | signoff, r76 |
| clock-pin slew, typical corner | at most 150 ps | 73.1 ps worst | signoff clocks, r76 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 1.070 ns (u_buf_a2), slow corner | make clock-report, r76 |
| static IR drop | 3% per rail | 0.31% (VSS), 0.24% (VDD) | signoff ir, r76 |
| equivalence, crossings, structure, grid, power, SDC, rtl, gate-level simulation, macros, parasitics | pass | pass | signoff, r76 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, r76 |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | signoff coverage, r76 |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist | make scan-sim, r76 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,663 (Metal2 and Metal3 pieces near the tree buffers' pins); reserved tracks and padding pass | make rule-reports, r76 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | passes | make check-lef, r76 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis through an ECO stage on the routed database to the GDS, the
hand-off views (`make views`), the integration notes and the project's own
checks, each seen to fail on a bad input.

Open, on release run r76 (commit acc8bfa): the routed setup slack
(-0.299 ns), 6 slew pins and 1 SRAM output over its capacitance limit,
the clock nets' pieces on Metal2 and Metal3, and the record of a passing
release. Routing, antennas, DRC, LVS, clocks, IR, the port buffers and the
SRAM clock lead pass there. The ECO stage in two passes (commits ac71159,
f6bb421 and c14fd03) has run only as a trial of a first version on run
r75's route (r77), not yet as committed nor in a release.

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
with its bad input. `signoff run signoff/imbabura_sic.toml` comes last. Release run r76
took 2 h 26 min at 8 threads to its GDS, 41 min of it in detailed routing
and 47 min in the single ECO pass of its commit; the project's checks then
took 60 min (the scan shift simulation and its bad input 44 of them) and
the command 24 min. The second ECO pass took 63 min at 6 threads
(trial r77). DRC runs the kit's main rule decks and leaves out its extra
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
