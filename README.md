# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![placed layout](runs/r39_placed.png)

The flow's figures below are those of commit 811b9ca (run r49, a trial
from run r43's scanned netlist at 4 threads, detailed routing at 12), and
the sign-off figures those of release run r43 (`make signoff` on a clean
checkout of commit 4d087ff), whose placement had 9% of the cells packed
along the SRAM pin edges. The picture is the placement of run r39.

The block is not signed off. The RTL is frozen at commit 2691483 and passes
every bench run and every function check of the sign-off command. The flow
takes it to a routed database and a GDS. Global routing now overflows by
644 only at the rows' west edge (run r49), but no release has yet routed
and signed off that placement, so timing, routing, antennas, LVS and DRC
are open. Every open item stands in `signoff/pending`
with its best figure and run, and `runs/runs.rst` holds the run table.

## Targets

| target | limit | measured | run, commit |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | signoff bench, f05017d |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, f05017d |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | signoff bench, f05017d |
| synthesized size | at most 184,000 cells | 92,226 logic cells | signoff size, r43, 4d087ff |
| die area at the outline fixed at RTL freeze | at most 4,031,561 um2 | 2451.84 x 1644.30 um | floorplan, r43 |
| setup, slow corner, after placement | no worse than -0.36 ns | +0.045 ns (met) | r49, 811b9ca |
| setup, slow corner, after the clock tree | no negative slack | -0.808 ns, TNS -50.5 ns | r49, 811b9ca |
| setup and hold at sign-off | no negative slack | setup -7.015 ns slow, -1.115 ns typical; hold -0.027 ns | r43, 4d087ff |
| global-route overflow | none | 644, at the rows' west edge | r49, 811b9ca |
| detailed routing | no router marker | 143 markers after twelve iterations, not finished (r43: 118,795 after two) | r49, 811b9ca |
| DRC and LVS of the GDS | no violation | LVS 3,148 shorts; DRC 19,891 (r10), unfinished since | r43; r10 |
| antennas | no violation | 586 nets | r43 |
| slew and capacitance | within the kit's limits | 489 slew and 196 capacitance pins | r43 |
| clock-pin slew, typical corner | at most 150 ps | 444.0 ps on 15 pins | r43 |
| SRAM clock lead over the registers' mean | at least 0.90 ns | 0.894 ns (u_buf_b2) on a final database; 1.149 ns after the tree with SRAM clock buffers | make clock-report, r37; r47 |
| static IR drop | 3% per rail | passes | signoff ir, r43 |
| equivalence, crossings, structure, grid, power, SDC, rtl | pass | pass | signoff, r43 |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, f05017d |
| coverage | 90% of lines and branches | 99.4% of lines, 98.2% of branches | signoff coverage, f05017d |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist | make scan-sim, r10 |
| clock nets, reserved tracks, padding | from the routed database | clock layers 1,552, reserved tracks 54, padding passes | make rule-reports, r10 |
| reserved Metal5 tracks open in the abstract | no shape on or beside them | 332 shapes | make check-lef, r37 |

## Closed and open

Closed: the specification, the bit-exact reference model, the RTL with two
lanes, the self-checking testbench, the constraints of both modes, the flow
from synthesis to the GDS with an ECO stage, the hand-off views
(`make views`), the integration notes and the project's own checks, each
seen to fail on a bad input.

Open: most of the global-route overflow came from the placer, which in
fence mode took the SRAMs for free space and left 9% of the cells on them
for legalization to pack along the pin edges; with the SRAMs in the fences
(commit 811b9ca) 644 remain, at the rows' west edge, whose band S and band
M segments are short of tracks (specification, Floorplan, Wire demand). No
release has yet routed that placement, so the routed slack, antennas, LVS
shorts and DRC stand at run r43's figures. The tree stage loses about
0.85 ns against placement, and the SRAM clock buffers of run r47 have not
yet been through sign-off. No release's sign-off command has reached a
verdict inside its session.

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
and the scan shift simulation, each with its bad input. Release run r43 took
4 h 30 min at 8 threads to its GDS, 3 h of it in detailed routing, and
its sign-off command had not finished DRC after another hour and a half.
Detailed routing stops after two iterations while global routing overflows
(`DROUTE_END_ITER`, default 1) and repairs no antennas (`ANTENNA_ROUNDS`,
default 0). The ECO stage runs only on a route with at most
`ECO_MAX_MARKERS` markers (default 1,000). Stage figures in `runs/` name
their thread count (`NUM_CORES`), since results repeat exactly only at a
fixed one.

`make views` gathers the GDS, the abstract LEF, Liberty for the slow,
typical and fast corners, the netlist with and without supplies, the SPEF
and the SDC of both modes in `build/flow/views/handoff`. Other targets:
`make early`, `make check-floorplan`, `make count-crossings`,
`make engine-unit`, `make power-sources`, `make congestion-map`.
