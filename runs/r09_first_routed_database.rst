r09: first routed database, GDS and sign-off run
================================================

The global-route database of run r06 (RTL of commit c73b08b) taken to a
routed database, the final views and the GDS, and judged by the whole
sign-off command, to see every check run once however dirty the layout.
The stages were run by hand with ten threads: global routing again without
antenna repair (``ANTENNA_ROUNDS=0``), detailed routing bounded to two
iterations (``DROUTE_END_ITER=1``, 73 minutes), the final stage (fill,
views and extraction, 2 minutes) and the GDS (``make build/flow/final.gds``,
16 seconds). The RTL has changed since (run r07), so this layout is not
the present design.

Detailed routing::

   [INFO DRT-0199]   Number of violations = 86099.    (iteration 0, 36 minutes)
   [INFO DRT-0199]   Number of violations = 77667.    (iteration 1)
   [INFO ANT-0002] Found 607 net violations.
   [INFO ANT-0001] Found 716 pin violations.

The markers follow the global route's overflow (22,879, run r06) over the
western SRAM column; the router cannot clear them in a bounded number of
iterations, and the floorplan of run r08 is the fix.

Timing of the flow's final stage, with its own extraction::

   worst slack max -9.319
   worst slack min 0.098
   tns max -3024.535

Project checks on the final database (``make rule-reports``,
``make rule-reports-fails``):

======================  ========================================================
report                  result
======================  ========================================================
clock layers            fails: 1,571 violations on the 1,121 tree nets above
                        the leaves: 1,114 Metal3 and 406 Metal2 segments
                        (median 3.4 um, longest 35 um) where the router
                        detoured or reached buffer pins in the congested
                        region, 51 TopMetal1 segments on the root net ``clk``,
                        which the database types as a signal, and 34 vias.
reserved tracks         fails: 85 shapes, all short signal jogs on Metal5 that
                        cross a reserved track, left among the router's
                        markers.
padding                 passes: 0 cells in another cell's padding (16,017
                        padded cells, 379,541 fill cells).
bad inputs              all three reports fail on the doctored copy.
======================  ========================================================

Sign-off (``signoff run signoff/imbabura_sic.toml``, every check but the
decks in one run, DRC and LVS in another):

======================  ========================================================
check                   result
======================  ========================================================
lock, design, bench,    pass
coverage, mutants,
size
gatesim                 passes on the synthesized and the final netlist, every
                        run from every start
equiv, structure,       pass on the final netlist (scan held off; the unused
crossings               ports listed under ``[[allow]]``)
placement, macros,      pass
grid
power, corners, sdc,    pass
constrained,
exceptions
slack                   setup -11.092 ns at the slow corner (3,395 of 22,909
                        endpoints; beamformer ``element`` to ``operand_ab``),
                        -3.484 ns at the typical corner; hold -0.126 ns at the
                        fast corner (62 endpoints, scan inputs of the
                        descriptor store and canceller); recovery -1.676 ns
clocks                  clock-pin slew 229 ps at the typical corner on five
                        pins of the ``clk_reg`` reset synchronizers (limit
                        150 ps)
rtl                     fails as expected: the layout is older than the RTL
                        (2,132 registers differ)
ir                      passes: 4.277 mV, 0.356% of the supply, fed at the
                        192 VDD and 195 VSS crossings with the chip's
                        TopMetal2 straps; power 122.5 mW on the workload run
                        (clock 41.8 mW, macros 10.2 mW)
routing                 fails: 12,479 Metal2, 2,712 Metal4, 1,604 Metal5 and
                        590 Metal3 spacing markers, cut shorts on every via
                        layer, as the router left them
antenna                 fails: 607 nets (repair left out)
parasitics              fails: one net, ``u_inverse_engine/v[245]``, is open
drc                     not finished: the deck run was still going after more than
                        75 minutes and was stopped
lvs                     fails: 1,670 shorts, where the router's markers left
                        wires touching (16 minutes; the SRAMs are black boxes)
electrical              fails: 850 pins over the slew limit and 324 over the
                        capacitance limit at the slow corner, on detoured
                        nets (worst: SRAM read registers driving 776 fF)
======================  ========================================================

Project checks: the scan shift simulation passes through all nine chains
of the final netlist (1,379 to 1,380 flops on ``clk``, 41 on ``clk_reg``,
no error, ``make scan-sim``), and the four-state check passes on the RTL.
