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
