r06: smaller engine, clock tree and global route
================================================

``make grt NUM_CORES=8`` on commit 9ade7ad (RTL of commit c73b08b). The RTL has the inverse engine
reduced by 12,310 cells (accumulator rows as a sum row with three block
carries, Gauss's three-product complex multiply in the lanes, s summed in
the term's tree registers, no copied weights), the canceller's element
select decoded a cycle ahead, and the beamformer's symbol pipeline cleared
by ``ENABLE``. The flow adds the clock tree, global routing and antenna
repair. Synthesis to global routing took about 45 minutes.

.. image:: r06_placed.png
   :width: 600

Size
----

The sign-off size check on this synthesis passes::

   PASS  size         2 of 2 items passed
   90433 cells (at most 93000), buffers and ties aside; 62000 planned

The core is 2413.44 by 1610.28 um (die 2444.16 by 1640.52 um) at a starting
utilization of 52.0%.

Placement
---------

The first placement of this RTL (commit ffa4d94) removed only the ``rebuffer`` cells at the
top level, because the database escapes the brackets in names inside
modules and the removal matched none of those. With every chain removed and
timing repaired by sizing alone, slack got worse, so the chains were not
the cause on this RTL:

=====================================  ==================  ==================
figure                                 top-level chains    all chains
                                       removed             removed
=====================================  ==================  ==================
WNS / TNS after placement              -2.742 / -567.0     -3.764 / -889.1
worst slack, lanes                     -2.742, -2.525      -3.764, -3.114
worst slack, term                      -1.768              -1.768
worst slack, canceller                 -1.430              -1.720
worst slack, beamformer                -1.335              -1.358
=====================================  ==================  ==================

The lanes' worst path is the operand select of the Gauss pre-add in one
cycle with the add: ``t_i`` fans out through buffer trees to an
``sg13g2_a221oi_1`` select, an ``sg13g2_o21ai_1`` drives 0.124 pF across
band T, and the carry chain of ``op_a_sum`` follows. Against run r05
(-1.189 ns) the smaller engine placed worse, because its pre-adds and block
adds put carry-propagate logic behind wide selects. The next run keeps
repair's buffers and takes the select out of the pre-add stage in the RTL.

Clock tree
----------

==========  ==========  ======  ========  ========  ========
clock       sinks       count   min ns    mean ns   max ns
==========  ==========  ======  ========  ========  ========
clk         registers   11,043  2.242     3.165     3.485
clk         memories    10      2.242     2.312     2.386
clk_reg     registers   41      1.493     1.532     1.779
==========  ==========  ======  ========  ========  ========

The SRAM clock pins are moved to the tree buffers nearest to them whose
output arrives 1.0 ns before the registers' mean (53 candidates on the
ungated tree). They lead by 0.85 ns on average, short of the 0.90 ns that
the specification derives for their input hold, because of the wire to the
chosen branch; hold repair covers the rest (hold after the tree +0.030 ns,
1,046 hold buffers). After the tree and repair: WNS -3.393 ns, TNS -1,153 ns.

Global route
------------

The leaf clock nets route as signals and the tree has no wide clock rule:
with wide rules on Metal4 and Metal5 the router had disabled them net by
net in round after round of congestion iterations without finishing, and
two earlier attempts on runs r04 and r05 were stopped after 35 and 60
minutes. This time global routing finished in
4.4 minutes, with the overflow below. The incremental reroute after
antenna repair (692 violations, 569 jumpers and 584 diodes) then ran
single-threaded for 25 minutes and was stopped; the stage was run again by
hand with ``ANTENNA_ROUNDS=0``, which gave the same overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          281290        184014           65.42%             1 /  6 / 1789
   Metal3          501778        371985           74.13%             4 /  1 / 3636
   Metal4          712831        364552           51.14%             2 / 13 / 7209
   Metal5          577425        316112           54.75%             7 /  1 / 8881
   TopMetal1       140417         30713           21.87%             1 /  5 / 1364
   Total          2213741       1267376           57.25%            15 / 26 / 22879

.. image:: r06_congestion.png
   :width: 600

With global-route parasitics the worst setup slack is -8.110 ns
(TNS -1,661 ns) against -3.393 ns with placement estimates, since the
congested nets detour; hold at the fast corner is +0.104 ns.

The congestion map (red horizontal, blue vertical overflow; drawn by
``scripts/congestion_map.py`` from the router's congestion report) puts almost all of it over and beside the
western SRAM column, x from about 650 to 1,500 um: horizontal overflow over
rows 1 and 2, where only Metal5 (a quarter reserved) and TopMetal1 cross
the SRAMs, and vertical overflow along the pin edges of rows 3 and 4 and
at the west end of band M. The beamformer and canceller in band M, the
buffer slices of rows 1 to 4 and the capture logic in the spine all meet
there, while the gap and the eastern column stay nearly empty (D8). The
congestion is a floorplan matter: the next floorplan moves band M's logic
east along its SRAM rows, plans the slice traffic across the gap and on
TopMetal1 as the plan intended, and gives the capture write path its own
registers at the SRAM pins.

Not run at this step: detailed routing (run r07).
