r13: make signoff from a clean checkout
=======================================

A fresh clone of commit 89489de, with an empty build folder, ran
``make signoff NUM_CORES=8`` in one go. The flow is run r10's, so this run
repeats it from nothing, and every stage figure came out equal to run
r10's (placement -1.755 ns, tree -1.915 ns and hold +0.025 ns, global-route
overflow 6,946, router markers 93,375 and 88,928).

=====================================  ==========
step                                   time
=====================================  ==========
synthesis to global placement          5 min
placement with timing repair           18 min
clock tree                             9 min
global route                           5 min
detailed route, two iterations         66 min
final database, views, GDS             3 min
``signoff run`` (every check)          105 min
IR feed points, rule reports           1 min
four-state checks, RTL and netlist     4 min
scan shift through all chains, and     29 min
its bad input
whole run                              4 h 4 min
=====================================  ==========

The sign-off command's verdict::

   SIGNOFF OPEN imbabura_sic (not signed off): 21 passed; open: rtl, routing,
   antenna, drc, lvs, slack, clocks, electrical, record; not applicable:
   frozen, rebuilt, levels, faults

Every open item is a row of ``signoff/pending`` with run r10's figure,
which this run repeats (setup -10.769 ns at the slow corner and -3.543 ns
at the typical corner, hold -0.219 ns at the slow and -0.271 ns at the fast
corner, DRC 19,891 violations in 19 rules, LVS 3,226 shorts, 640 antenna
nets). DRC took 6,277 s of the sign-off run. Of the project's own checks,
the four-state checks, the scan shift simulation and the IR feed points
passed, and the rule reports failed as listed (clock layers 1,552, reserved
tracks 54, padding passed). ``make signoff`` therefore ended with an error
from its rule-report step, after running every later step.
