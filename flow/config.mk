export PLATFORM = ihp-sg13g2
export DESIGN_NAME = imbabura_sic
export DESIGN_NICKNAME = imbabura_sic

project := $(abspath $(dir $(DESIGN_CONFIG))..)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(project)/rtl/*.sv))
export SDC_FILE = $(project)/constraints/imbabura_sic.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1

# Flip-flops are kept as the RTL has them, so that none is merged into another with the
# same next state; the sign-off rtl check cannot pair merged registers.
export SYNTH_CANONICALIZE_TCL = $(project)/flow/synth_keep.tcl

# Booth recoding of the multipliers; setting the operations replaces the stock list, so
# the stock Kogge-Stone carry map is named again.
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_CLOCK_PERIOD_IN_PS = 7142

# macros
memories = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(memories),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(memories),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(memories),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# corners; synthesis maps against the slow corner, where the clock is specified
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# later stages are the project's own scripts in flow/
export REMOVE_ABC_BUFFERS = 1
