# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![routed layout of release run r50](runs/r50_routed.png)

The sign-off figures below are those of release run r50 (`make signoff`
at 8 threads on a clean checkout of commit 5c67751, with the ECO stage
handing the routed database on), and the picture is
its routed GDS (Metal2 to Metal4, SRAM outlines). The flow's figures after
it are those of commit b162f79 (run r54, a trial at 4 threads from the
release's synthesized netlist).

The block is not signed off. The RTL is frozen at commit 2691483 and passes
every bench run and every function check of the sign-off command. Release
run r50 routes the placement with the SRAMs in the fences: detailed
routing leaves 270 markers, nearly all where the beamformer's weights
cross rows 4 and 3, and sign-off passes 20 of its checks and fails slack,
routing, antennas, LVS (3 shorts), electrical limits and clock-pin slew.
Its DRC had not finished when this was written. Its front end is clean,
its back end has 40 markers at the router's leftovers, and its n-well
table found 2,064 NW.b1 markers at the seams of the back-to-back SRAM
rows. Two later changes address the largest misses: repair at global
route takes the flow's worst slack from -2.898 ns to -0.542 ns (run r52),
and the weights and operands in band T take the wires over those rows from
243 to 96 and the global-route overflow from 644 to 197 (run r54). Neither
has been through a release yet. Every open item stands in
`signoff/pending` with its best figure and run, and `runs/runs.rst` holds
the run table.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | signoff bench, f05017d |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, f05017d |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | signoff bench, f05017d |
| synthesized size | at most 184,000 cells | 92,226 logic cells | signoff size, r43, 4d087ff |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um | floorplan, r43 |
| setup, slow corner, after placement | no worse than -0.36 ns | +0.045 ns (met); +0.016 ns with the weights in band T | r50, 5c67751; r54, b162f79 |
| setup, slow corner, after the clock tree | no negative slack | -0.808 ns, TNS -50.5 ns | r50, 5c67751 |
| setup, slow corner, after global-route repair | no negative slack | -0.503 ns, TNS -75.6 ns, hold +0.050 ns | r54, b162f79 |
| setup and hold at sign-off | no negative slack | setup -3.475 ns slow (typical and fast met); hold -0.095 ns slow, -0.062 ns fast (14 endpoints) | r50, 5c67751 |
| global-route overflow | none | 197, at the rows' west edge (r50: 644) | r54, b162f79 |
| detailed routing | no router marker | 270 markers after ten iterations (r43: 118,795 after two) | r50, 5c67751 |
| DRC and LVS of the GDS | no violation | LVS 3 shorts; DRC not finished, 2,064 NW.b1 and 40 back-end markers so far | r50 |
| antennas | no violation | 431 nets | r50 |
| slew and capacitance | within the kit's limits | 500 slew and 105 capacitance pins, slow corner | r50 |
| clock-pin slew, typical corner | at most 150 ps | 155.8 ps on 1 pin | r50 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 0.894 ns (u_buf_b2) on a final database; 1.149 ns after the tree with SRAM clock buffers | make clock-report, r37; r47 |
| static IR drop | 3% per rail | passes | signoff ir, r50 |
| equivalence, crossings, structure, grid, power, SDC, rtl, gate-level simulation, macros | pass | pass | signoff, r50 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, f05017d |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | signoff coverage, f05017d |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist | make scan-sim, r10 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,552, reserved tracks 54, padding passes | make rule-reports, r10 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | 332 shapes | make check-lef, r37 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis to the GDS, the hand-off views
(`make views`), the integration notes and the project's own checks, each
seen to fail on a bad input.

Open: the routed slack, antennas, LVS shorts, routing rules and DRC of
release run r50, whose last router markers lie where the beamformer's
weights cross rows 4 and 3. Commits 587c157 (repair at global route) and
b162f79 (weights and operands in band T) answer the two largest causes,
and a release of them has not been run. Antenna repair at global route
did not finish (run r55), and the ECO stage's incremental routing has not
yet run to its end (run r51). The rows' west edge in bands M and S is
still short of tracks (specification, Floorplan, Wire demand).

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
content changes), runs `signoff run signoff/imbabura_sic.toml`, and then
the project's own checks: the IR feed points, the three rule reports, the
outline check, the clock tree report with the SRAM clock lead, the
hand-off views and the abstract's reserved tracks, the four-state check
and the scan shift simulation, each with its bad input. Release run r50
took 3 h 13 min at 8 threads to its GDS, 1 h 54 min of it in detailed
routing, and its sign-off command had given every verdict but DRC after
40 minutes. Detailed routing stops after ten iterations
(`DROUTE_END_ITER`, default 9) and repairs no antennas (`ANTENNA_ROUNDS`,
default 0). The ECO stage repairs only a route with at most
`ECO_MAX_MARKERS` markers. The default of -1 hands the routed database on
unchanged, because the stage's incremental routing after repair does not
yet work (run r51). Stage figures in `runs/` name their thread count
(`NUM_CORES`), since results repeat exactly only at a fixed one.

`make views` gathers the GDS, the abstract LEF, Liberty for the slow,
typical and fast corners, the netlist with and without supplies, the SPEF
and the SDC of both modes in `build/flow/views/handoff`. Other targets:
`make early`, `make check-floorplan`, `make count-crossings`,
`make engine-unit`, `make power-sources`, `make congestion-map`.
