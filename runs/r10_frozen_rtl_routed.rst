r10: the frozen RTL, placed, routed and judged by sign-off
==========================================================

The RTL of commit 2691483 (the frozen RTL) through every stage on the
floorplan of run r08, with ``NUM_CORES=8``: ``make grt`` from synthesis on
commit 998088e, the clock-tree stage again on commit 088732a, the
global-route stage on commit 7e19408, detailed routing on commit aa88d86,
and the final stage, the GDS and the views on commit 0bd0934. Each stage
was rerun only where its own script changed, and the stage sums in the
build match the scripts of commit fb83ef3. The clock-tree stage was run
from a copy of its script that wrote to another folder, with the same
commands and thread count.

Synthesis and outline
---------------------

=================  ========  ============
unit               cells     area um2
=================  ========  ============
inverse engine     64,722    813,103
beamformer         11,362    155,656
canceller          8,724     137,526
descriptor store   3,038     102,730
capture            2,714     46,392
sequencer          614       8,934
register port      329       6,356
logic              91,504    1,270,704
SRAMs              10        761,040
=================  ========  ============

The RTL is frozen with this run, and its outline follows from this
synthesis: at 52% the core is 2421.12 by 1614.06 um and the die 2451.84 by
1644.30 um::

   [INFO IFP-0102] Core area:                      3907832.947 um^2
   [INFO IFP-0103] Total instances area:           2031743.891 um^2
   [INFO IFP-0104] Effective utilization:                0.520

Placement
---------

The placement stage now takes out only the top level's ``rebuffer``
chains, as the first placement of run r06 did. Taking out the chains inside
the units as well had cost about 1 ns there, and run r08 had done so::

   top-level rebuffer cells after the first repair: 261
   worst slack max -1.755
   tns max -114.709
   Design area 2328709 um^2 60% utilization.

The floorplan check passes, with band densities of 57.2% (T), 51.5% (M),
19.6% (S) and 40.7% (spine), and 59.6% of the core covered.

.. image:: r10_placed.png
   :width: 600

Clock tree
----------

Three changes came from reading the reports of runs r06 and r09:

- The reset distribution. Fanout repair had built the reset nets from
  ``sg13g2_buf_1``, whose stages took up to 1.4 ns, and recovery failed by
  0.87 ns at global route in run r06 and by 1.676 ns at sign-off in run
  r09. The 132 buffers between the reset synchronizers and the ``RESET_B``
  pins are now resized to ``sg13g2_buf_4`` (128 of them) before the tree.
  Resizing them after the first parasitics estimate stopped the stage with
  ``EST-0104 inconsistent parasitics state``, so it comes first.
- Series chains. The worst placed path held eleven ``rebuffer`` cells in a
  row, each driving one load, 2.0 ns in all. The 290 ``rebuffer`` cells
  that drive a single load are taken out after the tree, and the setup
  repair that follows buffers again where a wire needs it. The same stage
  without this step started its setup repair at -3.003 ns and had not ended
  after 20 minutes, when it was stopped. With it the stage took 8 minutes.
- The SRAM clock branches are chosen from buffers that arrive 1.0 to 1.3 ns
  before the registers' mean, not within 0.2 ns of 1.0 ns, since run r09
  measured 0.85 ns.

==========  ==========  ======  ========  ========  ========
clock       sinks       count   min ns    mean ns   max ns
==========  ==========  ======  ========  ========  ========
clk         registers   11,168  1.810     3.061     3.449
clk         memories    10      1.810     1.971     2.173
clk_reg     registers   41      1.492     1.535     1.804
==========  ==========  ======  ========  ========  ========

The SRAM clock pins lead the registers' mean by 0.89 to 1.25 ns, so the
latest of them is still 0.01 ns short of the 0.90 ns that the specification
derives. Some branch buffers lie up to 865 um from their SRAM, because only
27 buffers arrive early enough. The earliest registers (1.810 ns) share a
leaf buffer with four SRAMs.

After the tree and repair (712 hold buffers)::

   worst slack max -1.915
   worst slack min 0.025
   tns max -330.172
   Design area 2485910 um^2 64% utilization.

Recovery is met by 1.494 ns. Two variants of the stage were run beside it
and not kept: repair on every violating endpoint (-1.806 ns, TNS -318.9 ns,
taken up in run r12) and ``repair_clock_nets -max_wire_length 800``
(-1.949 ns, and the latest SRAM lead fell to 0.81 ns).

A ``clk_reg`` leaf net joins five registers of the register port from
x = 819 to 2,392 um, 0.27 pF of wire, and gives their clock pins 0.52 ns
of slew at the slow corner.

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          436379        269622           61.79%             1 /  8 / 1011
   Metal3          693333        476304           68.70%             3 /  1 / 776
   Metal4          716334        301092           42.03%             1 /  9 / 2761
   Metal5          575098        242344           42.14%             5 /  2 / 1762
   TopMetal1       141960         23006           16.21%             1 /  4 / 636
   Total          2563104       1312368           51.20%            11 / 24 / 6946

.. image:: r10_congestion.png
   :width: 600

The overflow is 6,946, against 22,879 in run r06 at the same stage. Shared
among the nets that the congestion report names, it falls in four places:

=================================================  ========  ==================================
place                                              overflow  main nets
=================================================  ========  ==================================
west end of the western SRAM column, x 780 to      1,645     canceller 214, capture's write
900 um, from band S to band M (horizontal)                   data 207, read data 202, wrapper
                                                             178, other 166
band M, 40 to 120 um above row 2 (vertical)        1,693     beamformer, its product trees
band T, 100 to 180 um below ``u_inv_x1``           1,636     lane 1 463, term store 462
(vertical)
rows 3 and 4, x 900 to 1,300 um (vertical)         850       beamformer 256, weights 163,
                                                             engine commands 71
=================================================  ========  ==================================

The west end carries capture's data path. Its read-data select and the
write-data drivers are fenced with their SRAM slices, but they sit at the
spine edge of band M's western strip (x about 260 um), pulled there by the
input register and the selects in the spine, while the read registers and
the write-data repeaters sit at the SRAM pins (x 900 to 1,080 um). Each
buffer bit therefore crosses about 700 um of band M's strip and the west end
of the SRAM rows. The weights and the engine's commands to the beamformer
cross rows 3 and 4 on TopMetal1, the only vertical layer over the SRAMs.
The gap between the SRAM columns carries little (D8).

Antenna repair at global route inserted 436 diodes, and its incremental
reroute of 29,779 nets had run 26 minutes, five times the global route,
when it was stopped. The global-route stage now leaves diodes to the
detailed-routing stage. Its timing report still used ideal clocks with the
memories' early latency (WNS -7.598 ns, mostly nets that detour around the
congestion, up to 0.6 pF), so it is not used here.

Detailed routing
----------------

The first detailed route ran with a bound of ten iterations. It was
stopped after the second, because the markers barely fell and each
iteration took about 25 minutes with 8 threads::

   [INFO DRT-0199]   Number of violations = 93375.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 88928.     (iteration 1)

The stage now stops after two iterations and leaves antennas while global
routing overflows, and was run again so (``make route NUM_CORES=8``, 69
minutes, with the same counts)::

   Total wire length = 9631334 um.
   Total number of vias = 918539.
   [INFO ANT-0002] Found 640 net violations.
   [INFO ANT-0001] Found 763 pin violations.

The final stage (fill, views, extraction with the kit's nominal rules, 2
minutes) times the layout with the tree's latency::

   worst slack max -9.042
   worst slack min -0.330
   tns max -2374.495

The worst endpoints are in the canceller (-9.04 ns), the beamformer
(-7.17 ns) and the lanes (-6.56 ns), on nets that detour around the
congestion.

Final stage and sign-off
------------------------

``signoff run signoff/imbabura_sic.toml`` was run on the final database in
three parts side by side, with their own output folders: every check but
the decks (16 minutes), LVS (14 minutes) and DRC (122 minutes). The project's checks ran
beside them (``make rule-reports``, ``rule-reports-fails``, ``scan-sim``,
``scan-sim-fails``).

::

   SIGNOFF FAIL imbabura_sic (not signed off): 20 passed; failed: parasitics;
   open: rtl, routing, antenna, slack, clocks, electrical, record;
   not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs

The one failure is the pending row of the parasitics check, which now
passes, and the row is removed. The same checks run again with the updated
pending list (21 minutes)::

   SIGNOFF PARTIAL imbabura_sic (not signed off): 21 passed; open: rtl, routing,
   antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt,
   levels, faults; not run: drc, lvs

======================  ========================================================
check                   result
======================  ========================================================
lock, design, bench,    pass
coverage, mutants,
size
gatesim                 passes on the synthesized and the final netlist, every
                        run from every start
equiv, structure,       pass on the final netlist
crossings
placement, macros,      pass
grid, corners, sdc,
constrained,
exceptions, parasitics
power                   passes: 125.7 mW on the workload run at the typical
                        corner
ir                      passes: 0.265% on VDD (3.18 mV) and 0.320% on VSS
                        (3.84 mV), fed at the 192 crossings of each net with
                        the chip's straps
slack                   setup -10.769 ns at the slow corner (2,918 of 23,159
                        endpoints), -3.543 ns at the typical corner; hold
                        -0.271 ns at the fast corner (161 endpoints, scan
                        inputs in the term store); recovery met
clocks                  357 ps of slew at the typical corner on six clock
                        pins of ``u_inv_y1``'s read registers, against 150 ps
electrical              770 pins over the slew limit and 327 over the
                        capacitance limit at the slow corner, on detoured nets
routing                 35,351 rule violations in 21 classes, no open net
antenna                 640 nets
rtl                     fails: 122 registers differ, 1,760 more and
                        ``reg_rdata[24]`` and the engine's SRAM address pins
                        are not matched
lvs                     3,226 shorts; the other ten items pass
drc                     19,891 violations in 19 of 22 rules (122 minutes):
                        Metal2 spacing 11,842, PWell width between NWell
                        regions (NW.b1) 5,242, Metal4, Metal3 and Metal5
                        spacing 1,107, 745 and 624; density not checked
======================  ========================================================

The rtl check had failed on run r09 too, and that failure was put down to
the RTL changes since that layout. This layout is of the frozen RTL, so
that explanation does not hold. The check finds no partner for 159
registers of the RTL and 100 of the netlist, among them the lanes'
``phase`` and slot registers and the engine's ``apply``, and the registers
that differ are in their fan-out. Run on the synthesized netlist alone (a
copy of the configuration with the synthesis database as the layout), the
check gives 1,876 registers that differ; a synthesis with ``SYNTH_ARGS =
-nofsm`` gives the same figure, so FSM re-encoding is not the cause. One
clue is in the synthesized netlist: each lane has flops ``phase[1]`` and
``phase[2]``, and ``phase[2]`` is loaded from ``phase_next[0]``, where the
RTL's ``phase`` has bits 1 and 0, so the check can pair neither. The
gate-level bench passes on the final netlist and equiv passes between it
and the synthesized netlist, but neither proves the netlist equal to the
RTL. The cause is not yet found.

Project checks:

======================  ========================================================
check                   result
======================  ========================================================
scan shift              passes through all nine chains of the final netlist
                        (1,394 or 1,395 flops on ``clk``, 41 on ``clk_reg``);
                        the doctored netlist fails
clock layers            fails: 1,552 violations, 1,070 Metal3 and 422 Metal2
                        segments (median 3.4 um, longest 220 um), 20 TopMetal1
                        segments and 40 vias
reserved tracks         fails: 54 signal jogs on reserved Metal5 tracks
padding                 passes: no cell in another cell's padding (15,430
                        padded cells, 380,675 fill cells)
bad inputs              all three reports fail on the doctored copy
======================  ========================================================

``make views`` wrote the timing models of the three corners, the abstract
LEF and the SDC of both modes from this database.

What failed or was not checked
------------------------------

The first detailed route (ten iterations) was stopped. The antenna repair
at global route was stopped. Antennas were not repaired. The hold misses
were not repaired after routing. Nothing in this run was signed off.
