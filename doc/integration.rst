Integration notes
=================

Imbabura-SIC is delivered as a flat hard block for the gateway chip, which
carries two instances of it, one for each feed polarization. The block is
2451.84 um wide and 1644.30 um tall, with its core from (15.36, 15.12) to
(2436.48, 1629.18) um. Coordinates in this note are in micrometres from the
block's lower-left corner. Ports, registers and protocols are specified in
the interface description, and the arithmetic in the specification.

Two instances
-------------

Each instance has its own ports, registers, SRAMs, scan chains and supply
straps, and the two share no signal inside the block. Each takes the
snapshots and descriptors of its own polarization from the acquisition
block on its west edge and sends its own symbol stream east, and each is
controlled through its own register port. The chip can clock both instances
from the same ``clk`` and ``clk_reg`` sources, since neither assumes any
phase relation to the other, and can drive their resets and test controls
together or apart. Because the two instances draw their supply from the
same TopMetal2 grid of the chip, the chip's own drop must be computed with
both of them running (see Supply).

Views
-----

``make views`` builds every hand-off view from the final database into
``build/flow/views/handoff`` and lists them. It took nine minutes at two
threads on the present database. None of the views is committed.

==========================  ==================================================
file                        content
==========================  ==================================================
``imbabura_sic.gds``        layout, streamed from the final DEF with the
                            kit's cell and SRAM layouts
``imbabura_sic.lef``        abstract with pins, obstructions and the reserved
                            Metal5 tracks left open
``imbabura_sic_slow.lib``   timing model at 1.08 V and 125 C
``imbabura_sic_typ.lib``    timing model at 1.20 V and 25 C
``imbabura_sic_fast.lib``   timing model at 1.32 V and -40 C (SRAMs at -55 C,
                            the kit's nearest view)
``imbabura_sic.v``          final netlist without supply connections
``imbabura_sic_pg.v``       final netlist with ``VDD`` and ``VSS``
``imbabura_sic.spef``       parasitics of the whole block
``imbabura_sic_func.sdc``   constraints of the ``func`` mode
``imbabura_sic_shift.sdc``  constraints of the ``shift`` mode
==========================  ==================================================

Each timing model is written by ``write_timing_model`` in an OpenROAD
session of its own, because a session with several corners loaded gives the
fast model the slow clock-to-output times, which would hide hold misses at
the chip. The models and both SDC files are written with propagated clocks
and without the inputs' driving cell, since the chip times its own drivers
and a driving cell in the block's constraints would be counted again in
every arc of the model.

The timing models and the SPEF are estimates. The SPEF comes from the kit's
nominal extraction rules, and that one file serves every corner, so the
slow and fast models carry nominal wire parasitics. The three models were
read back by OpenSTA without error, but none of them has yet been compared
with flat timing of the block at its corner. They are not yet checked.
Release 1.2 takes its views from the final database of release run r87
(commit 2f44aee), which holds both mends of the RTL: back-to-back four-user
windows at one snapshot per 80 cycles keep their weights, and a negative
denominator whose carry-save rows end in 15 zero bits is formed in full.
The sign-off command passed every check on that database, with setup met at
the slow corner by 0.003 ns and hold at the fast corner by 0.060 ns, no
antenna, no router marker, and DRC and LVS of its GDS clean. The block is
not signed off, because the project's own clock-layers check fails on that
database (1,577 pieces of clock wire on Metal2 and Metal3). The setup
margin inside the block is thin; the ports' budgets are those of the
constraints, and the worst paths are inside the inverse engine, away from
the ports. Each timing model is written in a session with its corner alone
loaded. Release 1.2 replaces release 1.1 (commit f0f5a71), which missed
setup by 0.394 ns and left one antenna, and release 1.0 (commit acc8bfa),
whose RTL predates the mends.

Pins
----

Signal pins are on the west, east and south edges, and none is on the north
edge. West and east pins are 1.00 by 0.20 um on Metal3, and south pins 0.20
by 1.00 um on Metal2, except ``clk``, which is 0.40 by 1.00 um on Metal4.
The table gives the groups in the present LEF, with the centre of the first
and the last pin of each range. The pin order within the west edge can
still change, and the positions must then be taken from the LEF of the
views in use.

=======  ================================  ==========  =================================
edge     pins, in order                    layer       position (um)
=======  ================================  ==========  =================================
west     ``snap_data[0]`` to ``[191]``     Metal3      y = 7.14 to 1366.68
west     ``snap_valid``                    Metal3      y = 1373.82
west     ``desc_data[0]`` to ``[35]``      Metal3      y = 1380.96 to 1630.02
west     ``desc_valid``                    Metal3      y = 1637.16
east     ``sym_data[0]`` to ``[39]``       Metal3      y = 325.50 to 597.66
east     ``sym_valid``                     Metal3      y = 604.38
south    ``reg_ack``                       Metal2      x = 47.04
south    ``reg_addr[0]`` to ``[7]``        Metal2      x = 78.72 to 300.96
south    ``reg_rdata[0]`` to ``[31]``      Metal2      x = 332.64 to 1316.16
south    ``reg_req``                       Metal2      x = 1347.84
south    ``reg_wdata[0]`` to ``[31]``      Metal2      x = 1379.52 to 2028.96
south    ``clk``                           Metal4      x = 1611.84
south    ``reg_write``, ``scan_en``        Metal2      x = 2045.28, 2061.60
south    ``scan_in[0]`` to ``[8]``         Metal2      x = 2077.92 to 2208.48
south    ``scan_out[0]`` to ``[8]``        Metal2      x = 2224.80 to 2354.88
south    ``test_mode``, ``rst_n``,         Metal2      x = 2371.20, 2387.52, 2403.84,
         ``rst_reg_n``, ``clk_reg``                    2420.16
=======  ================================  ==========  =================================

West and east pins stand about 7.1 um apart (6.72 and 7.14 um in turn).
``clk`` lies under the 80 um gap between the two SRAM columns, between
``reg_wdata`` pins. The west pins face the acquisition block, which abuts
there, and the east pins face the demodulator across a routing channel.

Routing over the block
----------------------

The abstract closes Metal1 to Metal4 and TopMetal1 over the whole block.
Metal5 is closed too, except along every fourth Metal5 track, which is kept
for the chip's wiring. These reserved tracks lie at ``y = 1.68 k`` um from
the block's lower edge (``k`` = 0 to 978), on the 0.42 um grid of the kit's
Metal5 tracks. Each is a 0.20 um wire. The Metal5 obstruction between two
reserved tracks ends 0.34 um from each track's centre, half a wire plus the
0.24 um that the kit requires beside a shape wider than 0.39 um. The
block's own wires on the neighbouring tracks stand 0.22 um from a reserved
wire, which the 0.21 um spacing of narrow wires allows. The block must be
placed with its lower edge on one of the chip's Metal5 tracks, so that the
reserved tracks fall on the chip's tracks.

Nothing of the block is on TopVia2 or TopMetal2, which belong to the chip.

A block shape that lies on a reserved track, or too close to its wire,
stays in the abstract as an obstruction of its own, so that the chip never
routes into it. The present database has 332 such shapes: 89 signal jogs
across reserved tracks and 243 TopVia1 landing pads on the neighbouring
tracks, 0.01 um from a reserved wire. Those tracks are open to the chip
only where these shapes are not.

``make check-lef`` reads the abstract against the kit's technology LEF. It
fails on a Metal5 obstruction or pin too close to a reserved wire and on
anything on TopMetal2, and on the present abstract it lists each of the
332 shapes. ``make check-lef-fails`` adds one obstruction across the
reserved track at y = 504.0 um to a copy of the abstract and requires that
the check names it.

Supply
------

The block's supply pins are its TopMetal1 straps, 6.0 um wide and running
north to south from y = 14.90 to 1629.40 um. There are 24 of each net, at a
pitch of 100.8 um:

=======  ==================================
net      strap centres (um)
=======  ==================================
``VDD``  x = 85.76 + 100.8 n, n = 0 to 23
``VSS``  x = 35.36 + 100.8 n, n = 0 to 23
=======  ==================================

The chip feeds them from horizontal TopMetal2 straps, each net at a 201.6
um pitch, ``VDD`` at y = 100.8 + 201.6 n and ``VSS`` at y = 201.6 + 201.6 n
(n = 0 to 7), with vias at every crossing with a TopMetal1 strap of the
same net. These 192 crossings of each net are the sources of the block's IR
analysis (``make power-sources``).

The block's static drop from those crossings to its cells is limited to 3%
of the supply on each of ``VDD`` and ``VSS``. It was 0.45% on the worse
rail in release run r87. The chip's own drop from its supply to the
crossings adds to the block's, so the chip must budget its grid on top of
the 3% that the block may take.

Clocks and resets
-----------------

``clk`` runs at 140 MHz and ``clk_reg`` at 50 MHz, asynchronous to each
other. Each enters the block on its pin and is distributed by the block's
own tree. The arcs of the timing models include the block's insertion delay
from the pin to its port registers, which the chip's tree must allow for.
The SRAM clock pins are fed from a branch ahead of the register leaves and
clocked about 1.0 ns before the registers around them (specification,
Memories). That lead is inside the block and is not seen at its pins.

Both resets are active low, assert asynchronously and are released inside
the block through two-flop synchronizers. The chip need not synchronize
their release. Either reset must stay low for at least two ``clk_reg``
periods (40 ns at 50 MHz). The block
bounds the path from each reset pin to its flops at one ``clk`` period.
While ``rst_n`` is low the block accepts no snapshot or descriptor and
presents no symbol.

Port budgets
------------

The budgets are those of the specification's Constraints section. An input
or output delay is the time that the chip may use outside the block. It
counts from the mean clock arrival at the block's registers, not from the
clock pin, so the chip must time the block's ports against the timing
models with propagated clocks.

==========================  ===========  ========================================
ports                       clock        budget in ``func``
==========================  ===========  ========================================
``snap_*``, ``desc_*``      ``clk``      input 2.9 ns
``sym_*``                   ``clk``      output 3.2 ns into 20 fF
``reg_*``                   ``clk_reg``  input and output 9 ns, outputs 10 fF
``scan_en``, ``test_mode``  ``clk``      input 2.9 ns, held at 0
``scan_in``, ``scan_out``   ``clk``,     input 2.9 ns, output 3.2 ns into 10 fF
                            ``clk_reg``
                            for chain 8
``rst_n``, ``rst_reg_n``    none         asynchronous
==========================  ===========  ========================================

The setup uncertainty is 0.2 ns and the hold uncertainty 0.05 ns, with 5%
early and late derates on cells and nets. The minimum input and output
delay is 0 ns. In ``shift`` every port but the clocks and resets has 10 ns
in and out, a fifth of the 50 ns shift period on each side.

Scan and modes
--------------

The block has two modes. In ``func``, ``scan_en`` and ``test_mode`` are
held at 0. In ``shift``, both are held at 1, both clocks run at 50 ns (20
MHz), the clock gates are open, ``test_mode`` bypasses the reset
synchronizers and both resets are held inactive. The nine chains run from
``scan_in[i]`` to ``scan_out[i]``:

=========  ============  =====================================================
chains     clock         flops
=========  ============  =====================================================
0 to 7     ``clk``       every scan flop on ``clk``, in eight equal parts by
                         location
8          ``clk_reg``   every scan flop on ``clk_reg``
=========  ============  =====================================================

A chain never ends on a synchronizer's first stage.

SRAMs
-----

The block contains ten single-port SRAMs of the kit, six
``RM_IHPSG13_1P_256x64_c2_bm_bist`` and four
``RM_IHPSG13_1P_64x64_c2_bm_bist``, placed flush with the east edge of the
core in five rows of two. They block Metal1 to Metal4 over their area,
which the abstract closes anyway. Their BIST inputs are tied inactive in
the block, their bit masks and ``A_DLY`` are tied high, and they are on no
scan chain. The chip therefore cannot test them through the block's pins.
The GDS contains the kit's SRAM layouts.