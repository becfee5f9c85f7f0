Runs
====

One row for each run that decided something. Slack is at the slow corner
with 5% OCV and 0.2 ns setup uncertainty, hold at the fast corner. Area is
the synthesized logic area for a synthesis run and OpenROAD's design area
(report_design_area) after a placement or routing stage. For a run that
ends at global route, slack and area are those at the end of the clock-tree
stage, with placement parasitics; from run r52 on, when the global-route
stage repairs, they are those after its repair. From run r28 on, the area
is the placed design area at every stage. The DRC column holds the
router's markers where the sign-off DRC has no count.

===  ========  ==================  ========  ==========  ======  ========  =======  ==========  ======================================
run  commit    stage reached       WNS ns    TNS ns      hold    overflow  DRC      area um2    record
===  ========  ==================  ========  ==========  ======  ========  =======  ==========  ======================================
r01  0c8b88c   synthesis           --        --          --      --        --       1,509,895   r01_first_synthesis.rst
r02  0c8b88c   detailed placement  -4.844    -2,570.9    +0.054  5.3%      --       1,843,025   r02_first_placement.rst
r03  10fa975   detailed placement  -19.985   -5,423      +0.303  --        --       2,452,912   r03_synthesis_settings_and_fences.rst
r04  8bf9732   detailed placement  -8.655    -1,574      +0.303  --        --       2,472,369   r04_buffer_chains.rst
r05  e36e6fd   detailed placement  -1.189    -48.8       --      --        --       2,503,256   r05_datapath_pipelining.rst
r06  9ade7ad   global route        -3.393    -1,153      +0.030  22,879    --       2,305,074   r06_clock_tree_and_global_route.rst
r07  f3cb28b   detailed placement  -1.506    -87.5       --      --        --       2,327,995   r07_select_registers.rst
r08  6af3ed0   detailed placement  -3.089    -604.6      --      4,120     --       2,308,908   r08_floorplan_congestion.rst
r09  c73b08b   GDS, sign-off run   -11.092   -5,194      -0.126  22,879    77,667   2,468,151   r09_first_routed_database.rst
r10  aa88d86   GDS, sign-off run   -10.769   -3,686      -0.271  6,946     88,928   2,485,910   r10_frozen_rtl_routed.rst
r11  bc5f8b9   global route        -2.933    -539.9      +0.006  18,512    --       2,604,775   r11_placement_density.rst
r12  37dd5bf   global route        -2.767    -329.7      +0.036  24,652    --       2,576,688   r12_long_wire_repeaters.rst
r13  89489de   GDS, make signoff   -10.769   -3,686      -0.271  6,946     88,928   2,485,910   r13_release_run.rst
r14  738b6a1   global route        -3.354    -685.7      +0.014  20,954    --       --          r14_placement_and_grid_trials.rst
r15  4b5c85e   global route        -2.258    -320.2      +0.033  7,426     --       --          r14_placement_and_grid_trials.rst
r16  4b5c85e   global route        -2.585    -469.4      +0.016  13,270    --       --          r14_placement_and_grid_trials.rst
r17  4b5c85e   global route        -4.369    -804.3      +0.011  14,568    --       --          r14_placement_and_grid_trials.rst
r18  0bf0991   global route        -2.258    -320.2      +0.033  10,312    --       --          r14_placement_and_grid_trials.rst
r19  67993f7   GDS, sign-off cut   --        --          --      7,426     --       --          r19_enable_copies.rst
r20  ac1d742   detailed placement  -1.665    -101.5      --      --        --       --          r19_enable_copies.rst
r21  ac1d742   detailed placement  -1.701    -134.3      --      --        --       --          r19_enable_copies.rst
r22  ac1d742   GDS, make signoff   -10.371   -2,809      -0.058  5,586     78,867   --          r22_release_and_placement_repair.rst
r23  f05017d   detailed placement  -1.506    -81.5       --      --        --       --          r22_release_and_placement_repair.rst
r24  f05017d   detailed placement  -1.138    -46.2       --      --        --       2,338,490   r22_release_and_placement_repair.rst
r25  f05017d   placement, stopped  --        --          --      --        --       --          r22_release_and_placement_repair.rst
r26  1bd7af6   detailed placement  -1.138    -50.0       --      --        --       2,338,851   r22_release_and_placement_repair.rst
r27  f05017d   detailed placement  -2.394    -417.2      --      --        --       --          r22_release_and_placement_repair.rst
r28  5bba17d   GDS, sign-off cut   -2.065    -194.0      +0.038  8,066     111,204  2,338,851   r28_release_and_series_buffers.rst
r29  5bba17d   detailed placement  -2.076    -322.9      --      --        --       --          r28_release_and_series_buffers.rst
r30  5bba17d   detailed placement  -0.978    -63.6       --      --        --       2,337,557   r28_release_and_series_buffers.rst
r31  5bba17d   global route        -1.665    -172.8      +0.042  8,318     --       2,338,786   r28_release_and_series_buffers.rst
r32  5bba17d   detailed placement  -0.992    -62.1       --      --        --       2,347,651   r28_release_and_series_buffers.rst
r33  5bba17d   detailed placement  -0.635    -20.9       --      --        --       2,338,356   r28_release_and_series_buffers.rst
r34  5bba17d   global placement    --        --          --      --        --       --          r28_release_and_series_buffers.rst
r35  5bba17d   global route        -2.300    -219.7      +0.011  16,996    --       2,342,229   r28_release_and_series_buffers.rst
r36  5bba17d   global route        -2.682    -292.2      +0.036  7,168     --       2,339,000   r28_release_and_series_buffers.rst
r37  42ad8d8   GDS, sign-off run   -1.665    -172.8      +0.042  8,318     113,740  2,338,786   r37_release_and_long_wires.rst
r38  42ad8d8   detailed placement  -0.246    -3.6        --      --        --       2,342,632   r37_release_and_long_wires.rst
r39  42ad8d8   global route        -1.557    -132.9      +0.020  8,947     --       2,342,607   r37_release_and_long_wires.rst
r40  42ad8d8   global route        --        --          --      11,247    --       2,338,786   r37_release_and_long_wires.rst
r41  42ad8d8   global route        -2.041    -75.9       +0.026  13,957    --       2,342,607   r37_release_and_long_wires.rst
r42  42ad8d8   global route        -1.559    -133.0      +0.021  9,136     --       2,342,607   r37_release_and_long_wires.rst
r43  4d087ff   GDS, sign-off run   -1.557    -132.9      +0.020  8,947     118,795  2,342,607   r43_release_and_closure_trials.rst
r44  4d087ff   global route        -2.193    -182.6      +0.034  10,692    --       2,345,131   r43_release_and_closure_trials.rst
r45  4d087ff   global route        -1.393    -113.0      +0.019  9,023     --       2,342,607   r43_release_and_closure_trials.rst
r46  4d087ff   detailed placement  -3.582    -493.3      --      --        --       2,371,097   r43_release_and_closure_trials.rst
r47  5376ee2   clock tree          -1.415    -120.9      +0.034  --        --       2,342,607   r43_release_and_closure_trials.rst
r48  79267e0   routing, stopped    -1.415    -120.9      +0.034  9,053     --       2,342,607   r48_release_and_memories_in_fences.rst
r49  811b9ca   global route        -0.808    -50.5       +0.023  644       --       2,344,517   r48_release_and_memories_in_fences.rst
r50  5c67751   GDS, sign-off run   -3.475    -769.4      -0.062  644       270      2,344,517   r50_release_and_route_repair.rst
r51  811b9ca   ECO stage, stopped  -3.634    -381.4      -0.084  644       203      2,344,517   r50_release_and_route_repair.rst
r52  587c157   global route        -0.542    -71.2       +0.050  644       --       2,344,517   r50_release_and_route_repair.rst
r53  587c157   global route        -1.297    -90.8       +0.050  167       --       2,344,572   r50_release_and_route_repair.rst
r54  b162f79   routing, stopped    -0.503    -75.6       +0.050  197       192      2,345,455   r50_release_and_route_repair.rst
r55  587c157   global route        -0.542    -71.2       +0.050  644       --       2,344,517   r50_release_and_route_repair.rst
r56  1d3c8c8   GDS, sign-off run   -1.440    -429.8      -0.064  197       12       2,345,455   r56_release_and_eco_routing.rst
r57  10afd89   ECO stage, stopped  -3.634    -381.4      -0.084  644       186      2,344,517   r56_release_and_eco_routing.rst
r58  f88d409   ECO stage, final    -0.712    -55.7       +0.010  197       31       2,345,455   r56_release_and_eco_routing.rst
r60  70328b4   routing, stopped    -0.703    -79.4       +0.050  166       --       --          r60_calibrated_parasitics_and_eco.rst
r61  5794b77   ECO stage, stopped  --        --          --      197       --       --          r60_calibrated_parasitics_and_eco.rst
r62  58c2c1d   global route, stop  -0.941    -27.7       +0.027  168       --       --          r60_calibrated_parasitics_and_eco.rst
r63  5794b77   GDS, sign-off run   -0.904    -11.6       +0.059  168       5        2,556,448   r60_calibrated_parasitics_and_eco.rst
r64  832b313   global route        -1.247    -46.2       +0.050  157       --       --          r60_calibrated_parasitics_and_eco.rst
r65  5794b77   placed, DRC only    --        --          --      --        --       --          r60_calibrated_parasitics_and_eco.rst
r66  a3c9a9f   ECO stage, final    -0.418    -9.3        +0.058  168       17       --          r60_calibrated_parasitics_and_eco.rst
r67  a8abaec   GDS, sign-off part  -0.419    -9.3        +0.058  168       0        2,556,100   r60_calibrated_parasitics_and_eco.rst
r68  28d40aa   routing, stopped    --        --          --      168       --       --          r60_calibrated_parasitics_and_eco.rst
r69  ffd4861   placement, stopped  -0.973    -285.4      --      --        --       --          r60_calibrated_parasitics_and_eco.rst
r70  e503f61   ECO stage, stopped  -0.328    -12.4       +0.050  1,544     428      2,547,235   r70_port_buffers_and_memory_clock_pins.rst
r71  5330c7a   final, trial        -2.713    -12.7       +0.005  185       0        2,559,867   r70_port_buffers_and_memory_clock_pins.rst
r72  2382fc1   global route        -0.254    -16.1       +0.050  194       --       2,539,527   r70_port_buffers_and_memory_clock_pins.rst
r73  5330c7a   ECO stage, stopped  --        --          --      1,544     --       --          r70_port_buffers_and_memory_clock_pins.rst
r74  1e61ad9   final, trial        -0.628    -7.4        +0.005  185       16       2,558,550   r70_port_buffers_and_memory_clock_pins.rst
r75  1e61ad9   final, trial        -0.299    -3.9        +0.060  194       0        2,558,972   r70_port_buffers_and_memory_clock_pins.rst
r76  acc8bfa   GDS, sign-off run   -0.299    -3.9        +0.060  194       0        2,558,972   r76_release_and_two_pass_eco.rst
r77  ac71159   final, trial        -0.132    -0.4        +0.060  194       11       2,561,175   r76_release_and_two_pass_eco.rst
r78  ac71159   ECO stage, void     --        --          --      194       --       --          r76_release_and_two_pass_eco.rst
r79  c14fd03   ECO stage, lost     --        --          --      194       --       --          r76_release_and_two_pass_eco.rst
r80  9ded5bc   GDS, sign-off run   -0.524    -16.4       -0.022  186       20       2,554,986   r80_release_mended_rtl.rst
r81  fbbe230   ECO stage, trial    -0.381    -1.6        -0.000  186       10       --          r80_release_mended_rtl.rst
r82  40e219b   route probe         --        --          --      186       13       --          r80_release_mended_rtl.rst
r83  f0f5a71   GDS, sign-off run   -0.394    -1.3        +0.060  183       0        2,563,624   r83_release_pin_edges.rst
r84  f0f5a71   ECO stage, trial    -0.437    -1.8        +0.060  210       0        --          r83_release_pin_edges.rst
r85  648910d   GDS, sign-off run   -0.048    -0.065      +0.060  183       0        2,563,728   r85_release_eco_passes.rst
r86  648910d   ECO stage, trial    -0.130    -0.192      +0.060  210       0        --          r85_release_eco_passes.rst
r87  2f44aee   GDS, sign-off PASS  +0.003    0           +0.060  183       0        2,563,927   r85_release_eco_passes.rst
===  ========  ==================  ========  ==========  ======  ========  =======  ==========  ======================================
