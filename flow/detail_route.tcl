source flow/setup.tcl
open_stage grt

# detailed routing
# Layers as at global routing; the router's own checker writes its markers.
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
detailed_route \
  -bottom_routing_layer Metal2 \
  -top_routing_layer TopMetal1 \
  -output_drc build/flow/route_drc.rpt \
  -drc_report_iter_step 10 \
  -save_guide_updates \
  -verbose 1

# antennas left after routing
# Each repair costs another routing pass, so it runs only while violations remain.
for {set round 1} {$round <= 2 && [check_antennas] > 0} {incr round} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
  detailed_route \
    -bottom_routing_layer Metal2 \
    -top_routing_layer TopMetal1 \
    -output_drc build/flow/route_drc.rpt \
    -save_guide_updates \
    -verbose 1
}
check_antennas -report_file build/flow/route_antennas.rpt

write_db build/flow/routed.odb
