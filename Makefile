# Brunig-LCM

# Design: brunig_lcm, the 16 KB block of both speed grades, or brunig_lcm_8k, the 8 KB derivative.
# Each has its own settings, build folder and views.
DESIGN ?= brunig_lcm
ifeq ($(DESIGN),brunig_lcm)
SETTINGS := flow/settings.tcl
BUILD := build/flow
VIEWS := build/views
else ifeq ($(DESIGN),brunig_lcm_8k)
SETTINGS := flow/settings_8k.tcl
BUILD := build/flow_8k
VIEWS := build/views_8k
else
$(error DESIGN is brunig_lcm or brunig_lcm_8k, not $(DESIGN))
endif
TOP := $(DESIGN)
export FLOW_SETTINGS := $(CURDIR)/$(SETTINGS)
STAMPS := $(BUILD)/stamps
# The 16 KB design reads every RTL file but the derivative's top
RTL := $(sort $(if $(filter brunig_lcm,$(DESIGN)),$(filter-out rtl/brunig_lcm_8k.v,$(wildcard rtl/*.v)),$(wildcard rtl/*.v)))
SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
LOAD := flow/load.tcl
export FLOW_HOME ?= /opt/orfs/flow

comma := ,
empty :=
space := $(empty) $(empty)

# Slow-corner Liberty, as the flow settings list it
SS_LIBS = $(shell echo 'source $(SETTINGS); puts [corner_libs SS]' | tclsh)

include tools/tools.mk

.PHONY: all synth floorplan gpl place cts grt route eco final signoff picture picture-routed picture-units picture-spares ir-maps outline sources equivalence \
        check-gpl check-gpl-fails check-floorplan check-floorplan-fails ci-gpl ci-signoff ci-early clean-flow FORCE
all: final

# Content stamps
# A stamp lists the hashes of a stage's inputs, the stamp of the stage before it among them, and
# is rewritten only when that list changes. Stages depend on stamps, so they are redone when the
# content of an input changes and never because of dates alone.
define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/tools: FORCE
	@mkdir -p $(dir $@)
	@$(TOOL_VERSIONS) > $@.new 2>&1
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: tools changed"; fi

# Synthesis
$(STAMPS)/synth: $(RTL) $(SDC) $(SETTINGS) tools/synth.tcl tools/tools.mk $(STAMPS)/tools FORCE
	$(stamp)

$(BUILD)/synth/$(TOP).v: $(STAMPS)/synth
	$(call run_synth,$(BUILD)/synth)

synth: $(BUILD)/synth/$(TOP).v

# Layout stages
# stage NAME, SCRIPT, STAGE BEFORE, INPUT FILE, MORE INPUTS
define layout_stage
$(STAMPS)/$(1): flow/$(2).tcl $(4) $(LOAD) $(SETTINGS) $(SDC) tools/tools.mk $(STAMPS)/$(3) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(STAMPS)/$(1) | $(5)
	$$(call run_pnr,$(1),flow/$(2).tcl,$(5))
endef

$(eval $(call layout_stage,2_floorplan,floorplan,synth,$(wildcard flow/floorplan_*.tcl),$(BUILD)/synth/$(TOP).v))
$(eval $(call layout_stage,3_scan_swap,scan_swap,2_floorplan,,$(BUILD)/2_floorplan.odb))
$(eval $(call layout_stage,4_global_place,global_place,3_scan_swap,,$(BUILD)/3_scan_swap.odb))
$(eval $(call layout_stage,5_scan_stitch,scan_stitch,4_global_place,flow/scan_units.tcl,$(BUILD)/4_global_place.odb))
$(eval $(call layout_stage,5_spares,spares,5_scan_stitch,,$(BUILD)/5_scan_stitch.odb))
$(eval $(call layout_stage,6_detail_place,detail_place,5_spares,,$(BUILD)/5_spares.odb))

# From the clock tree on every stage times both modes at every corner
TIMED := flow/report_timing.tcl $(SHIFT_SDC)
$(eval $(call layout_stage,7_cts,cts,6_detail_place,$(TIMED) flow/scan_units.tcl flow/scan_order.tcl,$(BUILD)/6_detail_place.odb))
$(eval $(call layout_stage,8_grt,global_route,7_cts,$(TIMED),$(BUILD)/7_cts.odb))
$(eval $(call layout_stage,9_route,detail_route,8_grt,$(TIMED),$(BUILD)/8_grt.odb))

# Repair on the routed design, then fill and the final views
$(eval $(call layout_stage,10_eco,eco,9_route,$(TIMED),$(BUILD)/9_route.odb))
$(eval $(call layout_stage,11_final,final,10_eco,$(TIMED),$(BUILD)/10_eco.odb))

floorplan: $(BUILD)/2_floorplan.odb
gpl: $(BUILD)/5_scan_stitch.odb
place: $(BUILD)/6_detail_place.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
eco: $(BUILD)/10_eco.odb
final: $(BUILD)/11_final.gds $(BUILD)/$(TOP)_routed.png

# GDS of the final layout
# The technology file names its LEFs relative to the DEF, so the stream runs in the DEF's folder.
# The platform has no layout of the SRAM macro, which stays an empty cell.
setting = $(shell echo 'source $(SETTINGS); puts [join [list $(1)]]' | tclsh)
define stream_gds
	@echo "gds: $(1)/$(2).def -> $(1)/$(2).gds (log $(1)/gds.log)"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(call setting,$$platform_dir)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --use-relative-paths \
	  --lef-files $(call setting,$$tech_lef {*}$$cell_lefs $$macro_lef)
	@cd $(1) && GDS_ALLOW_EMPTY='$(call setting,$$macro_master)' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(2).def -rd in_files="$(call setting,{*}$$cell_gds)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(2).new.gds -rd tech_file=klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
	@mv $(1)/$(2).new.gds $(1)/$(2).gds
	@grep -E 'ERROR|LEF Cell|orphan' $(1)/gds.log || true
endef

$(BUILD)/11_final.gds: $(BUILD)/11_final.odb
	$(call stream_gds,$(BUILD),11_final)

# Picture of the placed design
$(BUILD)/$(TOP)_placed.png: $(BUILD)/6_detail_place.odb flow/picture.tcl
	$(call run_picture,$(BUILD)/6_detail_place.def,$@)

picture: $(BUILD)/$(TOP)_placed.png

# Picture of the routed design
$(BUILD)/$(TOP)_routed.png: $(BUILD)/11_final.odb flow/picture.tcl
	$(call run_picture,$(BUILD)/11_final.def,$@)

picture-routed: $(BUILD)/$(TOP)_routed.png

# Placement picture by unit, on the sign-off's layout unless UNITS_DEF names another DEF
PICTURES_WORK := build/pictures
UNITS_DEF ?= $(LAYOUT_DEF)
picture-units:
	python3 scripts/picture_units.py --def=$(UNITS_DEF) --output=doc/images/$(TOP)_units.png --work=$(PICTURES_WORK)

# Spare islands over the routed layout, those with spares in use marked
SPARES_PICTURE ?= doc/images/$(TOP)_spares.png
picture-spares:
	python3 scripts/picture_spares.py --def=$(LAYOUT_DEF) --output=$(SPARES_PICTURE) --work=$(PICTURES_WORK)

# Static drop of VDD and VSS from the sign-off's drop analysis, on the layout that it analysed
ir-maps:
	python3 scripts/ir_map.py --def=$(SIGNOFF_REPORT_DIR)/layout/final.def --ir=$(SIGNOFF_REPORT_DIR)/ir \
	  --sources=signoff/$(TOP).sources.toml --limits=signoff/$(TOP).limits.toml --output-dir=doc/images \
	  --work=$(PICTURES_WORK)

# Outline from the synthesized area
outline: $(BUILD)/synth/$(TOP).v
	python3 scripts/outline.py --netlist $(BUILD)/synth/$(TOP).v

# Bump feed points for the sign-off's IR analysis
sources: $(BUILD)/2_floorplan.odb
	python3 scripts/bump_sources.py --def $(BUILD)/2_floorplan.def --output signoff/$(TOP).sources.toml

# Setup endpoints of a layout stage by unit, register group and slack band
# PATHS_STAGE names the stage (default 7_cts, with the built tree); before the tree the clocks are ideal.
PATHS_STAGE ?= 7_cts
PATHS_WORK := build/paths/$(PATHS_STAGE)
.PHONY: timing-paths
timing-paths: $(BUILD)/$(PATHS_STAGE).odb
	@mkdir -p $(PATHS_WORK)
	$(call run_pnr_report,scripts/timing_paths.tcl,$<,$(PATHS_WORK)/paths.log,PATHS_OUTPUT=$(CURDIR)/$(PATHS_WORK)/paths \
	  PATHS_PROPAGATED=$(if $(filter 7_% 8_% 9_% 10_% 11_%,$(PATHS_STAGE)),1,0))
	@grep '^paths' $(PATHS_WORK)/paths.log
	python3 scripts/timing_summary.py $(PATHS_WORK)/paths.summary | tee $(PATHS_WORK)/summary.txt

# Checks at the end of global placement
check-gpl: $(BUILD)/5_scan_stitch.odb
	$(call run_pnr_check,scripts/check_gpl.tcl,$(BUILD)/5_scan_stitch.odb,$(BUILD)/check_gpl.log)

check-floorplan: $(BUILD)/5_scan_stitch.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_scan_stitch.def --chains $(BUILD)/5_scan_stitch.chains \
	  --netlist $(BUILD)/synth/$(TOP).v --sources signoff/$(TOP).sources.toml

# Run check-floorplan on copies of the layout that each break one rule; every run must fail
check-floorplan-fails: $(BUILD)/5_scan_stitch.odb
	bash scripts/check_floorplan_fails.sh $(BUILD)/5_scan_stitch $(BUILD)/synth/$(TOP).v $(BUILD)/bad

# Run check-gpl on broken constraints and layouts; every run must fail
check-gpl-fails: $(BUILD)/5_scan_stitch.odb
	$(call run_pnr_check_fails,$(BUILD)/5_scan_stitch.odb,$(BUILD)/bad_gpl)

ci-gpl: check-gpl

# Equivalence of the stitched netlist with the RTL
equivalence: $(BUILD)/5_scan_stitch.odb
	$(call run_equivalence,$(BUILD)/5_scan_stitch.v,$(realpath $(BUILD))/equivalence)

# Equivalence of the RTL with release 1.5's at the default bank depth
# Release 1.5's rtl/ is taken from git. Since BANK_ROWS came in, each bank holds its macro one
# generate level down, and the checker pairs macros by instance name, so the synthesized macros
# take release 1.5's names. RTL_EQUIVALENCE_FILES points the check at other RTL files.
RELEASE_COMMIT := e7c88a0
RELEASE_RTL := build/release_1_5
RTL_EQUIVALENCE_FILES ?= $(RTL)
.PHONY: rtl-equivalence
rtl-equivalence:
	@rm -rf $(RELEASE_RTL) && mkdir -p $(RELEASE_RTL)
	@echo "rtl-equivalence: release 1.5's rtl/ from $(RELEASE_COMMIT) -> $(RELEASE_RTL)"
	@git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_RTL)
	$(call run_rtl_equivalence,$(RELEASE_RTL)/rtl/*.v,$(RTL_EQUIVALENCE_FILES),build/rtl_equivalence,s/\.g_256\.u_sram/.u_sram/g)

# Sign-off
# One routed database of the 16 KB block serves both speed grades, and the derivative has its own.
SIGNOFF := signoff
ifeq ($(DESIGN),brunig_lcm)
GRADE ?= 1200mhz
ifeq ($(GRADE),1200mhz)
GRADE_NAME := $(TOP)_1200mhz
GRADE_PERIOD_PS := 833
else ifeq ($(GRADE),1000mhz)
GRADE_NAME := $(TOP)
GRADE_PERIOD_PS := 1000
else
$(error GRADE is 1200mhz or 1000mhz, not $(GRADE))
endif
VIEW_GRADE := $(GRADE)
VIEW_GRADES := 1200mhz:833 1000mhz:1000
else
GRADE := 8k
GRADE_NAME := $(TOP)
GRADE_PERIOD_PS := 833
VIEW_GRADE := 1200mhz
VIEW_GRADES := 1200mhz:833
endif
SIGNOFF_CONFIG ?= signoff/$(GRADE_NAME).toml
# --record renews runs/signoff.csv from the run's figures
SIGNOFF_FLAGS ?=
SIGNOFF_SCRIPTS := scan-shift xcheck slvt-share clock-skew ir-scaled power-compare hold-buffers check-views spare-reach

# Both designs are built to GDS and their views side by side, and the RTL at 256 rows is proved
# equal to release 1.5's. The three configurations then run one at a time, each followed by the
# targets in SIGNOFF_SCRIPTS: the 16 KB block at 1.2 GHz and at 1.0 GHz, then the derivative, whose
# pin order is also compared with the block's.
# A sign-off run of this size peaks at about 23 GB, so two never run together. Every run and
# script goes on when another fails, and the target fails at the end.
.PHONY: signoff signoff-builds signoff-build-16k signoff-build-8k
signoff: signoff-builds
	@status=0; \
	$(MAKE) rtl-equivalence || status=1; \
	$(SIGNOFF) run signoff/brunig_lcm_1200mhz.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/brunig_lcm_1200mhz || status=1; \
	$(MAKE) -k DESIGN=brunig_lcm GRADE=1200mhz $(SIGNOFF_SCRIPTS) || status=1; \
	$(SIGNOFF) run signoff/brunig_lcm.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/brunig_lcm || status=1; \
	$(MAKE) -k DESIGN=brunig_lcm GRADE=1000mhz $(SIGNOFF_SCRIPTS) || status=1; \
	$(SIGNOFF) run signoff/brunig_lcm_8k.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/brunig_lcm_8k || status=1; \
	$(MAKE) -k DESIGN=brunig_lcm_8k $(SIGNOFF_SCRIPTS) pin-compare || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a run or a script failed"; fi; \
	exit $$status

signoff-builds:
	$(MAKE) -j2 signoff-build-16k signoff-build-8k

signoff-build-16k:
	$(MAKE) DESIGN=brunig_lcm final views design-grade

signoff-build-8k:
	$(MAKE) DESIGN=brunig_lcm_8k final views

# Design description of the 1.2 GHz grade, design.json with clk at 0.833 ns
# make design-grades writes it, and design-grade fails when the committed copy differs.
.PHONY: design-grade design-grades
design-grade:
	python3 scripts/design_grade.py --check --period-ns 0.833 design.json design_1200mhz.json

design-grades:
	python3 scripts/design_grade.py --period-ns 0.833 design.json design_1200mhz.json

ci-signoff: design-grade
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

# Constraints and taps on the stitched layout, before the tree
ci-early: $(BUILD)/5_scan_stitch.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/5_scan_stitch.def --out build/signoff/early

clean-flow:
	rm -rf $(BUILD)

# Own sign-off scripts
# They read the sign-off's layout where it exists, else the last layout stage.
SCRIPTS_WORK := build/scripts/$(GRADE)
SIGNOFF_DEF := $(shell sed -n 's/^def *= *"\(.*\)"/\1/p' $(SIGNOFF_CONFIG))
last_stage = $(lastword $(shell ls $(BUILD)/[0-9]*_*.$(1) 2>/dev/null | sort -V))
LAYOUT_DEF ?= $(firstword $(wildcard $(SIGNOFF_DEF)) $(call last_stage,def))
LAYOUT_NETLIST ?= $(firstword $(wildcard $(SIGNOFF_DEF:.def=.v)) $(call last_stage,v))
SCAN_CHAINS ?= $(BUILD)/7_cts.chains
SIGNOFF_REPORT_DIR ?= build/signoff/$(GRADE_NAME)

.PHONY: scan-shift xcheck slvt-share clock-skew ir-scaled power-compare scripts-fails hold-buffers spare-reach

# Shift a pattern through every chain of the layout netlist
scan-shift:
	python3 scripts/scan_shift.py --netlist=$(LAYOUT_NETLIST) --chains=$(SCAN_CHAINS) \
	  --work=$(SCRIPTS_WORK)/scan_shift

# Control outputs known after reset, on the RTL and on the layout netlist
XCHECK_WORK ?= $(SCRIPTS_WORK)/xcheck
XCHECK_RTL ?= $(RTL)
xcheck:
	python3 scripts/xcheck.py files --work=$(XCHECK_WORK) --netlist=$(LAYOUT_NETLIST) \
	  $(if $(XCHECK_WITHOUT_RESET),--unit-without-reset=$(XCHECK_WITHOUT_RESET)) $(XCHECK_RTL)
	$(call run_xcheck,$(XCHECK_WORK)/rtl.f,$(XCHECK_WORK)/rtl.log)
	$(call run_xcheck,$(XCHECK_WORK)/netlist.f,$(XCHECK_WORK)/netlist.log)
	python3 scripts/xcheck.py verdict $(XCHECK_WORK)/rtl.log $(XCHECK_WORK)/netlist.log

# SLVT share of the layout's standard cells
slvt-share:
	python3 scripts/slvt_share.py --def=$(LAYOUT_DEF) --limit-pct=35

# Core clock skew at the slow and fast corners
SKEW_LIMIT_PS ?= 80
clock-skew:
	python3 scripts/clock_skew.py --def=$(LAYOUT_DEF) --sdc=$(SDC) --parasitics=$(SIGNOFF_REPORT_DIR)/parasitics \
	  --limit-ps=$(SKEW_LIMIT_PS) --work=$(SCRIPTS_WORK)/clock_skew --openroad=$(OPENROAD)

# Static drop with the standard cells' dynamic power scaled by 1.25
ir-scaled:
	python3 scripts/ir_scaled.py --def=$(LAYOUT_DEF) --report=$(SIGNOFF_REPORT_DIR) --config=$(SIGNOFF_CONFIG) \
	  --scale=1.25 --limit-pct=$(IR_LIMIT_PCT) --work=$(SCRIPTS_WORK)/ir_scaled --openroad=$(OPENROAD)
IR_LIMIT_PCT ?= 3

# Standard-cell power of the power virus against the workload, each from a sign-off power run
# The workload's run also judges its power goal, and the virus's power is the sign-off run's own.
POWER_HIGHER ?= test=virus
POWER_LOWER ?= test=workload
POWER_LOWER_CONFIG ?= signoff/$(GRADE_NAME)_workload.toml
POWER_LOWER_CHECKS ?= bench,placement,power,goals
POWER_OUT ?= build/signoff/$(GRADE)
power-compare:
	python3 scripts/power_compare.py --config=$(SIGNOFF_CONFIG) --higher=$(POWER_HIGHER) --lower=$(POWER_LOWER) \
	  --lower-config=$(POWER_LOWER_CONFIG) --lower-checks=$(POWER_LOWER_CHECKS) \
	  $(if $(wildcard $(SIGNOFF_REPORT_DIR)/report.json),--higher-report=$(SIGNOFF_REPORT_DIR)) \
	  --out=$(POWER_OUT) --work=$(SCRIPTS_WORK)/power_compare $(if $(POWER_REUSE),--reuse)

# Spare cells of a layout against the plan, and their reach
# The banks' pin channels stay free of islands, so their reach has a limit of its own. On the layout
# of a fix the used spares are listed, and the limits hold for the free ones.
SPARE_REACH_UM ?= 30
SPARE_CHANNEL_REACH_UM ?= 60
SPARE_PATCH_ISLANDS ?= 8
SPARE_PATCH_UM ?= 100
spare-reach:
	python3 scripts/spare_reach.py --def=$(LAYOUT_DEF) --reach-um=$(SPARE_REACH_UM) \
	  --channel-reach-um=$(SPARE_CHANNEL_REACH_UM) --patch-islands=$(SPARE_PATCH_ISLANDS) --patch-um=$(SPARE_PATCH_UM)

# Hold buffers of a layout by the endpoints that they serve
# Release 1.5's goals. At 833 ps the write slots are clocked near the mean, and each of their 1,122
# flops needs about one buffer on its wr_ input, so the goal allows 10% over that. In all, fewer
# than release 1.2's 2,876, as in release 1.3.
# The derivative's goals are 10% over its closure run's counts (run 50: 1,511 on wr_, 2,315 in all),
# so that a later layout that spends more is seen.
HOLD_DEF ?= $(LAYOUT_DEF)
ifeq ($(DESIGN),brunig_lcm_8k)
HOLD_WR_MAX ?= 1662
HOLD_ALL_MAX ?= 2546
else
HOLD_WR_MAX ?= 1234
HOLD_ALL_MAX ?= 2875
endif
hold-buffers:
	@echo "hold buffers: $(HOLD_DEF) (log $(SCRIPTS_WORK)/hold_buffers.log)"
	@mkdir -p $(SCRIPTS_WORK)
	@FLOW_DIR=$(CURDIR)/flow HOLD_DEF=$(HOLD_DEF) HOLD_PREFIX=hold HOLD_WR_MAX=$(HOLD_WR_MAX) HOLD_ALL_MAX=$(HOLD_ALL_MAX) $(OPENROAD) -exit scripts/hold_buffers.tcl \
	  > $(SCRIPTS_WORK)/hold_buffers.log 2>&1; status=$$?; grep '^hold' $(SCRIPTS_WORK)/hold_buffers.log; exit $$status

# Pin order of the derivative against the 16 KB block's committed one, notch pins from the inner corner
inner_corner = $(shell echo 'source $(1); puts [expr {$$die_width - $$notch_width}]' | tclsh)
.PHONY: pin-compare
pin-compare: $(VIEWS)/$(TOP).pins.csv
	python3 scripts/pin_compare.py --reference views/brunig_lcm.pins.csv --pins $< \
	  --reference-corner $(call inner_corner,flow/settings.tcl) --corner $(call inner_corner,$(SETTINGS))

# Run the own scripts on broken inputs; every run must fail
scripts-fails:
	bash scripts/scripts_fails.sh $(LAYOUT_NETLIST) $(LAYOUT_DEF) $(SCAN_CHAINS) $(SCRIPTS_WORK)/bad

# Hand-off views
# The abstract, the pin order, both netlists, and at each corner the timing model with the SPEF
# of its extraction, all from one routed database.
VIEWS_STAGE ?= $(BUILD)/11_final
VIEW_STAMPS := $(VIEWS)/stamps
VIEW_CORNERS := SS FF TT
MODEL_SDC := $(VIEWS)/func_model.sdc
lower = $(shell echo $(1) | tr A-Z a-z)
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(call lower,$(corner)).lib)

.PHONY: views views-commit check-views check-views-fails

# Hand-off constraints of both modes for each grade, the port budgets resolved on the routed layout
# The layout is built at 833 ps and the 1.0 GHz grade's constraints differ only in the period and the
# bounds that follow it.
define view_sdc
$(VIEW_STAMPS)/sdc_$(1): flow/views_sdc.tcl $(VIEWS_STAGE).odb $(SDC) $(SHIFT_SDC) $(LOAD) $(SETTINGS) tools/tools.mk FORCE
	$$(stamp)

$(VIEWS)/$(1)/func.sdc: export SHIFT_SDC_FILE = $(CURDIR)/$(SHIFT_SDC)
$(VIEWS)/$(1)/func.sdc: export CLK_PERIOD_PS = $(2)
$(VIEWS)/$(1)/func.sdc: $(VIEW_STAMPS)/sdc_$(1)
	$$(call run_views,constraints $(1),flow/views_sdc.tcl,$(VIEWS_STAGE).odb,$(VIEWS)/$(1)/sdc,,$(SDC))

$(VIEWS)/$(1)/shift.sdc: $(VIEWS)/$(1)/func.sdc
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc,$(word 1,$(subst :, ,$(grade))),$(word 2,$(subst :, ,$(grade))))))
VIEW_SDCS := $(foreach grade,$(VIEW_GRADES),$(addprefix $(VIEWS)/$(word 1,$(subst :, ,$(grade)))/,func.sdc shift.sdc))

# Constraints of the models, without a driving cell on the clock ports
# A model writer may count the clock driver into every arc, so the models never see it. The
# resets keep theirs, and the rule fails when the functional constraints no longer hold the line.
MODEL_CLOCK_DRIVE := set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk rst_n ring_rst_n}]
MODEL_RESET_DRIVE := set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n}]
$(MODEL_SDC): $(SDC)
	@mkdir -p $(dir $@)
	@awk -v clocks='$(MODEL_CLOCK_DRIVE)' -v resets='$(MODEL_RESET_DRIVE)' \
	  'NR == 1 { print "# Generated by make views from $<, clock ports without a driving cell" } \
	   $$0 == clocks { print resets; found = 1; next } { print } END { exit !found }' $< > $@.new \
	  || { rm -f $@.new; echo "views: $< has no line '$(MODEL_CLOCK_DRIVE)'"; exit 1; }
	@mv $@.new $@
	@echo "views: $@ from $<"

# Abstract and netlists
$(VIEW_STAMPS)/abstract: flow/views.tcl $(VIEWS_STAGE).odb $(SETTINGS) tools/tools.mk FORCE
	$(stamp)

$(VIEWS)/$(TOP).lef: $(VIEW_STAMPS)/abstract
	$(call run_views,abstract,flow/views.tcl,$(VIEWS_STAGE).odb,$(VIEWS)/$(TOP),,)

$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP).physical.v: $(VIEWS)/$(TOP).lef

# Timing model and SPEF of each corner, one session a corner
define view_model
$(VIEW_STAMPS)/model_$(2): flow/views_model.tcl $(VIEWS_STAGE).odb $(MODEL_SDC) $(SETTINGS) tools/tools.mk FORCE
	$$(stamp)

$(VIEWS)/$(TOP)_$(2).lib: $(VIEW_STAMPS)/model_$(2)
	$$(call run_views,model $(1),flow/views_model.tcl,$(VIEWS_STAGE).odb,$(VIEWS)/$(TOP)_$(2),$(1),$(MODEL_SDC))

$(VIEWS)/$(TOP)_$(2).spef: $(VIEWS)/$(TOP)_$(2).lib
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner),$(call lower,$(corner)))))

# Pin order
$(VIEWS)/$(TOP).pins.csv: $(VIEW_STAMPS)/abstract scripts/pin_order.py
	python3 scripts/pin_order.py --def $(VIEWS_STAGE).def --output $@

views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).pins.csv $(VIEW_MODELS) $(VIEW_SDCS) $(MODEL_SDC)

# Copy the abstract and the pin order into the repository
views-commit: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).pins.csv
	@mkdir -p views
	cp $^ views/

# Check the views against the routed layout, the models at SS and FF
CHECK_VIEWS_OPTIONS = --top $(TOP) --def $(VIEWS_STAGE).def --lef $(VIEWS)/$(TOP).lef --netlist $(VIEWS)/$(TOP).v --sdc $(MODEL_SDC) \
  $(foreach corner,SS FF,--corner $(corner) $(addprefix $(VIEWS)/$(TOP)_$(call lower,$(corner)),.lib .spef))
CHECK_SDC_OPTIONS = --db $(VIEWS_STAGE).odb --sdc-pair func $(SDC) $(VIEWS)/$(VIEW_GRADE)/func.sdc \
  --sdc-pair shift $(SHIFT_SDC) $(VIEWS)/$(VIEW_GRADE)/shift.sdc
check-views: export CLK_PERIOD_PS = $(GRADE_PERIOD_PS)
check-views: views
	$(call run_check_views,--parts abstract$(comma)timing$(comma)sdc $(CHECK_VIEWS_OPTIONS) $(CHECK_SDC_OPTIONS) --work $(VIEWS)/check)

# Run check-views on the typical model in place of the slow one, on an abstract with one pin
# moved and on hand-off constraints that count from another register; each run must fail
check-views-fails: views
	$(call run_check_views_fails,$(VIEWS_STAGE).def $(VIEWS) $(VIEWS)/bad)

# ERROR_MASK landing sweep at a clk period between the grades, in the simulator, outside the sign-off's bench
# BENCH_DESIGN=design_8k.json runs the derivative's bench, and BENCH_TEST and BENCH_PERIOD_NS another test or period.
BENCH_DESIGN ?= design.json
BENCH_TEST ?= mask_landing
BENCH_PERIOD_NS ?= 0.840
BENCH_WORK = build/bench_period/$(basename $(notdir $(BENCH_DESIGN)))
.PHONY: bench-period
bench-period:
	python3 scripts/bench_files.py --design $(BENCH_DESIGN) --output $(BENCH_WORK)/bench.f
	$(call run_bench,$(BENCH_WORK)/bench.f,+test=$(BENCH_TEST) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_WORK)/$(BENCH_TEST)_$(BENCH_PERIOD_NS).log)

# Ordering models, outside CI
.PHONY: model
model:
	$(MAKE) -C model
