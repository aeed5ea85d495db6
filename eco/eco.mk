# Release 1.4 ECO: ERROR_MASK on release 1.3's spare cells

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_PATCHES := $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH))
ECO_SOURCES := $(RTL) $(wildcard tb/* tests/cases/*) design.json

.PHONY: eco-src eco-synth ci-eco-signoff

# Patched copy of the RTL, testbench and test cases
# The committed rtl/ and tb/ stay release 1.3's design, so the patches go onto a copy.
$(ECO_STAMPS)/src: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco/design_json.py FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch to $(ECO_SRC)"; \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py --prefix $(ECO_SRC) design.json $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, the sign-off's reference netlist
# The same script and constraints as release 1.3, on the patched copy.
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))

$(ECO_STAMPS)/synth: $(ECO_STAMPS)/src $(SDC) $(SETTINGS) tools/synth.tcl tools/tools.mk $(STAMPS)/tools FORCE
	$(stamp)

$(ECO)/synth/$(TOP).v: private BUILD := $(ECO)
$(ECO)/synth/$(TOP).v: RTL = $(ECO_RTL)
$(ECO)/synth/$(TOP).v: $(ECO_STAMPS)/synth | $(ECO_SRC)/design.json
	$(call run_synth,$(ECO)/synth)

eco-synth: $(ECO)/synth/$(TOP).v

# Bench of the patched copy, for CI
ci-eco-signoff: $(ECO_SRC)/design.json
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only lock,design,bench --out build/signoff/ci_eco

# Named mutants of the error mask, each a copy of the patched RTL with one edit
# Every mutant must fail the run that holds the error_mask test, which must pass unmutated.
VERILATOR ?= verilator
ECO_MUTANT_RUN := +test=errors,error_count,error_mask
ECO_MUTANT_JOBS ?= 4
ECO_MUTANT_THREADS ?= 2
ECO_CELL_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/design.json
	python3 eco/mutants.py --design $(ECO_SRC)/design.json --run "$(ECO_MUTANT_RUN)" --work $(ECO)/mutants \
	  --models sim/fakeram_256x64.v $(ECO_CELL_MODELS) --verilator "$(VERILATOR)" \
	  --jobs $(ECO_MUTANT_JOBS) --threads $(ECO_MUTANT_THREADS)

# Patch netlist on the spare masters
# The new unit of the patched RTL with its joins to release 1.3's registers, mapped by synthesis
# with every master but the spare cells' barred, against the release's timing at its boundary.
ECO_PATCH := $(ECO)/patch
ECO_PATCH_FILES = eco/mask_patch.v $(ECO_SRC)/rtl/lcm_error_mask.v

$(ECO_STAMPS)/patch: eco/mask_patch.v eco/mask_patch.sdc $(ECO_STAMPS)/src $(SETTINGS) tools/patch_synth.tcl tools/tools.mk $(STAMPS)/tools FORCE
	$(stamp)

$(ECO_PATCH)/mask_patch.v: $(ECO_STAMPS)/patch | $(ECO_SRC)/design.json
	$(call run_patch_synth,$(ECO_PATCH),mask_patch,$(ECO_PATCH_FILES),eco/mask_patch.sdc)

# Spare assignment and the edit list
# The patch cells take the free spares that shorten their nets and keep the patch's timing, and
# the patch flops join the nearest link of a core chain.

$(ECO_STAMPS)/assign: eco/patch_place.py eco/mask_patch.bind eco/mask_patch.sdc $(ECO_STAMPS)/patch $(STAMPS)/11_final FORCE
	$(stamp)

$(ECO_PATCH)/edits.tcl: $(ECO_STAMPS)/assign | $(ECO_PATCH)/mask_patch.v $(BUILD)/11_final.odb
	python3 eco/patch_place.py --def $(BUILD)/11_final.def --patch $(ECO_PATCH)/mask_patch.v --binding eco/mask_patch.bind \
	  --chains $(BUILD)/7_cts.chains --settings $(SETTINGS) --edits $@.new \
	  --budgets eco/mask_patch.sdc --chains-out $(ECO_PATCH)/chains --report $(ECO_PATCH)/assignment.rpt
	@mv $@.new $@

# Connection on a copy of the routed release database
ECO_CONNECT := $(ECO)/2_eco_connect

$(ECO_STAMPS)/2_eco_connect: eco/eco_connect.tcl eco/eco_units.tcl $(LOAD) $(SETTINGS) tools/tools.mk $(ECO_STAMPS)/assign FORCE
	$(stamp)

$(ECO_CONNECT).odb: private BUILD := $(ECO)
$(ECO_CONNECT).odb: export ECO_DIR = $(CURDIR)/eco
$(ECO_CONNECT).odb: export ECO_EDITS = $(CURDIR)/$(ECO_PATCH)/edits.tcl
$(ECO_CONNECT).odb: export ECO_NET_PREFIX = eco_mask_
$(ECO_CONNECT).odb: $(ECO_STAMPS)/2_eco_connect | $(ECO_PATCH)/edits.tcl
	$(call run_pnr,2_eco_connect,eco/eco_connect.tcl,build/flow/11_final.odb)

.PHONY: eco-patch eco-connect
eco-patch: $(ECO_PATCH)/edits.tcl
eco-connect: $(ECO_CONNECT).odb

# Routing of the changed nets, every other wire held
ECO_ROUTE := $(ECO)/3_eco_route

$(ECO_STAMPS)/3_eco_route: eco/eco_route.tcl $(SETTINGS) tools/tools.mk $(ECO_STAMPS)/2_eco_connect FORCE
	$(stamp)

$(ECO_ROUTE).odb: private BUILD := $(ECO)
$(ECO_ROUTE).odb: export ECO_DIR = $(CURDIR)/eco
$(ECO_ROUTE).odb: export ECO_TOUCHED = $(CURDIR)/$(ECO_CONNECT).touched
$(ECO_ROUTE).odb: $(ECO_STAMPS)/3_eco_route | $(ECO_CONNECT).odb
	$(call run_pnr,3_eco_route,eco/eco_route.tcl,$(ECO_CONNECT).odb)

# Checks, timing and GDS of the ECO layout
ECO_FINAL := $(ECO)/4_eco_final

$(ECO_STAMPS)/4_eco_final: eco/eco_final.tcl eco/eco_units.tcl $(TIMED) $(LOAD) $(SETTINGS) $(SDC) tools/tools.mk \
  $(ECO_STAMPS)/3_eco_route FORCE
	$(stamp)

$(ECO_FINAL).odb: private BUILD := $(ECO)
$(ECO_FINAL).odb: export ECO_DIR = $(CURDIR)/eco
$(ECO_FINAL).odb: export ECO_USED = $(CURDIR)/$(ECO_CONNECT).used
$(ECO_FINAL).odb: export ECO_NET_PREFIX = eco_mask_
$(ECO_FINAL).odb: $(ECO_STAMPS)/4_eco_final | $(ECO_ROUTE).odb
	$(call run_pnr,4_eco_final,eco/eco_final.tcl,$(ECO_ROUTE).odb)

$(ECO_FINAL).gds: $(ECO_FINAL).odb
	$(call stream_gds,$(ECO),4_eco_final)

.PHONY: eco-route eco-final eco-views eco-signoff
eco-route: $(ECO_ROUTE).odb
eco-final: $(ECO_FINAL).gds

# Views of the ECO layout
ECO_VIEWS := $(ECO)/views
eco-views: $(ECO_FINAL).gds
	$(MAKE) views VIEWS_STAGE=$(ECO_FINAL) VIEWS=$(ECO_VIEWS)

# Sign-off of the ECO, and the own scripts on its layout
# The release equivalence applies to release 1.3's synthesis alone, so it is not repeated here.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_SCRIPTS := $(filter-out equivalence-release,$(SIGNOFF_SCRIPTS)) eco-wires
ECO_SCRIPT_SETTINGS = SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_REPORT_DIR=build/signoff/$(TOP)_eco \
  LAYOUT_DEF=$(ECO_FINAL).def LAYOUT_NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(ECO_PATCH)/chains \
  SCRIPTS_WORK=$(ECO)/scripts XCHECK_RTL="$(ECO_RTL)" VIEWS_STAGE=$(ECO_FINAL) VIEWS=$(ECO_VIEWS) \
  POWER_OUT=build/signoff/$(TOP)_eco_power POWER_LOWER_CONFIG=signoff/$(TOP)_eco_workload.toml

eco-signoff: eco-views $(ECO)/synth/$(TOP).v
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_eco
	$(MAKE) -k $(ECO_SIGNOFF_SCRIPTS) $(ECO_SCRIPT_SETTINGS)

# Wiring of the ECO layout against release 1.3's, net by net and layer by layer
# Only the nets whose pins the ECO changed may change, and the power layers not at all. The
# layers that did change are printed, M6 and M7 with them.
ECO_HELD_LAYERS := M8,V8,M9,V9
.PHONY: eco-wires
eco-wires:
	python3 eco/wire_diff.py $(BUILD)/11_final.def $(ECO_FINAL).def --held-layers $(ECO_HELD_LAYERS) \
	  --allowed-nets $(ECO_CONNECT).touched

# Frozen check of the upper signal layers, which the ECO aims to leave as released
# Its verdict is recorded, and the ECO's own configuration holds the power layers alone.
.PHONY: eco-frozen-upper
eco-frozen-upper:
	$(SIGNOFF) run signoff/$(TOP)_eco_upper.toml --only frozen -j $(THREADS) --out build/signoff/$(TOP)_eco_upper

# Spare islands over the ECO layout, those that the patch uses marked
.PHONY: eco-picture-spares
eco-picture-spares: $(ECO_FINAL).gds
	$(MAKE) picture-spares LAYOUT_DEF=$(ECO_FINAL).def SPARES_PICTURE=doc/images/$(TOP)_eco_spares.png
