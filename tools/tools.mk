# Tool commands of the flow

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
THREADS := 8
SDC_HELPER_DIR := /opt/signoff

# Versions of the tools, part of every stage's stamp
TOOL_VERSIONS = { $(GATESYN) --version; $(LAYPNR) -version; $(EQCHECK) --version; }

# Synthesis: $(1) output folder
define run_synth
	@mkdir -p $(1)
	@echo "synth: $(TOP) -> $(1) (log $(1)/synth.log)"
	@start=$$(date +%s); \
	FLOW_SETTINGS=$(CURDIR)/$(SETTINGS) SYNTH_DIR=$(CURDIR)/$(1) SYNTH_SDC=$(CURDIR)/$(SDC) \
	SDC_HELPER_DIR=$(SDC_HELPER_DIR) RTL_FILES="$(addprefix $(CURDIR)/,$(RTL))" \
	$(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt; \
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# Layout stage: $(1) stage name, $(2) script, $(3) input database or netlist
define run_pnr
	@mkdir -p $(BUILD)
	@echo "$(1): $(2) on $(3) (log $(BUILD)/$(1).log)"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow STAGE_INPUT=$(CURDIR)/$(3) STAGE_OUTPUT=$(CURDIR)/$(BUILD)/$(1) \
	SDC_FILE=$(CURDIR)/$(SDC) SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC) \
	$(LAYPNR) -threads $(THREADS) -exit $(2) > $(BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(BUILD)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/runtimes.txt; \
	grep -E '^(worst slack|tns|scene|eco:|antenna:|Design area)|GRT-9038|DRT-9903' $(BUILD)/$(1).log | tail -12 || true
endef

# Check script on a layout stage: $(1) script, $(2) database, $(3) log
define run_pnr_check
	@FLOW_DIR=$(CURDIR)/flow STAGE_INPUT=$(CURDIR)/$(2) SDC_FILE=$(CURDIR)/$(SDC) \
	$(LAYPNR) -threads $(THREADS) -exit $(1) > $(3) 2>&1; status=$$?; \
	grep '^check' $(3); exit $$status
endef

# Report script on a layout stage: $(1) script, $(2) database, $(3) log, $(4) more environment
define run_pnr_report
	@FLOW_DIR=$(CURDIR)/flow STAGE_INPUT=$(CURDIR)/$(2) SDC_FILE=$(CURDIR)/$(SDC) SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC) $(4) \
	$(LAYPNR) -threads $(THREADS) -exit $(1) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
endef

# Layout picture: $(1) DEF, $(2) PNG
IMAGE_RESIZE ?= convert
define run_picture
	@echo "picture: $(1) -> $(2)"
	@QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR)/flow PICTURE_DEF=$(CURDIR)/$(1) PICTURE_PNG=$(CURDIR)/$(2).large.png \
	$(OPENROAD) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1 || { tail -20 $(BUILD)/picture.log; exit 1; }
	@$(IMAGE_RESIZE) $(2).large.png -resize 480x480 -colors 32 $(2) && rm -f $(2).large.png
endef

# Equivalence of a netlist with the RTL: $(1) netlist, $(2) real path of the work folder, $(3) RTL
# files when not the head's, with no synthesis hints then
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below. The scan outputs come off both designs, scan_en is
# held at 0, and the two clocks turn the pulse guards off.
EQCHECK_BUDGET_S := 3600
EQCHECK_LIBS = $(SS_LIBS)
define run_equivalence
	@rm -rf $(2) && mkdir -p $(2)/reference $(2)/netlist
	@echo "equivalence: reference of $(TOP) from $(if $(3),$(firstword $(3)) and the rest of its RTL,the RTL), scan outputs removed"
	@$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $(2)/reference/$(TOP).v $(if $(3),$(3),$(RTL)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
	@python3 scripts/remove_ports.py scan_out $(1) $(2)/netlist/$(TOP).v
	@$(if $(3),true,cp -r $(BUILD)/synth/stages $(2)/stages)
	@{ echo "input_paths:"; \
	   echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	   echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'ring_clk']"; \
	   echo "control_rule: off"; \
	   echo "constants: {scan_en: 0}"; \
	   $(if $(3),,echo "hints: ['stages']";) \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; \
	   echo "report_json: 'report.json'"; \
	   echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	@start=$$(date +%s); \
	cd $(2) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	tail -5 run.log; echo "equivalence: exit $$status in $$(( $$(date +%s) - start )) s" | tee -a $(CURDIR)/$(BUILD)/runtimes.txt; \
	exit $$status
endef

# Equivalence of two versions of the RTL: $(1) reference RTL files, $(2) RTL files under check,
# $(3) work folder, $(4) sed script that gives the synthesized macros the reference's instance names
# The checker takes a netlist as the design under check, so the files under check are synthesized
# first, and their inner stages guide the proof. Scan outputs are handled as in run_equivalence.
RTL_EQUIVALENCE_BUDGET_S := 1800
define run_rtl_equivalence
	@work=$$(mkdir -p $(3) && cd $(3) && pwd -P); \
	rm -rf $$work/reference $$work/synth $$work/netlist $$work/stages && mkdir -p $$work/reference $$work/synth $$work/netlist; \
	echo "rtl-equivalence: reference of $(TOP) from $(dir $(firstword $(1))), scan outputs removed (log $$work/reference.log)"; \
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  -o $$work/reference/$(TOP).v $(1) > $$work/reference.log 2>&1 || { tail -20 $$work/reference.log; exit 1; }; \
	echo "rtl-equivalence: synthesis of $(TOP) from $(dir $(firstword $(2))) (log $$work/synth.log)"; \
	$(GATESYN) --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) --unit-per-file --no-translate-off --period 833 \
	  --registers keep --same-polarity --threads $(THREADS) --stages $$work/stages -o $$work/synth/$(TOP).v \
	  $(2) > $$work/synth.log 2>&1 || { tail -20 $$work/synth.log; exit 1; }; \
	python3 scripts/remove_ports.py scan_out $$work/synth/$(TOP).v $$work/synth/$(TOP).ports.v || exit 1; \
	sed -e '$(4)' $$work/synth/$(TOP).ports.v > $$work/netlist/$(TOP).v || exit 1; \
	{ echo "input_paths:"; \
	  echo "  - ['reference/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "  - ['netlist/$(TOP).v', 'reference/$(TOP).v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(EQCHECK_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(RTL_EQUIVALENCE_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $$work/job.yaml; \
	echo "rtl-equivalence: checking (log $$work/run.log)"; \
	start=$$(date +%s); \
	cd $$work && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	grep 'Verdict' run.log || tail -5 run.log; \
	echo "rtl-equivalence: exit $$status in $$(( $$(date +%s) - start )) s"; \
	exit $$status
endef

# Layout checks on broken inputs: $(1) database, $(2) output folder
define run_pnr_check_fails
	PNR_SHELL="$(LAYPNR) -threads $(THREADS)" bash scripts/check_gpl_fails.sh $(1) $(SDC) $(2)
endef

# Four-state simulation of the control output check: $(1) file list, $(2) log
# The exit status goes into the log, where the verdict step reads it.
POPPY ?= poppy
define run_xcheck
	@echo "xcheck: simulating $(1) (log $(2))"
	@$(POPPY) sim -f $(1) --top xcheck_tb --seed 1 -nospecify > $(2) 2>&1; echo "simulator exit $$?" >> $(2)
endef

# Testbench run in the simulator: $(1) file list, $(2) plusargs, $(3) log
# The run passes when the simulator exits 0 and the bench's last verdict is BENCH PASS.
define run_bench
	@echo "bench: $(2) (log $(3))"
	@$(POPPY) sim -f $(1) --top brunig_lcm_tb --seed 1 -nospecify --timescale 1ns/1ps $(2) > $(3) 2>&1; status=$$?; \
	grep -E '^(\[|MISMATCH|BENCH)' $(3) | tail -16; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(3) | tail -1); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' $(3); then \
	  echo "bench: FAIL (simulator exit $$status, verdict '$$verdict')"; exit 1; fi
endef

# Hand-off view of a routed database: $(1) name, $(2) script, $(3) database, $(4) output prefix,
# $(5) corner, $(6) constraints
define run_views
	@mkdir -p $(dir $(4))
	@echo "views: $(1): $(2) on $(3) (log $(4).log)"
	@start=$$(date +%s); \
	FLOW_DIR=$(CURDIR)/flow STAGE_INPUT=$(CURDIR)/$(3) STAGE_OUTPUT=$(CURDIR)/$(4) VIEWS_CORNER=$(5) \
	SDC_FILE=$(if $(6),$(CURDIR)/$(6)) \
	$(LAYPNR) -threads $(THREADS) -exit $(2) > $(4).log 2>&1 || { tail -30 $(4).log; exit 1; }; \
	grep '^views:' $(4).log; echo "views: $(1): $$(( $$(date +%s) - start )) s"
endef

# Check of the hand-off views, both timing runs in the layout tool: $(1) options of the check
define run_check_views
	python3 scripts/check_views.py --timer "$(LAYPNR) -threads $(THREADS)" $(1)
endef

# Check of broken views: $(1) routed DEF, views folder, work folder
define run_check_views_fails
	VIEWS_TIMER="$(LAYPNR) -threads $(THREADS)" bash scripts/check_views_fails.sh $(1)
endef

# ECO patch synthesis on the spare masters: $(1) output folder, $(2) top, $(3) files, $(4) constraints
define run_patch_synth
	@mkdir -p $(1)
	@echo "eco-patch: synthesis of $(2) on the spare masters (log $(1)/synth.log)"
	@FLOW_SETTINGS=$(CURDIR)/$(SETTINGS) PATCH_DIR=$(CURDIR)/$(1) PATCH_TOP=$(2) PATCH_FILES="$(addprefix $(CURDIR)/,$(3))" PATCH_SDC=$(CURDIR)/$(4) \
	$(GATESYN) tools/patch_synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef
