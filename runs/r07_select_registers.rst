r07: registered selects, placement
==================================

``make place NUM_CORES=4`` on commit f3cb28b, with the placement script of
commit ffa4d94 (its removal of ``rebuffer`` chains matched only the cells
at the top level, as in the first placement of run r06). The RTL registers
the operand and row selects that fed adds in runs r06: the lanes' phase
flags and operand indices, the term store's read context, the read-data
select, the accumulator's row selects and the term tree's operand selects
are loaded from the next state, each with kept copies for its consumer
groups. The lanes' operand sums and the canceller's numerator and dividend
are built in blocks with both carries formed ahead, and the term's
leading-zero count works in halving steps. Results are bit-exact, the loop
stays at 71 cycles, and the function checks pass (bench, coverage, mutants
27 of 30; size 91,442 logic cells).

.. image:: r07_placed.png
   :width: 600

From the stage's log::

   worst slack max -1.506
   tns max -87.525
   Design area 2327995 um^2 60% utilization.

=====================================  ==================  ==================
figure                                 r06 (first place)   r07
=====================================  ==================  ==================
WNS / TNS after placement              -2.742 / -567.0     -1.506 / -87.5
worst slack, lanes                     -2.742, -2.525      -1.506, -1.309
worst slack, term                      -1.768              -0.151
worst slack, beamformer                -1.335              -0.950
worst slack, canceller                 -1.430              met
worst slack, accumulator               -1.168              met
worst slack, SRAM enables y0, y1       -0.620, -0.156      -1.484, -1.255
synthesized logic cells                90,433              91,442
=====================================  ==================  ==================

The worst paths left are wires rather than logic: the term store's read
context to the lanes' b operand sum (-1.51 ns), and the register port's
``enable`` through the pass start to the lanes' SRAM read enables
(-1.48 ns). Registering the b operand before its sum needs one more cycle
in the loop, and the loop has none to spare: a trial at 72 cycles failed
the workload run, because the build fell five passes behind (specification,
Schedule). The read enable can be taken without the pass start, as a read
issued from the pass's own state.

Not run: the clock tree and routing of this RTL.
