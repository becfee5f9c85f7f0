# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![placed layout](runs/r06_placed.png)

The block is not signed off. The RTL passes every bench run and every
function check of the sign-off command, and fits its size ceiling. The flow
reaches a routed database and a GDS (run r09, on an earlier RTL), which the
sign-off command judged whole: timing and routing are open (see Status).

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | signoff bench, commit c73b08b |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | signoff bench, commit c73b08b |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | signoff bench, commit c73b08b |
| synthesized size | 1.5 times the planned 62,000 cells at most | 91,442 logic cells (passes) | signoff size, commit f3cb28b |
| main clock, slow corner, after placement | WNS no worse than -0.36 ns at 7.142 ns | -1.506 ns, TNS -87.5 ns (open) | r07, commit f3cb28b |
| main clock, slow corner, after the clock tree | no negative slack at sign-off | -3.393 ns, TNS -1,153 ns, hold +0.030 ns | r06 |
| global route overflow | none | 22,879 (r06); 4,120 with the reworked floorplan, before the clock tree | r06; r08, commit fdda0d1 |
| detailed routing | no router marker | 77,667 markers after two iterations | r09 |
| sign-off timing of the routed database | no negative slack | setup -11.092 ns (slow), hold -0.126 ns (fast), recovery -1.676 ns | r09, RTL of commit c73b08b |
| utilization at the outline | 52% | 52.0% at floorplan, 59.3% placed | r06 |
| band density after placement | about 60% at most | T 56.7, M 50.5, S 17.3, spine 41.4% | r06 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20; the three survivors cannot reach a port (specification, Verification) | signoff mutants, commit 49b123c |
| coverage | 90% of lines and branches | passed | signoff coverage, commit 849bf2c |
| gate-level bench on the synthesized netlist | every run from every start | passed | signoff gatesim, r06 |
| gate-level bench, equivalence, structure, crossings, placement, macros, grid, power, SDC checks on the final database | pass | passed | signoff, r09 |
| static IR drop | 3% per rail | 0.356% (4.277 mV), power 122.5 mW | signoff ir, r09 |
| scan shift through every chain | every bit of all nine chains | passed on the final netlist | make scan-sim, r09 |
| clock nets, reserved tracks, padding reports | from the routed database | clock layers fail (1,571, mostly short Metal3 and Metal2 detours of tree nets, and the root net on TopMetal1), reserved tracks fail (85 jogs), padding passes | make rule-reports, r09 |

## Status

Closed: the specification, the bit-exact reference model with its accuracy
tests, the full RTL (two lanes, 91,442 synthesized cells), the
self-checking testbench with eleven runs, constraints for the `func` and
`shift` modes, and the flow through synthesis, floorplan, power grid, yield
rules, scan insertion, placement, the clock tree, global and detailed
routing, fill, the final views and the GDS, and `make signoff`.
The project's own checks (scan shift simulation through all nine chains,
the four-state check of control outputs after reset, and the three rule
reports) run and fail on their bad inputs.

Open:

- Timing. After placement (run r07) the term store's read context to the
  lanes' b operand sum misses by 1.51 ns and the pass start to the lanes'
  SRAM read enables by 1.48 ns, both over long wires; the beamformer by
  0.95 ns. The update loop has no spare cycle for another register
  (specification, Schedule).
- Routing congestion over and beside the western SRAM column (run r06,
  22,879 overflow, D8). Fencing capture's buffer logic with its SRAM slices
  and lowering the Metal2 and Metal3 adjustments leaves 4,120 (run r08);
  the rest comes from band M's logic drawn west of its SRAM rows.
- The first routed database (run r09, RTL of commit c73b08b, bounded
  detailed routing) has 77,667 router markers and 607 antenna nets; tree
  nets detour on Metal3 and Metal2, the clock root net reached TopMetal1,
  and some Metal5 jogs cross reserved tracks. Its GDS and sign-off report exist; DRC, LVS and IR are in
  `signoff/pending` with their state.
- The SRAM clock pins lead their registers by 0.85 ns, short of the
  0.90 ns that the specification derives; hold repair covers the rest.
- Each open sign-off item is listed in `signoff/pending` with its figure.
  RTL freeze is not declared: the RTL still changes for timing.
- A strong user whose descriptor channel is wrong by 5% places a null on
  itself, because its own signal is in the covariance that forms its
  weights; the following users are still served (specification, Accuracy).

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
kit (`$PDK_ROOT`), and `signoff`, the project's sign-off command, which judges every result.

The test command, which CI runs:

    make ci

It runs the model tests, checks that the case files match their generator,
runs the engine's unit bench against the model's pass function, runs
`signoff` on the function checks (lock, design, bench, coverage,
mutants), takes the flow through global placement, runs
`signoff run --early` on the placed database, and runs the floorplan and
scan check together with its bad-input demonstration.

`make signoff` builds the GDS from a clean checkout (stages `place`, `cts`,
`grt`, `route`, `final`, `gds`, each rerun only when its inputs' content
changes), runs `signoff run signoff/imbabura_sic.toml` on every check in
both modes at both corners, and then the project's own checks: the IR feed
points against the final database, the three rule reports and their bad
input (`make rule-reports`, `rule-reports-fails`), the four-state check on
the RTL and the synthesized netlist (`make xsim`), and the scan shift
simulation through every chain with its bad input (`make scan-sim`,
`scan-sim-fails`, 10 to 15 minutes). A whole run takes hours.
`DROUTE_END_ITER` bounds the detailed router's iterations.

Other targets: `make early`, `make check-floorplan`, `make engine-unit`,
`make power-sources`.
