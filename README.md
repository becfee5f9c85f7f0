# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![routed layout of release run r56](runs/r56_routed.png)

The sign-off figures below are those of release run r56 (`make signoff`
at 8 threads on a clean checkout of commit 1d3c8c8, whose ECO stage handed
the routed database on), and the picture is its routed GDS (Metal2 to
Metal4, SRAM outlines).

The block is not signed off. The RTL is frozen at commit 2691483 and passes
every bench run and every function check of the sign-off command. Release
run r56, the first with repair at global route and the beamformer's weights
in band T, reached its GDS in 3 h 0 min, with 12 router markers left after
ten iterations of detailed routing (run r50: 270). Sign-off passes 20
checks and fails slack (setup -1.440 ns, hold -0.064 ns), electrical
limits, clock-pin slew, antennas (378 nets), routing and LVS (2 shorts, both
at router markers). DRC had not finished when this was written. The ECO
stage now works on a routed database (commit 10afd89): it repairs on
parasitics scaled to each corner as sign-off scales them (commit f88d409),
inserts diodes, and routes incrementally. On run r56's route it takes
setup to -0.712 ns (TNS -55.7 ns), hold to -0.012 ns and antennas to 2
nets, as sign-off reads its database (run r58), and leaves 31 router
markers. It has not yet been through a release. Every open item stands in `signoff/pending` with its
best figure and run, and `runs/runs.rst` holds the run table.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | signoff bench, f05017d |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, f05017d |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | signoff bench, f05017d |
| synthesized size | at most 184,000 cells | 92,226 logic cells | signoff size, r43, 4d087ff |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um | floorplan, r43 |
| setup, slow corner, after placement | no worse than -0.36 ns | +0.016 ns (met) | r56, 1d3c8c8 |
| setup, slow corner, after the clock tree | no negative slack | -0.908 ns, TNS -80.8 ns | r56, 1d3c8c8 |
| setup, slow corner, after global-route repair | no negative slack | -0.503 ns, TNS -75.6 ns, hold +0.050 ns | r56, 1d3c8c8 |
| setup and hold at sign-off | no negative slack | setup -1.440 ns slow (typical and fast met); hold -0.043 ns typical, -0.064 ns fast (12 endpoints); after the ECO stage setup -0.712 ns, hold -0.012 ns | r56, 1d3c8c8; r58, f88d409 |
| global-route overflow | none | 197, at the rows' west edge | r56, 1d3c8c8 |
| detailed routing | no router marker | 12 markers after ten iterations (r50: 270) | r56, 1d3c8c8 |
| DRC and LVS of the GDS | no violation | LVS 2 shorts; DRC not finished, front and back end and four maximum-rule decks clean, 2,064 NW.b1 inside the SRAM outlines | r56 |
| antennas | no violation | 378 nets; 2 after the ECO stage | r56; r58, 10afd89 |
| slew, capacitance and fanout | within the kit's limits | 41 slew and 36 capacitance pins, slow corner; one clock buffer with fanout 10 | r56 |
| clock-pin slew, typical corner | at most 150 ps | 184.3 ps on 2 pins | r56 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 1.161 ns (u_buf_a2), slow corner | make clock-report, r56 |
| static IR drop | 3% per rail | passes | signoff ir, r56 |
| equivalence, crossings, structure, grid, power, SDC, rtl, gate-level simulation, macros | pass | pass | signoff, r56 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, f05017d |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | signoff coverage, f05017d |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist | make scan-sim, r56 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,500 (Metal2 and Metal3 pieces near the tree buffers' pins), reserved tracks and padding pass | make rule-reports, r56 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | passes (978 Metal5 shapes clear of 979 tracks) | make check-lef, r56 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis to the GDS, the hand-off views
(`make views`), the integration notes and the project's own checks, each
seen to fail on a bad input.

Open: the routed slack, electrical limits, clock-pin slew, antennas, the
last router markers and the LVS shorts at them, DRC, and the clock nets'
pieces on Metal2 and Metal3. The ECO stage of commit 10afd89 answers slack,
electrical limits and antennas on the routed database, and has run on
release run r56's route (run r58) but not yet in a release.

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
with its bad input. `signoff run signoff/imbabura_sic.toml` comes last. Release run r56
took 3 h 0 min at 8 threads to its GDS, 1 h 26 min of it in detailed
routing, and its sign-off command had given every verdict but DRC after
42 minutes. Detailed routing stops after ten iterations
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
`make engine-unit`, `make power-sources`, `make congestion-map`.
