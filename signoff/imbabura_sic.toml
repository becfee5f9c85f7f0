include = ["signoff/imbabura_sic.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

# a stage's database can stand in for the final one while working: -D layout=cts
[vars]
layout = "final"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/$layout.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/imbabura_sic.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/imbabura_sic.sdc"]

# the kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the
# picofarad, a limit no load meets; the outputs are held to the SDC's limits instead
[[timing.macro_pin]]
name = ["*/u_macro/A_DOUT*"]
reason = "kit SRAM Liberty states A_DOUT max_capacitance as 6.4e-14 pF, a unit slip for 0.064 pF"
