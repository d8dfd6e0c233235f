# COMMANDS

SYNTH := gatesyn
PNR := laypnr -threads 4 -no_init -no_splash -exit
SIM := poppy sim

# Four-state bench runs: top, include folders, sources; plusargs follow.
FOUR_STATE_SIM = $(SIM) --top $(1) --timescale 1ns/1ps --threads 4 --seed 1 $(addprefix -I,$(2)) $(3)
EQUIV := eqcheck

.PHONY: tool-versions

tool-versions:
	@for tool in $(SYNTH) laypnr poppy $(EQUIV); do \
		command -v $$tool > /dev/null || { echo "$$tool is not installed" >&2; exit 1; }; \
	done
	@$(SYNTH) --version
	@laypnr -version
	@poppy --version
	@$(EQUIV) --version

# SYNTHESIS

SYNTH_EFFORT ?= high
SLVT_LIMIT := 32
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R
SYNTH_LIBS := $(strip $(call corner_libs,SS))
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

$(SYNTH_NETLIST): design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(KIT_FILES)
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP), log in $(SYNTH_DIR)/synth.log"
	@SYNTH_TOP=$(TOP) \
	SYNTH_OUTPUT=$(SYNTH_DIR) \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=constraints/$(TOP)_func.sdc \
	SYNTH_LIBERTY="$(SYNTH_LIBS)" \
	SYNTH_MACRO_LIBERTY="$(MACRO_LIBS)" \
	SYNTH_LEF="$(SYNTH_LEFS)" \
	SYNTH_RC=$(LAYER_RC_TCL) \
	SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_NETLIST=$@.new \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { grep 'ERROR' $(SYNTH_DIR)/synth.log || tail -20 $(SYNTH_DIR)/synth.log; rm -f $@.new; exit 1; }
	@if grep 'SDC-00[0-9]' $(SYNTH_DIR)/synth.log; then \
		echo "synthesis could not run every constraint" >&2; rm -f $@.new; exit 1; fi
	@grep 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/reports/summary.txt
	@awk '$$1 == "vt_SL_percent" && $$2 > $(SLVT_LIMIT) { exit 1 }' $(SYNTH_DIR)/reports/summary.txt \
		|| { echo "SLVT cells exceed $(SLVT_LIMIT)% of the standard cells" >&2; rm -f $@.new; exit 1; }
	@mv $@.new $@

# EQUIVALENCE

EQUIV_REFERENCE := $(SYNTH_DIR)/reference.v
EQUIV_WALL := 1800

$(EQUIV_REFERENCE): design.json $(RTL_FILES)
	@mkdir -p $(SYNTH_DIR)
	@echo "reference: $@"
	@$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
		--remove-port scan_out -o $@ --findings $@.found $(RTL_FILES) > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }

# Scan outputs come from the chains, which the reference lacks, and scan_en is
# held low, so a stitched netlist compares with the RTL too.
define run_equivalence
	@echo "equivalence: $(1) against the RTL, log in $(2)/eqcheck.log"
	@tclsh tools/eqcheck/prepare.tcl run_dir=$(2) top=$(TOP) reference=$(EQUIV_REFERENCE) \
		netlist=$(1) hints=$(SYNTH_DIR)/hints liberty="$(SYNTH_LIBS) $(MACRO_LIBS)" \
		clocks="clk cfg_clk" constants="scan_en 0" removed_ports=scan_out \
		ignored_cells="TAPCELL* FILLER* DECAP*" wall=$(EQUIV_WALL)
	@cd $(2) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
		grep 'Verdict' eqcheck.log || tail -5 run.log; exit $$status
endef

.PHONY: equivalence ci-equivalence

equivalence: $(SYNTH_NETLIST) $(EQUIV_REFERENCE)
	$(call run_equivalence,$(SYNTH_NETLIST),$(SYNTH_DIR)/equivalence)

ci-equivalence: $(CI_PLACE_TARGET) $(EQUIV_REFERENCE)
	$(call run_equivalence,$(CI_PLACED_NETLIST),$(CI_DIR)/equivalence)

# The final netlist too: the clock tree stage stitches the chains again and
# rewires their ends, after the placed netlist that CI proves.
.PHONY: final-equivalence
final-equivalence: $(PNR_DIR)/final.odb $(EQUIV_REFERENCE)
	$(call run_equivalence,$(PNR_DIR)/final.v,build/equivalence_final)

.PHONY: bench-poppy

bench-poppy: bench-four-state
