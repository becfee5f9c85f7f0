r05: beamformer and canceller pipelined, placement
==================================================

``make place NUM_CORES=4`` on the RTL of commit e36e6fd, where the
beamformer and canceller keep no carry-propagate add in a multiply stage:
products are reduced to registered sum and carry rows, the accumulator and
the gain's sum stay in carry-save form, and each wide final add has a stage
of its own or is split in two halves with the carry registered. The
beamformer is three cycles deeper, and the sequencer starts each slot three
cycles earlier, so every symbol leaves on the same edge as before (bench:
update_cycles 71, first_symbol_cycles 384, window_cycles 10,872, all
eleven runs pass). The flow scripts are those of r04; synthesis to
placement took 22 minutes.

.. image:: r05_placed.png
   :width: 600

Worst setup slack at synthesis, slow corner, no wires (flow netlist timed
with the SDC):

==========================  ==============  ==============
unit                        before          after
==========================  ==============  ==============
beamformer                  +0.920          +3.135
canceller                   +1.144          +2.478
canceller dividers          +0.379          +4.078
sequencer                   +4.809          +4.755
==========================  ==============  ==============

From the placement stage's log and report::

   rebuffer cells after the first repair: 54
   worst slack max -1.189
   tns max -48.849
   Design area 2503256 um^2 60% utilization.

======================================  ================  ================
figure                                  r04               r05
======================================  ================  ================
WNS / TNS, slow corner                  -8.655 / -1,574   -1.189 / -48.8
worst slack, beamformer                 -8.655            -1.128
worst slack, canceller                  -1.862            -0.068
worst slack, lanes                      -1.861            -1.189
worst slack, accumulator                -1.820            -0.376
worst slack, term                       -1.665            -0.591
synthesized cells, buffers aside        101,529           101,858
band density T, M, S, spine             58.3, 51.6,       58.7, 50.8,
                                        16.8, 41.3%       16.2, 41.4%
======================================  ================  ================

The worst paths that remain are placement and wire effects rather than
logic depth. In lane 0 the enable from the register port reaches the
operand select of ``op_b`` across band T, and an ``sg13g2_nand4_1`` drives
0.125 pF at a slew of 2.2 ns. In the beamformer the snapshot element
select ``element[1]`` fans out to the 192-bit operand mux, whose
``sg13g2_a22oi_1`` outputs drive 0.13 pF to the pre-add. The recovery paths
from the main reset synchronizer miss by 0.07 ns. The floorplan check
passes (chains 8 x 1,533 and 41 flops).

Not run at this step: clock tree and routing (run r06).
