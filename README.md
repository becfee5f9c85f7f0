# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![routed layout of release run r63](runs/r63_routed.png)

The figures below are those of release run r63: `make signoff` at 8
threads on a clean checkout of commit 5794b77, which reached its GDS in
2 h 16 min. The picture is its routed GDS (Metal2 to Metal4, SRAM
outlines). Later commits are named where a figure comes from a trial run.
Release run r70 (commit e503f61) stopped in its ECO stage on a SPEF name
that its tree stage had made up (STA-1670, fixed by f3546a8); runs r71 to
r75 are trials of later commits on its databases.

**The block is not signed off.** The RTL is frozen at commit 2691483 and
passes every bench run and every function check of the sign-off command.
Run r63 fails six of the command's checks (slack, electrical, clocks,
antenna, routing, LVS); its DRC was stopped when the machine ran out of
memory. Run r75 took release run r70's synthesis through every later stage
of commit 1e61ad9's flow, started stage by stage, not by `make signoff`.
On its GDS the command passes clocks, antennas, routing, DRC and LVS, and
leaves setup at -0.299 ns (43 endpoints) and 6 slew and 1 capacitance
pins open. Every open item stands in `signoff/pending` with its best
figure and run; `runs/runs.rst` holds the run table and the records.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | signoff bench, f05017d |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, f05017d |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | signoff bench, f05017d |
| synthesized size | at most 184,000 cells | 92,226 logic cells | signoff size, r43, 4d087ff |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um | floorplan, r63 |
| setup, slow corner, after placement | no worse than -0.36 ns | -0.436 ns, TNS -7.3 ns (36 endpoints), read with estimates scaled to the extraction; -0.227 ns, TNS -1.8 ns with the port buffers held at their pins (r71, 9bad5f2) | r63, 5794b77; r71 |
| setup, slow corner, after the clock tree | no negative slack | -0.941 ns, TNS -27.7 ns; -0.872 ns, TNS -12.7 ns with SRAM pin repeaters and series buffers taken out (r72, 2382fc1) | r63, 5794b77; r72 |
| setup, slow corner, after global-route repair | no negative slack | -0.597 ns, TNS -54.6 ns, hold +0.050 ns; -0.254 ns, TNS -16.1 ns, hold +0.050 ns (r72, 2382fc1) | r63, 5794b77; r72 |
| setup and hold at sign-off | no negative slack | setup -0.904 ns slow (71 endpoints, TNS -11.58 ns), typical and fast met; hold met at every corner; -0.299 ns (43 endpoints, TNS -3.92 ns), hold met, with the flow of 1e61ad9 (r75) | r63, 5794b77; r75 |
| global-route overflow | none | 168, at the rows' west edge; 1,544 in release run r70, whose port buffers global placement had pulled into the block; 185 with them held at their pins (r71) | r63, 5794b77; r70; r71 |
| detailed routing | no router marker | 28 markers after ten iterations, 5 after the ECO stage; none after the ECO stage of 1e61ad9 (r75) | r63, 5794b77; r75 |
| DRC and LVS of the GDS | no violation | LVS 1 short (at the last router marker); both pass on the GDS of r67 and of r75 (DRC: the kit's main decks, extra rules left out as at a release); r63's DRC was cut off | r63; r67; r75 |
| antennas | no violation | 2 nets; passes with three diode rounds (r67, r75) | r63; r67; r75 |
| slew, capacitance and fanout | within the kit's limits | 8 capacitance pins (worst 320.9 fF against 300), no slew or fanout miss; 87 ports without a buffer; on r75 every port buffered, 1 capacitance pin (an SRAM A_DOUT, 65.6 fF against 64) and 6 slew pins (2.654 ns against 2.507) | r63; r75 |
| clock-pin slew, typical corner | at most 150 ps | 159.8 ps on 6 pins; 73.1 ps worst (r75) | r63; r75 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 0.896 ns (u_buf_a2), slow corner; 1.070 ns (u_buf_a2) on r75 | make clock-report, r63; r75 |
| static IR drop | 3% per rail | passes | signoff ir, r63 |
| equivalence, crossings, structure, grid, power, SDC, rtl, gate-level simulation, macros, parasitics | pass | pass | signoff, r63 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, f05017d |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | signoff coverage, f05017d |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist | make scan-sim, r63 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,553 (Metal2 and Metal3 pieces near the tree buffers' pins), 1,663 on r75; reserved tracks and padding pass | make rule-reports, r63; r75 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | passes | make check-lef, r63 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis through an ECO stage on the routed database to the GDS, the
hand-off views (`make views`), the integration notes and the project's own
checks, each seen to fail on a bad input.

Open: the routed setup slack (-0.299 ns), 6 slew pins and 1 SRAM output
over its capacitance limit, and the clock nets' pieces on Metal2 and
Metal3 (run r75). Clocks, antennas, routing, DRC, LVS, the port buffers
and the SRAM clock lead pass on run r75, the current flow run stage by
stage on a release's synthesis, but no release has yet run it from a
clean checkout: release run r70 (e503f61) stopped in its ECO stage.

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
`grt`, `route`, `eco`, `final`, `gds`, each rerun only when its inputs'
content changes), and then runs the project's own checks first: the IR
feed points, the three rule reports, the outline check, the clock tree
report with the SRAM clock lead, the hand-off views and the abstract's
reserved tracks, the four-state check and the scan shift simulation, each
with its bad input. `signoff run signoff/imbabura_sic.toml` comes last. Release run r63
took 2 h 16 min at 8 threads to its GDS, 38 min of it in detailed routing
and 43 min in the ECO stage; the project's checks then took 65 min (the
scan shift simulation and its bad input 47 of them) before the command
started. DRC runs the kit's main rule decks and leaves out its extra
rules, as the command's release bar does for blocks of over 10,000 cells
(`[decks]` in `signoff/imbabura_sic.toml`); two of the extra decks had not
ended after 2 h 40 min in run r56. Detailed routing stops after ten iterations
(`DROUTE_END_ITER`, default 9) and repairs no antennas (`ANTENNA_ROUNDS`,
default 0). The ECO stage repairs a route with at most
`ECO_MAX_MARKERS` markers (default 1,000) on extracted parasitics, inserts
diodes, and routes the changed nets again (`ECO_ANTENNA_ROUNDS` further
diode rounds, default 3). Stage figures in `runs/` name their thread count
(`NUM_CORES`), since results repeat exactly only at a fixed one.

`make views` gathers the GDS, the abstract LEF, Liberty for the slow,
typical and fast corners, the netlist with and without supplies, the SPEF
and the SDC of both modes in `build/flow/views/handoff`. Other targets:
`make early`, `make check-floorplan`, `make count-crossings`,
`make engine-unit`, `make power-sources`, `make congestion-map`, and
`make rc-correlation`, which compares the placement and global-route
estimates of each net with the final extraction (`scripts/rc_correlation.py`).
