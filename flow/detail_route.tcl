source flow/setup.tcl
open_stage grt

# detailed routing
# Layers as at global routing; the router's own checker writes its markers. Without a
# cap the router fell from 41,368 markers to 203 in ten iterations (1 h 35 min with 12
# threads, run r49), and then spent about half an hour on each further iteration for a
# few dozen markers at the crossing of rows 4 and 3. It stops after those ten
# (DROUTE_END_ITER, stock 64), so that a release run ends inside a working day.
set end_iteration 9
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration $::env(DROUTE_END_ITER)
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
proc route_all {end_iteration} {
  detailed_route \
    -output_drc build/flow/route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $end_iteration \
    -save_guide_updates \
    -verbose 1
}
route_all $end_iteration

# antennas left after routing
# Each repair costs another routing pass, so it runs only while violations remain, and
# not at all while the routing is bounded (ANTENNA_ROUNDS).
set rounds 0
if {[info exists ::env(ANTENNA_ROUNDS)]} {
  set rounds $::env(ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $rounds && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  route_all $end_iteration
}
check_antennas -report_file build/flow/route_antennas.rpt

write_db build/flow/routed.odb
