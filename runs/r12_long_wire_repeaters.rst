r12: repeaters on long wires, judged at global route
====================================================

``make grt NUM_CORES=4`` from global placement on commit 37dd5bf, which
has the RTL, floorplan and placement density of run r10 and these changes
to its flow:

- ``repair_design -max_wire_length 400`` at placement and after the tree;
- setup repair after the tree on every violating endpoint
  (``-repair_tns 100``);
- the global-route stage reads its constraints as after the tree from the
  start, so that its report uses the tree's latency. Before, it kept the
  memories' ideal early latency, and the critical nets that the router
  favours (``-critical_nets_percentage 10``) were chosen from that timing.

Results
-------

======================================  ================  ================
figure                                  r10               r12
======================================  ================  ================
repeaters on long wires, placement      42 in 43 nets     4,762 in 2,936
WNS after setup repair, placement       -0.989            -0.460
WNS / TNS at the end of placement       -1.755 / -114.7   -1.527 / -44.0
WNS after the tree's setup repair       -1.552            -1.213
WNS / TNS at the end of the tree stage  -1.915 / -330.2   -2.767 / -329.7
global-route overflow                   6,946             24,652
WNS / hold at global route              (ideal clocks)    -3.598 / -0.555
======================================  ================  ================

The placer warns that 400 um is short for this kit::

   [WARNING RSZ-0065] max wire length less than 1471u increases wire delays.
   [INFO RSZ-0037] Found 2914 long wires.
   [INFO RSZ-0038] Inserted 4762 buffers in 2936 nets.

Most of the 2,914 long wires are the buffers' data between the spine and
the SRAM pins and the weights between bands T and M. Their repeaters sit in
the same crowded places as the wires, and the overflow rose in all of them,
most at the west end of the SRAM columns (capture's wrapper nets 3,146,
capture's other nets 1,913, canceller 1,540 horizontal).

Setup repair on every endpoint after the tree built chains of up to 20
``sg13g2_buf_1`` in series, each driving one load (3.6 ns on the worst
path), like those that the stage takes out before its repair.

Both runs show where placement loses its slack: the setup repair reaches
-0.989 ns (r10) and -0.460 ns (r12) before legalization, and taking out
the top level's chains and legalizing the cells, some of them by up to
110 um, costs 0.8 to 1.1 ns.

Decision
--------

None of the three changes is kept. The three were not separated, so the
share of the overflow that comes from the router's choice of critical
nets is not known. The legalization loss is the next lever on placement
timing.

Not run: detailed routing of this placement.
