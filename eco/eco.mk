# Release 1.1 ECO: the error counter

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH := eco/rtl.patch
ECO_TB_PATCH := eco/tb.patch
ECO_PATCHES := $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH))
ECO_SOURCES := $(RTL) $(wildcard tb/* tests/cases/*) design.json

.PHONY: eco-src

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
