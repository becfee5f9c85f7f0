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

# clock-domain crossings of the register port (specification, Register port)
[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through the two-flop reset synchronizer of its domain; rst_n also reaches clk_reg as data through its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_reg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the resets from the pins; both resets are held inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/request_level"]
reason = "four-phase request level from clk_reg, taken by a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port/acknowledge_level"]
reason = "four-phase acknowledge level from clk, taken by a two-flop synchronizer on clk_reg"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/hold_write", "u_register_port/hold_addr", "u_register_port/hold_wdata"]
reason = "address, data and write are loaded only when a request is taken and stay stable until its acknowledge is seen; the clk side reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port/read_hold"]
reason = "read data is loaded before the acknowledge level rises and stays stable until the request falls; clk_reg takes it only after the synchronized acknowledge"

# scan flops and chains come after synthesis; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches nine chains after global placement"

# ports that the interface defines as unused
[[allow]]
what = "constant_output"
names = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[18]", "reg_rdata[19]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[22]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "read data bits that no register defines read as zero (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 5 (interface, Registers)"

[[allow]]
what = "unread_input"
names = ["desc_data[24]", "desc_data[25]", "desc_data[26]", "desc_data[27]", "desc_data[28]", "desc_data[29]"]
reason = "descriptor beat bits 29 to 24 are reserved and ignored (interface, Descriptors)"

# DRC runs the kit's main rule decks. The kit's extra rules are left out, as the command's
# release bar leaves them out for a block of over 10,000 cells: on this die two of their
# decks had not ended after 2 h 40 min (release run r56), while the main decks took
# 16 minutes on 4 cores (run r67).
[decks]
extra_rules = false
