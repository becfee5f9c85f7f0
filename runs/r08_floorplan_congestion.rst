r08: floorplan against the global-route congestion
===================================================

``make place NUM_CORES=3`` on commit 6af3ed0 (RTL as in run r06), then two
global routes of the placed database with the commands of the global-route
stage (its routing layers, leaf clock nets as signals, ``global_route
-congestion_iterations 10 -critical_nets_percentage 10 -allow_congestion``)
but without the clock tree. The first used the stage's layer adjustments of
commit 6af3ed0 and the second those of commit fdda0d1. Detailed routing
was not run.

Cause
-----

The congestion report of run r06 lists 11,654 congested tiles with 22,715
overflow, of which 21,439 lies over the western SRAM column (x 780 to
1,564 um).
Sharing each tile's overflow among the nets that the report names for it
gives these classes:

=====================================  ==========  ========
nets                                   horizontal  vertical
=====================================  ==========  ========
capture's buffer nets and selects      5,606       260
inverse engine                         2,873       3,598
beamformer                             1,578       3,740
``weights_vec``, engine to beamformer  151         1,287
canceller                              535         13
=====================================  ==========  ========

Over rows 1 and 2 the horizontal overflow is almost only capture's
(x 800 to 900 um: 469 read data, 189 wrapper and 180 write data of 1,141).
Capture's write and read selects were fenced into the spine with the rest
of capture. Each buffer bit therefore ran from its SRAM pin, which can be
anywhere along the 784 um edge of either column, to the spine and back
to band M, and over rows 1 and 2 only Metal5 carries it. The vertical
overflow over rows 3 and 4 (2,734) is the weights and the beamformer's
own nets crossing from band T on TopMetal1.

Fix
---

The floorplan finds capture's cells that share a net with a buffer SRAM
or its read register and fences them with that slice: 660 cells into
band M (slices 0 and 1) and 320 into band S (slice 2). The spine narrows
from 255.8 to 244.3 um. Rows, orientations, the gap, pins and band heights
are unchanged (T 763.8, M 294.7, S 60.0 um), and legalization placed every
cell. After detailed placement WNS is -3.089 ns and TNS -604.6 ns. The
floorplan check passes on the placed database, with band densities of
56.8% (T), 50.8% (M), 19.8% (S) and 40.9% (spine).

The first global route, with the old adjustments (Metal2 0.65, Metal3
0.5), still overflowed by 12,388. Metal3 is the only horizontal routing
layer below Metal5, and an adjustment of 0.5 kept half of it out of use in
the bands. Metal5, the only layer that crosses the SRAM rows horizontally,
is a quarter reserved and carries the supply straps, so the global-route
stage now sets Metal2 to 0.5 and Metal3 to 0.3. Metal4, Metal5 and TopMetal1 stay at 0.15,
and the yield rules are unchanged. With that the same placement gives::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          434012        251748           58.00%             0 /  6 / 610
   Metal3          688396        450848           65.49%             2 /  1 / 548
   Metal4          710952        246397           34.66%             1 / 10 / 1307
   Metal5          575840        206163           35.80%             6 /  1 / 1412
   TopMetal1       140417         14969           10.66%             1 /  3 / 243
   Total          2549617       1170125           45.89%            10 / 21 / 4120

============  ================  ===================  ===================
layer         r06 (clock tree)  r08, old adjustment  r08, new adjustment
============  ================  ===================  ===================
Metal2        1,789             993                  610
Metal3        3,636             1,734                548
Metal4        7,209             4,047                1,307
Metal5        8,881             4,561                1,412
TopMetal1     1,364             1,053                243
total         22,879            12,388               4,120
============  ================  ===================  ===================

=====================  ================  ===================  ===================
region (H + V)         r06 (clock tree)  r08, old adjustment  r08, new adjustment
=====================  ================  ===================  ===================
band T                 7,669             1,402                194
rows 3 and 4           3,918             3,205                947
band M                 5,976             4,411                1,889
rows 1 and 2           4,262             2,727                871
band S                 890               643                  219
=====================  ================  ===================  ===================

The picture is the congestion map of the second route (red horizontal,
blue vertical overflow, drawn by ``scripts/congestion_map.py`` from the
router's congestion report):

.. image:: r08_congestion.png
   :width: 600

Note that run r06 was measured after the clock tree and this run before
it, so most of the drop in band T comes from the missing tree and not from
the floorplan. The two runs have not been compared at the same stage.

What remains
------------

With the old adjustment, capture's nets still carried 3,593 of the
horizontal overflow, and with the new one 1,041, because the selects are
placed between their two ends. The canceller fills band M's
strip west of the rows, and the input register stays in the spine, so the
selects drift west and the wires from them to the SRAM pins still run along
rows 1 and 2. The beamformer fills only the western half of band M, whose
eastern end stays empty. The weights still cross rows 3 and 4 (203
vertical), and the beamformer's own vertical overflow along the pin edges
of rows 2 and 3 (1,457) is now the largest class.

What failed
-----------

Band M fenced to the band alone, with band T's strip reaching down to
row 1, was meant to keep the canceller at the buffer pins. Its
legalization after global placement failed twice with DPL-0036. With
band M sized at 45% of its area (417.3 um), global placement raised M's
density to 0.71 and 356 cells stayed unplaced. With bands T and M sized to
one density (M 452.6 um, T 605.9 um), it was 0.64 and 313 cells, mostly the
engine's ``v`` and the canceller's ``zd`` and ``g`` registers, which join
the two bands. That floorplan was dropped, and its cause was not found.

Not run: the clock tree and global route in the flow's own stages, timing
with global-route parasitics, antenna repair and detailed routing. The
lower Metal2 and Metal3 adjustments leave less room for pin access, so
detailed routing may take longer than in run r06. This has not been
measured.
