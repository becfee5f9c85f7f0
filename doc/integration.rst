Integration notes
=================

Imbabura-SIC is delivered as a flat hard block for the gateway chip, one
instance for each feed polarization. This note gives what the chip needs to
place, supply, clock and time it. Ports, registers and protocols are in the
interface description.

Views
-----

The hand-off views are the GDS, the LEF, Liberty for the slow, typical and
fast corners, the final netlist, the SPEF and the SDC of each mode, all
built by ``make`` from the final database (``make views`` for the LEF,
Liberty and SDC). The Liberty of each corner is written in an OpenROAD
session of its own, from the ``func`` constraints without driving cells,
so that the fast view does not carry the slow clock-to-output times. The
SPEF comes from the kit's nominal extraction rules and serves every
corner. The present views come from a layout whose detailed routing was
stopped with router markers left (run r10), so they serve trial
integration only.

Placement and pins
------------------

The snapshot and descriptor pins are on the west edge, for the acquisition
block that abuts there. The symbol pins are on the east edge, facing the
demodulator across a routing channel. The register port, scan, clocks and
resets are on the south edge, with ``clk`` below the gap between the SRAM
columns. Pins are on Metal3 on the east and west edges and on Metal2 on the
south edge, except ``clk``, which is on Metal4.

Routing over the block
----------------------

Every fourth Metal5 track, counted from the block's lower edge on the
0.42 um grid, is left empty across the whole block for the chip's wiring.
TopMetal2 is not used by the block. The block's own wiring uses Metal1 to
TopMetal1.

Supply
------

The block's supply pins are its TopMetal1 straps, VDD and VSS, 6.0 um wide
and 100.8 um apart for each net, running north to south. The chip feeds
them from horizontal TopMetal2 straps, VDD and VSS each at a 201.6 um
pitch, with vias at every crossing. Those crossings are the sources of the
block's IR analysis. The block's static drop is limited to 3% of the supply
on each of VDD and VSS, and the chip's own drop to the block's pins adds to
it, so the chip's grid must be budgeted on top of that share.

Clocks and resets
-----------------

``clk`` runs at 140 MHz and ``clk_reg`` at 50 MHz, asynchronous to each
other. Both resets are asserted asynchronously and released inside the
block through synchronizers. The block's port budgets count from the mean
clock arrival at its port registers, so the chip must time the block's
ports against its Liberty view with propagated clocks. In scan shift both
clocks run at 20 MHz, ``scan_en`` and ``test_mode`` are high, and the nine
chains run from ``scan_in`` to ``scan_out`` (chains 0 to 7 on ``clk``,
chain 8 on ``clk_reg``).
