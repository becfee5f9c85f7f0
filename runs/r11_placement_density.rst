r11: lower placement density, judged at global route
====================================================

``make grt NUM_CORES=4`` from global placement on commit bc5f8b9, which
has the RTL and floorplan of run r10 and three changes to its flow:

- global placement at a target density of 0.45 in place of 0.60, so that
  band M's units spread over the whole band, where the beamformer's product
  trees had packed at 0.60 and overflowed vertically in run r10;
- ``repair_design -max_wire_length 400`` at placement and after the tree,
  because single gates drove 0.13 pF across the bands with 1.8 ns of slew on
  the worst paths of run r10;
- setup repair after the tree on every violating endpoint
  (``-repair_tns 100``).

The placer keeps a region's target at or above its uniform density, so the
target of 0.45 applied to bands M and S only::

   [WARNING GPL-0302] Target density 0.4500 is too low for the available free area.
   Automatically adjusting to uniform density 0.5700.          (band T)
   [INFO GPL-0023] Placement target density:       0.4500      (bands M and S)
   Automatically adjusting to uniform density 0.6200.          (spine)

Results
-------

======================================  ================  ================
figure                                  r10               r11
======================================  ================  ================
WNS / TNS after placement (ns)          -1.755 / -114.7   -1.458 / -50.9
WNS after the tree's setup repair       -1.552            -1.135
WNS / TNS at the end of the tree stage  -1.915 / -330.2   -2.933 / -539.9
hold buffers                            712               1,290
global-route overflow                   6,946             18,512
on Metal2 / Metal3                      1,011 / 776       1,739 / 2,737
on Metal4 / Metal5                      2,761 / 1,762     6,773 / 5,637
on TopMetal1                            636               1,626
======================================  ================  ================

The beamformer now fills band M from end to end, and the vertical
overflow of its product trees in band M fell from 1,693 to 144. Its wires
to the engine did not shorten, though: the weights and the engine's
commands to the beamformer now cross rows 3 and 4 over their whole width,
where only TopMetal1 runs vertically, and the overflow over those rows rose
from 850 to 2,630. West of the SRAM columns the horizontal overflow rose
from 1,645 to 4,037 (capture's wrapper nets 1,068, canceller 1,042).

After the tree, hold repair inserted 1,290 buffers with setup violations
allowed, and legalization of those buffers in the fuller bands cost
1.8 ns of setup that the repair before it had won.

Decision
--------

The target density goes back to 0.60. The repeaters on long wires and the
repair of every endpoint are kept for the next run, which measures them on
the placement of run r10 (run r12). The timing report of this global route
was taken with the memories' ideal latency still applied, so its slack is
not quoted; the stage now reads its constraints as after the tree.

Not run: detailed routing of this placement.
