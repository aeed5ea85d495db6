# Release 1.1 ECO: the error counter

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_PATCHES := $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH))
ECO_SOURCES := $(RTL) $(wildcard tb/* tests/cases/*) design.json

.PHONY: eco-src eco-synth eco-cones eco-place eco-route eco-repair eco-final eco-frozen eco-views eco-signoff ci-eco-signoff eco-cones-fails

# Patched copy of the RTL, testbench and test cases
# The committed rtl/ and tb/ stay the release 1.0 design, so the patches go onto a copy.
$(ECO)/stamps/src: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk eco/design_json.py FORCE
	$(stamp)

$(ECO_SRC)/design.json: $(ECO)/stamps/src
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch to $(ECO_SRC)"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py --prefix $(ECO_SRC) design.json $@

eco-src: $(ECO_SRC)/design.json

# Synthesis of the patched RTL
# The same script and constraints as release 1.0, on the patched copy. Registers keep their
# RTL names, so the ECO matches them with the routed database by name.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))

$(ECO)/stamps/synth: $(RTL) $(ECO_RTL_PATCH) $(SDC) $(SETTINGS) tools/synth.tcl tools/tools.mk $(STAMPS)/tools FORCE
	$(stamp)

$(ECO)/synth/$(TOP).v: RTL = $(ECO_RTL)
$(ECO)/synth/$(TOP).v: $(ECO)/stamps/synth | $(ECO_SRC)/design.json
	$(call run_synth,$(ECO)/synth)

eco-synth: $(ECO)/synth/$(TOP).v

# Edit list of the change
# The new registers' cones come from the patched synthesis, cut wherever a net of the release
# netlist is proved equal. The read data and refusal endpoints take the patch netlist, which
# is proved equal to the patched synthesis at each of them.
ECO_STAMPS := $(ECO)/stamps
ECO_CLOCK_FROM := u_control.error_kind[0]$$_SDFF_PP0_
ECO_NEW_REGISTERS := u_control.error_count*
ECO_LEFS = $(call setting,{*}$$cell_lefs $$macro_lef)

$(ECO_STAMPS)/cones: eco/cones.py eco/read_patch.v $(STAMPS)/synth $(ECO)/stamps/synth FORCE
	$(stamp)

$(ECO)/cones/edits.tcl: $(ECO_STAMPS)/cones | $(BUILD)/synth/$(TOP).v $(ECO)/synth/$(TOP).v
	@mkdir -p $(dir $@)
	python3 eco/cones.py --old $(BUILD)/synth/$(TOP).v --new $(ECO)/synth/$(TOP).v --lef $(ECO_LEFS) \
	  --liberty $(SS_LIBS) --endpoints '$(ECO_NEW_REGISTERS)' --patch eco/read_patch.v \
	  --clock-from '$(ECO_CLOCK_FROM)' --output $(ECO)/cones/edits.json

eco-cones: $(ECO)/cones/edits.tcl

# Layout stages of the change, on a copy of the routed release database
# BUILD is private to these targets, so that a release stage that they need is built in its own
# folder.
ECO_PLACE := $(ECO)/2_eco_place

# The chain file is written by the release's clock tree stage
$(BUILD)/7_cts.chains: $(BUILD)/7_cts.odb
ECO_ROUTE := $(ECO)/3_eco_route
ECO_FINAL := $(ECO)/4_eco_repair

$(ECO_STAMPS)/2_eco_place: eco/eco_place.tcl eco/eco_scan.tcl eco/eco_units.tcl $(ECO)/cones/edits.tcl $(BUILD)/7_cts.chains \
  $(LOAD) $(SETTINGS) $(SDC) $(SHIFT_SDC) tools/tools.mk $(STAMPS)/11_final FORCE
	$(stamp)

$(ECO_PLACE).odb: private BUILD := $(ECO)
$(ECO_PLACE).odb: export ECO_DIR = $(CURDIR)/eco
$(ECO_PLACE).odb: export ECO_EDITS = $(CURDIR)/$(ECO)/cones/edits.tcl
$(ECO_PLACE).odb: export ECO_CHAINS_IN = $(CURDIR)/build/flow/7_cts.chains
$(ECO_PLACE).odb: export ECO_CHAINS_OUT = $(CURDIR)/$(ECO_PLACE).chains
$(ECO_PLACE).odb: $(ECO_STAMPS)/2_eco_place | build/flow/11_final.odb
	$(call run_pnr,2_eco_place,eco/eco_place.tcl,build/flow/11_final.odb)

$(ECO_STAMPS)/3_eco_route: eco/eco_route.tcl eco/eco_units.tcl $(LOAD) $(SETTINGS) $(SDC) $(SHIFT_SDC) tools/tools.mk \
  $(ECO_STAMPS)/2_eco_place FORCE
	$(stamp)

$(ECO_ROUTE).odb: private BUILD := $(ECO)
$(ECO_ROUTE).odb: export ECO_DIR = $(CURDIR)/eco
$(ECO_ROUTE).odb: export ECO_TOUCHED = $(CURDIR)/$(ECO_PLACE).touched
$(ECO_ROUTE).odb: $(ECO_STAMPS)/3_eco_route | $(ECO_PLACE).odb
	$(call run_pnr,3_eco_route,eco/eco_route.tcl,$(ECO_PLACE).odb)

$(ECO_STAMPS)/4_eco_repair: eco/eco_repair.tcl eco/eco_units.tcl $(LOAD) $(SETTINGS) $(SDC) $(SHIFT_SDC) \
  tools/tools.mk $(ECO_STAMPS)/3_eco_route FORCE
	$(stamp)

$(ECO_FINAL).odb: private BUILD := $(ECO)
$(ECO_FINAL).odb: export ECO_DIR = $(CURDIR)/eco
$(ECO_FINAL).odb: export ECO_ADDED = $(CURDIR)/$(ECO_PLACE).added
$(ECO_FINAL).odb: export ECO_CHANGE_PINS = $(CURDIR)/$(ECO_PLACE).endpoints
$(ECO_FINAL).odb: export ECO_REMOVED = $(CURDIR)/$(ECO_PLACE).removed
$(ECO_FINAL).odb: $(ECO_STAMPS)/4_eco_repair | $(ECO_ROUTE).odb
	$(call run_pnr,4_eco_repair,eco/eco_repair.tcl,$(ECO_ROUTE).odb)

# GDS of the changed layout, streamed as the release's
$(ECO_FINAL).gds: $(ECO_FINAL).odb
	$(call stream_gds,$(ECO),4_eco_repair)

eco-place: $(ECO_PLACE).odb
eco-route: $(ECO_ROUTE).odb
eco-repair: $(ECO_FINAL).odb
eco-final: $(ECO_FINAL).gds

# Frozen table of the ECO's sign-off, committed
eco-frozen: $(ECO_FINAL).odb
	python3 eco/frozen_table.py --removed $(ECO_FINAL).removed --edits $(ECO)/cones/edits.tcl \
	  --start build/flow/11_final.def --output signoff/$(TOP)_eco.frozen.toml

# Views of the changed layout
ECO_VIEWS := $(ECO)/views
eco-views: $(ECO_FINAL).gds
	$(MAKE) views VIEWS_STAGE=$(ECO_FINAL) VIEWS=$(ECO_VIEWS)

# Sign-off of the change, and the own scripts on its layout
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SCRIPT_SETTINGS = SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_REPORT_DIR=build/signoff/$(TOP)_eco \
  LAYOUT_DEF=$(ECO_FINAL).def LAYOUT_NETLIST=$(ECO_FINAL).v SCAN_CHAINS=$(ECO_PLACE).chains \
  SCRIPTS_WORK=$(ECO)/scripts XCHECK_RTL="$(ECO_RTL)" VIEWS_STAGE=$(ECO_FINAL) VIEWS=$(ECO_VIEWS) \
  POWER_OUT=build/signoff/$(TOP)_eco_power

eco-signoff: eco-views
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_eco
	$(if $(SIGNOFF_SCRIPTS),$(MAKE) $(SIGNOFF_SCRIPTS) $(ECO_SCRIPT_SETTINGS))

# Bench of the patched copy, for CI
ci-eco-signoff: $(ECO_SRC)/design.json
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/ci_eco

# Run the edit list on a patch that decodes address 0x0009 in place of 0x0005; it must be refused
eco-cones-fails: $(ECO)/cones/edits.tcl
	@echo "eco-cones-fails: address bits 2 and 3 swapped in the patch (log $(ECO)/bad/cones.log)"
	@mkdir -p $(ECO)/bad
	sed 's/core_address\[2\]/core_address[@]/g; s/core_address\[3\]/core_address[2]/g; s/core_address\[@\]/core_address[3]/g' \
	  eco/read_patch.v > $(ECO)/bad/read_patch.v
	@! cmp -s eco/read_patch.v $(ECO)/bad/read_patch.v || { echo "eco-cones-fails: the patch was not changed"; exit 1; }
	@python3 eco/cones.py --old $(BUILD)/synth/$(TOP).v --new $(ECO)/synth/$(TOP).v --lef $(ECO_LEFS) \
	  --liberty $(SS_LIBS) --endpoints '$(ECO_NEW_REGISTERS)' --patch $(ECO)/bad/read_patch.v \
	  --clock-from '$(ECO_CLOCK_FROM)' --output $(ECO)/bad/edits.json > $(ECO)/bad/cones.log 2>&1; \
	status=$$?; tail -2 $(ECO)/bad/cones.log; \
	if [ $$status -eq 0 ]; then echo "eco-cones-fails: FAIL, a wrong patch was accepted"; exit 1; fi; \
	grep -q "differs from the new netlist" $(ECO)/bad/cones.log || { echo "eco-cones-fails: FAIL, refused for another reason"; exit 1; }; \
	echo "eco-cones-fails: PASS, the patch of address 0x0009 was refused"
