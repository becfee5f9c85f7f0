r19 to r21: a release run, the engine's enable copies and a second repair
===========================================================================

Run r19 was ``make signoff NUM_CORES=8`` from a clean clone of commit
67993f7. It repeated run r15 through global route: placement -2.021 ns
and -126.1 ns, overflow 7,426, and at global route -7.409 ns and
-1,353 ns with hold -0.983 ns on the propagated clocks. Detailed routing
held about 111,500 violations at 90% of its first iteration. The run had
built the GDS and passed the feed-point check when the machine was shut
down during the sign-off command, so it gave no sign-off figure, and its
logs were lost with the machine. The figures above were read from its
logs while it ran.

The worst placed path of runs r15 and r18 (-2.021 ns) started at the
``CTRL.ENABLE`` flop in the register port, in band S, and fanned out
across the block into lane 1's read word and the ``A_MEN`` pins of
``u_inv_y1`` (-1.924 ns). The register port now exports the flop's load
and value, and the controller, both lanes, the accumulator and the term
unit each keep a copy that is loaded in the same cycle, so every copy
holds the flop's value in every cycle (commit ac1d742, specification,
Timing of the engine). Run r20 placed it at 4 threads:

======================  ==================  ==================
unit                    r15 (67993f7)       r20 (ac1d742)
======================  ==================  ==================
whole block, WNS / TNS  -2.021 / -126.1     -1.665 / -101.5
lane 0                  --                  -1.590 (79 ends)
lane 1                  --                  -1.665 (69 ends)
``u_inv_y0`` inputs     --                  -1.286
beamformer              --                  -0.317
======================  ==================  ==================

The worst path of run r20 now runs from the term store's read context
(``read_ctx[9]``) through the store's context select, an ``o21ai_1`` at
0.94 ns of slew, lane 1's operand select and sum, and a second
``o21ai_1`` that drives 0.135 pF in 1.59 ns into ``op_b_x[7]``. The first
timing repair reaches -0.745 ns before legalization, and legalization
takes it back to -1.542 ns. The critical path's cells move by at most
19 um there, while seven repair buffers that the repair had put over the
SRAMs move up to 126.5 um.

Run r21 (a flow trial on commit ac1d742, not kept) added a second full
timing repair, with buffering, after the first legalization. It reached
-0.958 ns before the second legalization and -3.745 ns after it, and
ended at -1.701 ns and -134.3 ns, worse than run r20, so the flow keeps
one buffering repair and a repair by sizing alone after legalization.

Timing-driven global placement inside the fences was tried once more on
the same netlist. It stops with ``[CRITICAL RSZ-2008] wire step options
empty`` on ``u_canceller/_09955_/Y``, a net of 65 loads all inside band
M's fence, also with ``-keep_resize_below_overflow 0``, so it stays off.

Run r20 was not taken to the clock tree or global route: its machine was
shut down during that stage. Run r22 takes the same commit through
``make signoff``.
