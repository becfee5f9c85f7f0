# Imbabura-SIC

Imbabura-SIC is the spatial-filtering successive-interference-cancellation
receiver block of the satellite IoT gateway, on IHP SG13G2 at 140 MHz. It
captures windows of 256 snapshots from an 8-element feed into SRAM, builds
the inverse of the element covariance by rank-one updates while a window is
captured, and then separates up to four users of the window one after
another: MMSE beamforming, hard decisions, cancellation from the stored
window, and a downdate and correction of the inverse before the next user.
It is delivered flat, with ten SRAMs, scan and clock gating.

![placed layout](runs/r04_placed.png)

The block is not signed off. The RTL passes every bench run and the flow
reaches detailed placement, but the design is over three times its
planned size and misses timing at placement (see Status).

## Targets

| target | limit | measured | run |
| --- | --- | --- | --- |
| update loop (`FIGURE update_cycles`) | at most 72 cycles | 71 | bench workload, commit c83fc4a |
| first symbol after a window's last snapshot, constant | at most 600 cycles | 384 in every window | bench workload, commit c83fc4a |
| last symbol after a window's last snapshot | at most 20,480 cycles | 10,872 | bench workload, commit c83fc4a |
| main clock, slow corner, after placement | WNS no worse than -0.36 ns at 7.142 ns | -8.655 ns (TNS -1,574 ns) | r04, commit 8bf9732 |
| planned size | about 31,000 cells, ceiling 62,000 | 101,529 cells synthesized | r03, commit 10fa975 |
| utilization at the outline | 52% | 52.0% at floorplan, 59.8% placed | r04 |
| band density after placement | about 60% at most | T 58.3, M 51.6, S 16.8, spine 41.3% | r04 |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff mutants, commit 62c941c |
| coverage | 90% of lines and branches | passed | signoff coverage, commit 0c8b88c |
| static IR drop | 3% per rail | not run | |
| clock nets, reserved tracks, padding reports | from the routed database | not run | |

## Status

Closed: the specification, the bit-exact reference model with its accuracy
tests, the full RTL (two lanes), the self-checking testbench with eleven runs,
constraints for the `func` and `shift` modes, and the flow through
synthesis, floorplan, power grid, yield rules, scan insertion and placement.

Open: the synthesized size (the inverse engine alone is 76,398 cells
against a plan of 19,000), timing at placement (the beamformer's
pre-add and product in one cycle, and the last carry-propagate adds of the
engine and canceller, run r04), the clock tree, routing,
GDS, power and IR, and the rule reports. Each open sign-off item is listed
in `signoff/pending` with its figure. A strong user whose descriptor channel
is wrong by 5% places a null on itself, because its own signal is in the
covariance that forms its weights; the following users are still served
(see the specification, section Accuracy).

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
KLayout, Python 3 with NumPy and pytest, the IHP SG13G2 kit (`$PDK_ROOT`),
and `signoff`, the project's sign-off command, which judges every result.

The test command, which CI runs:

    make ci

It runs the model tests, checks that the case files match their generator,
runs the engine's unit bench against the model's pass function, runs
`signoff` on the function checks (lock, design, bench, coverage,
mutants), takes the flow through global placement, runs
`signoff run --early` on the placed database, and runs the floorplan and
scan check together with its bad-input demonstration.

Other targets: `make place` (flow through detailed placement),
`make early`, `make check-floorplan`, `make engine-unit`.
