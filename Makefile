NUM_CORES ?= 4

FLOW := build/flow
ORFS := $(FLOW)/orfs
ORFS_RESULTS := $(ORFS)/results/ihp-sg13g2/imbabura_sic/base
ORFS_MAKE := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES)
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

export NUM_CORES

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/imbabura_sic.sdc
SETUP := flow/setup.tcl flow/rc.tcl flow/yield_rules.tcl

.PHONY: all views synth global place cts grt route eco final gds signoff power-sources check-power-sources congestion-map picture routed-picture rc-correlation check-floorplan check-floorplan-fails early engine-unit ci clean FORCE
all: gds views

# Each stage reruns only when the content of its inputs changes. A stage's
# .sum file holds the hashes of its inputs and is rewritten only when they differ.
define stage_sum
	@mkdir -p $(FLOW)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW)/synth.sum: $(RTL) flow/config.mk flow/synth_keep.tcl FORCE
	$(stage_sum)

$(FLOW)/floorplan.sum: $(FLOW)/synth.sum flow/floorplan.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/grid.sum: $(FLOW)/floorplan.sum flow/power_grid.tcl flow/setup.tcl FORCE
	$(stage_sum)

$(FLOW)/rules.sum: $(FLOW)/grid.sum flow/rules.tcl $(SETUP) FORCE
	$(stage_sum)

$(FLOW)/scan.sum: $(FLOW)/rules.sum flow/scan.tcl $(SETUP) FORCE
	$(stage_sum)

$(FLOW)/global.sum: $(FLOW)/scan.sum flow/global_place.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/chains.sum: $(FLOW)/global.sum flow/chains.tcl $(SETUP) FORCE
	$(stage_sum)

$(FLOW)/placed.sum: $(FLOW)/chains.sum flow/detail_place.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/cts.sum: $(FLOW)/placed.sum flow/clock_tree.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/grt.sum: $(FLOW)/cts.sum flow/global_route.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/routed.sum: $(FLOW)/grt.sum flow/detail_route.tcl $(SETUP) FORCE
	$(stage_sum)

$(FLOW)/eco.sum: $(FLOW)/routed.sum flow/extract.tcl flow/eco.tcl flow/eco_report.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/eco2.sum: $(FLOW)/eco.sum flow/extract.tcl flow/eco.tcl flow/eco_report.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/eco3.sum: $(FLOW)/eco2.sum flow/extract.tcl flow/eco.tcl flow/eco_report.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

$(FLOW)/final.sum: $(FLOW)/eco3.sum flow/final.tcl $(SETUP) $(SDC) FORCE
	$(stage_sum)

# synthesis by the stock flow
$(FLOW)/synth.v: $(FLOW)/synth.sum
	rm -rf $(ORFS)
	$(ORFS_MAKE) synth > $(FLOW)/synth.log 2>&1 || (tail -40 $(FLOW)/synth.log; exit 1)
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

synth: $(FLOW)/synth.v

# own stages, each from the database of the one before
run_stage = $(OPENROAD) flow/$(1).tcl > $(FLOW)/$(2).log 2>&1 || (tail -40 $(FLOW)/$(2).log; exit 1)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.sum $(FLOW)/synth.v
	$(call run_stage,floorplan,floorplan)

$(FLOW)/grid.odb: $(FLOW)/grid.sum $(FLOW)/floorplan.odb
	$(call run_stage,power_grid,grid)

$(FLOW)/rules.odb: $(FLOW)/rules.sum $(FLOW)/grid.odb
	$(call run_stage,rules,rules)

$(FLOW)/scan.odb: $(FLOW)/scan.sum $(FLOW)/rules.odb
	$(call run_stage,scan,scan)

$(FLOW)/global.odb: $(FLOW)/global.sum $(FLOW)/scan.odb
	$(call run_stage,global_place,global)

$(FLOW)/chains.odb: $(FLOW)/chains.sum $(FLOW)/global.odb
	$(call run_stage,chains,chains)

$(FLOW)/placed.odb: $(FLOW)/placed.sum $(FLOW)/chains.odb
	$(call run_stage,detail_place,placed)

$(FLOW)/cts.odb: $(FLOW)/cts.sum $(FLOW)/placed.odb
	$(call run_stage,clock_tree,cts)

$(FLOW)/grt.odb: $(FLOW)/grt.sum $(FLOW)/cts.odb
	$(call run_stage,global_route,grt)

$(FLOW)/routed.odb: $(FLOW)/routed.sum $(FLOW)/grt.odb
	$(call run_stage,detail_route,routed)

$(FLOW)/eco.odb: $(FLOW)/eco.sum $(FLOW)/routed.odb
	EXTRACT_STAGE=routed $(call run_stage,extract,routed_spef)
	ECO_INPUT=routed ECO_OUTPUT=eco $(call run_stage,eco,eco)

# the second pass of the ECO, on the parasitics that the first extracted from its route
$(FLOW)/eco2.odb: $(FLOW)/eco2.sum $(FLOW)/eco.odb
	ECO_INPUT=eco ECO_OUTPUT=eco2 $(call run_stage,eco,eco2)

# the third pass, on the parasitics that the second extracted from its route
$(FLOW)/eco3.odb: $(FLOW)/eco3.sum $(FLOW)/eco2.odb
	ECO_INPUT=eco2 ECO_OUTPUT=eco3 $(call run_stage,eco,eco3)

$(FLOW)/final.odb: $(FLOW)/final.sum $(FLOW)/eco3.odb
	$(call run_stage,final,final)

# GDS, streamed from the final DEF with the kit's cell and memory layouts
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MEMORIES := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
GDS_INPUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/gds/$(m).gds)
LEF_INPUTS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)

$(FLOW)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_INPUTS) --reference-dir $(FLOW) --map-files $(PLATFORM_DIR)/sg13g2.map

$(FLOW)/final.gds: $(FLOW)/final.odb $(FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=imbabura_sic -rd in_def=$(FLOW)/final.def -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW)/gds.log 2>&1 || (tail -20 $(FLOW)/gds.log; exit 1)

# hand-off views, gathered from the final database into one folder
# Each corner's timing model is written in a session of its own, so that it carries only
# that corner's delays. The typical session also writes the abstract.
HANDOFF := $(FLOW)/views/handoff
HANDOFF_VIEWS := imbabura_sic.gds imbabura_sic.lef imbabura_sic_slow.lib imbabura_sic_typ.lib imbabura_sic_fast.lib \
  imbabura_sic.v imbabura_sic_pg.v imbabura_sic.spef imbabura_sic_func.sdc imbabura_sic_shift.sdc

views: $(FLOW)/final.odb $(FLOW)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl > $(FLOW)/views_$$corner.log 2>&1 || (tail -20 $(FLOW)/views_$$corner.log; exit 1) || exit 1; \
	done
	SIGNOFF_MODE=shift VIEW_CORNER=typ $(OPENROAD) flow/views.tcl > $(FLOW)/views_shift.log 2>&1 || (tail -20 $(FLOW)/views_shift.log; exit 1)
	cp $(FLOW)/final.gds $(HANDOFF)/imbabura_sic.gds
	cp $(FLOW)/final.v $(HANDOFF)/imbabura_sic.v
	cp $(FLOW)/final_pg.v $(HANDOFF)/imbabura_sic_pg.v
	cp $(FLOW)/final.spef $(HANDOFF)/imbabura_sic.spef
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF)/$$view || { echo "missing view $$view"; exit 1; }; done
	ls -l $(HANDOFF)

# abstract against the reserved Metal5 tracks and TopMetal2, and a doctored copy that must fail
.PHONY: check-lef check-lef-fails
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
DOCTORED_LEF := $(FLOW)/views/doctored/imbabura_sic.lef

check-lef:
	tclsh scripts/check_lef_tracks.tcl $(HANDOFF)/imbabura_sic.lef $(TECH_LEF)

# one obstruction on the reserved track at y = 504.0 um
check-lef-fails:
	@mkdir -p $(dir $(DOCTORED_LEF))
	sed '/^ *OBS/,/^ *END *$$/s/^\( *\)LAYER Metal5 ;/&\n\1 RECT  100.000 503.900 200.000 504.100 ;/' $(HANDOFF)/imbabura_sic.lef > $(DOCTORED_LEF)
	@if cmp -s $(HANDOFF)/imbabura_sic.lef $(DOCTORED_LEF); then echo "no obstruction was added"; exit 1; fi
	@if tclsh scripts/check_lef_tracks.tcl $(DOCTORED_LEF) $(TECH_LEF) > $(FLOW)/views/doctored/check.log 2>&1; then \
	  echo "the LEF check passed a doctored abstract"; exit 1; fi
	grep 'FAIL Metal5 OBS (100.000 503.900) (200.000 504.100) covers the reserved track at y = 504.000' $(FLOW)/views/doctored/check.log

global: $(FLOW)/chains.odb
cts: $(FLOW)/cts.odb
grt: $(FLOW)/grt.odb
route: $(FLOW)/routed.odb
eco: $(FLOW)/eco3.odb
final: $(FLOW)/final.odb
gds: $(FLOW)/final.gds

place: $(FLOW)/placed.odb $(FLOW)/placed.png

$(FLOW)/placed.png: $(FLOW)/placed.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py

picture: $(FLOW)/placed.png

# the routed layout, from the final GDS
$(FLOW)/routed.png: $(FLOW)/final.gds flow/routed_picture.py
	$(PYTHON_EXE) flow/routed_picture.py $(FLOW)/final.gds $(FLOW)/routed.png

routed-picture: $(FLOW)/routed.png

# the estimates of the global-route stage against the final extraction, slow corner
# (flow/rc.tcl holds the factors that this measured)
rc-correlation: $(FLOW)/final.odb
	$(PYTHON_EXE) scripts/rc_correlation.py $(FLOW)/estimate_placement_slow.spef $(FLOW)/final.spef --scale 1.12
	$(PYTHON_EXE) scripts/rc_correlation.py $(FLOW)/estimate_grt_slow.spef $(FLOW)/final.spef --scale 1.12

# floorplan and scan targets, on a placed database and on a doctored copy that must fail
CHECK_ODB ?= $(FLOW)/placed.odb

check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-fails: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/doctor_floorplan.tcl > $(FLOW)/doctored.log 2>&1
	if CHECK_ODB=$(FLOW)/doctored.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW)/doctored_check.log 2>&1; then \
	  echo "the floorplan check passed a doctored database"; exit 1; fi
	grep 'FAIL u_inv_x0 is MX, not R0' $(FLOW)/doctored_check.log

# wire demand at the floorplan's cuts against their tracks, and the last global route's
# overflow in the same boxes; it takes the database as it stands
COUNT_ODB ?= $(FLOW)/placed.odb

count-crossings:
	COUNT_ODB=$(COUNT_ODB) COUNT_REPORT=$(FLOW)/congestion.rpt $(OPENROAD) scripts/count_crossings.tcl

early: $(FLOW)/placed.odb
	signoff run signoff/imbabura_sic.toml --early $(FLOW)/placed.odb

# continuous integration
# Every step runs even when one before it failed. The flow steps judge the database of
# global placement with its chains stitched; -o keeps make from building it again when
# the flow step failed. Placement depends on the thread count, so CI pins it.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_CORES := 4
CI_DATABASE := $(FLOW)/chains.odb
CI_LOGS := build/ci
ci_step = start=$$(date +%s); \
  if $(2) > $(CI_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$(1) $$result $$(( $$(date +%s) - start )) s" >> $(CI_LOGS)/steps.txt; \
  echo "ci $(1): $$result"

# engine unit bench against the model's pass function
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
ENGINE_RTL := $(sort $(wildcard rtl/engine_*.sv)) rtl/inverse_engine.sv rtl/sram_64x64.sv rtl/clock_gate.sv

engine-unit:
	@mkdir -p build/engine_unit
	verilator --binary --timing -j $(NUM_CORES) --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module inverse_engine_tb -Mdir build/engine_unit/obj -o engine_tb \
	  tests/unit/inverse_engine_tb.sv $(ENGINE_RTL) tests/models/sg13g2_slgcp_1.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  > build/engine_unit/verilate.log 2>&1 || (tail -30 build/engine_unit/verilate.log; exit 1)
	build/engine_unit/obj/engine_tb | tee build/engine_unit/run.log | tail -3
	grep -qx PASS build/engine_unit/run.log

ci:
	@mkdir -p build $(CI_LOGS)
	@rm -f $(CI_LOGS)/steps.txt
	@$(call ci_step,model,python3 -m pytest -q tests/model)
	@$(call ci_step,cases,python3 model/gen_cases.py --check)
	@$(call ci_step,engine,$(MAKE) --no-print-directory engine-unit)
	@$(call ci_step,function,signoff run signoff/imbabura_sic.toml --only $(CI_CHECKS) --out build/signoff_ci_function)
	@$(call ci_step,xsim,$(MAKE) --no-print-directory xsim)
	@$(call ci_step,xsim-fails,$(MAKE) --no-print-directory xsim-fails)
	@$(call ci_step,flow,$(MAKE) --no-print-directory global NUM_CORES=$(CI_CORES))
	@$(call ci_step,early,signoff run signoff/imbabura_sic.toml --early $(CI_DATABASE) --out build/signoff_ci_early)
	@$(call ci_step,floorplan,$(MAKE) --no-print-directory -o $(CI_DATABASE) check-floorplan CHECK_ODB=$(CI_DATABASE) NUM_CORES=$(CI_CORES))
	@$(call ci_step,floorplan-fails,$(MAKE) --no-print-directory -o $(CI_DATABASE) check-floorplan-fails CHECK_ODB=$(CI_DATABASE) NUM_CORES=$(CI_CORES))
	@passed=$$(grep -c ' PASS ' $(CI_LOGS)/steps.txt); failed=$$(grep -c ' FAIL ' $(CI_LOGS)/steps.txt); \
	  echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

clean:
	rm -rf $(FLOW)

FORCE:

# feed points of the IR analysis, from the final database's TopMetal1 straps
power-sources: $(FLOW)/final.odb
	SOURCES_ODB=$(FLOW)/final.odb SOURCES_OUT=signoff/power_sources.toml $(OPENROAD) scripts/power_sources.tcl

# the committed feed points must be those of the database that is signed off
check-power-sources: $(FLOW)/final.odb
	SOURCES_ODB=$(FLOW)/final.odb SOURCES_OUT=$(FLOW)/power_sources.toml $(OPENROAD) scripts/power_sources.tcl
	cmp $(FLOW)/power_sources.toml signoff/power_sources.toml

# project checks on the latest database: scan shift, unknowns after reset, rule reports
LATEST_ODB := $(firstword $(wildcard $(FLOW)/final.odb $(FLOW)/eco3.odb $(FLOW)/eco2.odb $(FLOW)/eco.odb $(FLOW)/routed.odb) $(FLOW)/placed.odb)
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_NOISE := ifnone with an edge|Timing checks are not supported|constant selects in always

.PHONY: scan-netlist scan-sim scan-sim-fails xsim xsim-fails rule-reports rule-reports-fails

# scan shift through every chain
# Icarus, because only a four-state simulator shows an unknown bit. A run takes 10 to 15
# minutes at 116,000 cells.
SCAN_ODB ?= $(LATEST_ODB)
SCAN := build/scan
scan_run = iverilog -g2012 -gspecify -DFUNCTIONAL -I $(SCAN) -s scan_tb -o $(1)/scan.vvp \
    tests/scan/scan_tb.sv $(1)/netlist.v $(CELL_MODELS) > $(1)/compile.log 2>&1 \
    || (grep -Ev '$(SIM_NOISE)' $(1)/compile.log | tail -20; exit 1); \
  timeout 3600 vvp -n $(1)/scan.vvp > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; \
  grep -v 'SDF ERROR' $(1)/run.log | tail -12

# The checks take the database as it stands and never rebuild it.
scan-netlist:
	@mkdir -p $(SCAN)
	SCAN_ODB=$(SCAN_ODB) $(OPENROAD) scripts/scan_netlist.tcl > $(SCAN)/netlist.log 2>&1 || (tail -20 $(SCAN)/netlist.log; exit 1)
	@tail -1 $(SCAN)/netlist.log

scan-sim: scan-netlist
	@$(call scan_run,$(SCAN))
	@if grep -q 'SDF ERROR' $(SCAN)/run.log; then echo "the clock-to-output delays did not all apply"; exit 1; fi
	grep -q 'scan shift passed' $(SCAN)/run.log && grep -qx 'exit 0' $(SCAN)/run.log

scan-sim-fails: scan-netlist
	@mkdir -p $(SCAN)/doctored
	tclsh scripts/doctor_scan.tcl $(SCAN)/netlist.v $(SCAN)/chains.svh $(SCAN)/doctored/netlist.v
	@$(call scan_run,$(SCAN)/doctored)
	@if grep -q 'scan shift passed' $(SCAN)/doctored/run.log; then echo "the scan simulation passed a doctored netlist"; exit 1; fi
	grep -q 'FAIL scan_out\[2\] is known after' $(SCAN)/doctored/run.log
	grep -Eq 'FAIL chain 5 position 70[01] holds' $(SCAN)/doctored/run.log

# unknowns on the control outputs after reset, on the RTL or with XSIM_NETLIST on a netlist
# (XSIM_FLAGS=+chains for one with its chains stitched)
XSIM_NETLIST ?=
XSIM_CYCLES ?= 24000
XSIM_FLAGS ?=
XSIM := build/xsim
xsim_run = iverilog -g2012 -DFUNCTIONAL -s xsim_tb -o $(1)/xsim.vvp tests/xsim/xsim_tb.sv $(2) $(CELL_MODELS) \
    > $(1)/compile.log 2>&1 || (grep -Ev '$(SIM_NOISE)' $(1)/compile.log | tail -20; exit 1); \
  timeout 3600 vvp -n $(1)/xsim.vvp +cycles=$(XSIM_CYCLES) $(XSIM_FLAGS) > $(1)/run.log 2>&1; echo "exit $$?" >> $(1)/run.log; \
  tail -6 $(1)/run.log

xsim:
	@mkdir -p $(XSIM)
	@$(call xsim_run,$(XSIM),$(if $(XSIM_NETLIST),$(XSIM_NETLIST),$(RTL)))
	grep -q 'x check passed' $(XSIM)/run.log && grep -qx 'exit 0' $(XSIM)/run.log

# the register port's acknowledge without its reset
xsim-fails:
	@mkdir -p $(XSIM)/doctored
	sed '/if (!port_rst_n) begin/,/end else begin/{/reg_ack <= 1.b0;/d}' rtl/register_port.sv > $(XSIM)/doctored/register_port.sv
	@if cmp -s rtl/register_port.sv $(XSIM)/doctored/register_port.sv; then echo "the reset was not removed"; exit 1; fi
	@$(call xsim_run,$(XSIM)/doctored,$(filter-out rtl/register_port.sv,$(RTL)) $(XSIM)/doctored/register_port.sv)
	@if grep -q 'x check passed' $(XSIM)/doctored/run.log; then echo "the x check passed without the reset"; exit 1; fi
	grep -q 'reg_ack x' $(XSIM)/doctored/run.log

# rule reports: clock layers, reserved Metal5 tracks, padding
RULES_ODB ?= $(LATEST_ODB)
RULES := build/rules
RULE_REPORTS := clock_layers reserved_tracks padding
rule_report = if RULES_ODB=$(2) RULES_OUT=$(1) $(OPENROAD) scripts/report_$(3).tcl > $(1)/$(3).log 2>&1; \
  then echo "$(3): PASS"; else echo "$(3): FAIL"; fi | tee -a $(1)/results.txt

rule-reports:
	@mkdir -p $(RULES)
	@rm -f $(RULES)/results.txt
	@$(foreach report,$(RULE_REPORTS),$(call rule_report,$(RULES),$(RULES_ODB),$(report));)
	@! grep -q FAIL $(RULES)/results.txt

rule-reports-fails:
	@mkdir -p $(RULES)/doctored
	@rm -f $(RULES)/doctored/results.txt
	RULES_ODB=$(RULES_ODB) RULES_OUT=$(RULES)/doctored $(OPENROAD) scripts/doctor_rules.tcl > $(RULES)/doctored/doctor.log 2>&1 \
	  || (tail -20 $(RULES)/doctored/doctor.log; exit 1)
	@$(foreach report,$(RULE_REPORTS),$(call rule_report,$(RULES)/doctored,$(RULES)/doctored/doctored.odb,$(report));)
	@if grep -q PASS $(RULES)/doctored/results.txt; then echo "a rule report passed a doctored database"; exit 1; fi
	grep -q '^clk has 5.00 um on Metal2' $(RULES)/doctored/clock_layers.rpt
	grep -q '^supply wire   VDD .* on the track at y = 504.0' $(RULES)/doctored/reserved_tracks.rpt
	grep -q 'are 0.00 um apart' $(RULES)/doctored/padding.rpt

# outline fixed at RTL freeze
OUTLINE_ODB ?= $(LATEST_ODB)
OUTLINE := build/outline

.PHONY: outline-check outline-check-fails clock-report clock-report-fails

outline-check:
	OUTLINE_ODB=$(OUTLINE_ODB) $(OPENROAD) scripts/check_outline.tcl

outline-check-fails:
	@mkdir -p $(OUTLINE)/doctored
	OUTLINE_ODB=$(OUTLINE_ODB) OUTLINE_OUT=$(OUTLINE)/doctored $(OPENROAD) scripts/doctor_outline.tcl > $(OUTLINE)/doctored/doctor.log 2>&1 \
	  || (tail -20 $(OUTLINE)/doctored/doctor.log; exit 1)
	@if OUTLINE_ODB=$(OUTLINE)/doctored/doctored.odb $(OPENROAD) scripts/check_outline.tcl > $(OUTLINE)/doctored/check.log 2>&1; then \
	  echo "the outline check passed a doctored database"; exit 1; fi
	grep 'FAIL die is 2451.84, 1648.08 um, not 2451.84, 1644.30 um' $(OUTLINE)/doctored/check.log

# clock tree: arrivals, skew and the SRAM clock lead, one session a corner
CLOCK_ODB ?= $(FLOW)/final.odb
CLOCK_SPEF ?= $(CLOCK_ODB:.odb=.spef)
CLOCKS := build/clock_tree
CLOCK_CORNERS := slow typ fast
clock_report = rm -f $(1)/clock_tree_$(3).rpt; \
  if CLOCK_ODB=$(2) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(3) CLOCK_OUT=$(1) $(OPENROAD) scripts/report_clock_tree.tcl > $(1)/$(3).log 2>&1; \
  then echo "clock tree $(3): PASS"; else echo "clock tree $(3): FAIL"; fi | tee -a $(1)/results.txt; \
  if [ -f $(1)/clock_tree_$(3).rpt ]; then cat $(1)/clock_tree_$(3).rpt; else tail -5 $(1)/$(3).log; fi

clock-report:
	@mkdir -p $(CLOCKS)
	@rm -f $(CLOCKS)/results.txt
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_report,$(CLOCKS),$(CLOCK_ODB),$(corner));)
	@! grep -q FAIL $(CLOCKS)/results.txt

clock-report-fails:
	@mkdir -p $(CLOCKS)/doctored
	@rm -f $(CLOCKS)/doctored/results.txt
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_OUT=$(CLOCKS)/doctored $(OPENROAD) scripts/doctor_clock_tree.tcl > $(CLOCKS)/doctored/doctor.log 2>&1 \
	  || (tail -20 $(CLOCKS)/doctored/doctor.log; exit 1)
	@$(call clock_report,$(CLOCKS)/doctored,$(CLOCKS)/doctored/doctored.odb,slow)
	@if grep -q PASS $(CLOCKS)/doctored/results.txt; then echo "the clock tree report passed a doctored database"; exit 1; fi
	grep 'FAIL u_inverse_engine/u_inv_x0/u_macro/A_CLK leads the clk registers by .* less than' $(CLOCKS)/doctored/clock_tree_slow.rpt

# sign-off: the GDS from a clean checkout, the project's own checks on the final database,
# then the sign-off command in every mode and corner. Every step runs and is reported.
# The own checks come first because they take minutes and the command's DRC takes hours.
SIGNOFF_LOGS := build/signoff_steps
signoff: $(FLOW)/final.gds
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/steps.txt
	@$(call signoff_step,power-sources,$(MAKE) --no-print-directory check-power-sources)
	@$(call signoff_step,rule-reports,$(MAKE) --no-print-directory rule-reports)
	@$(call signoff_step,rule-reports-fails,$(MAKE) --no-print-directory rule-reports-fails)
	@$(call signoff_step,outline,$(MAKE) --no-print-directory -k outline-check outline-check-fails)
	@$(call signoff_step,clock-tree,$(MAKE) --no-print-directory -k clock-report clock-report-fails)
	@$(call signoff_step,views,$(MAKE) --no-print-directory views)
	@$(call signoff_step,lef,$(MAKE) --no-print-directory -k check-lef check-lef-fails)
	@$(call signoff_step,xsim,$(MAKE) --no-print-directory xsim)
	@$(call signoff_step,xsim-netlist,$(MAKE) --no-print-directory xsim XSIM_NETLIST=$(FLOW)/synth.v)
	@$(call signoff_step,scan-sim,$(MAKE) --no-print-directory scan-sim)
	@$(call signoff_step,scan-sim-fails,$(MAKE) --no-print-directory scan-sim-fails)
	@$(call signoff_step,signoff,signoff run signoff/imbabura_sic.toml)
	@passed=$$(grep -c ' PASS ' $(SIGNOFF_LOGS)/steps.txt); failed=$$(grep -c ' FAIL ' $(SIGNOFF_LOGS)/steps.txt); \
	  echo "signoff steps: $$passed passed, $$failed failed"; tail -1 $(SIGNOFF_LOGS)/signoff.log; test $$failed -eq 0

signoff_step = start=$$(date +%s); \
  if $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
  echo "$(1) $$result $$(( $$(date +%s) - start )) s" >> $(SIGNOFF_LOGS)/steps.txt; \
  echo "signoff $(1): $$result"

# congestion map of the last global route
congestion-map: $(FLOW)/grt.odb
	python3 scripts/congestion_map.py $(FLOW)/congestion.rpt $(FLOW)/congestion.png $(FLOW)/placed.def
