TOP := soldotna

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)

.DEFAULT_GOAL := all
.PHONY: all kit synth ci

all: kit synth gds views

# REDUCED STACK

export KIT_DIR := build/kit
export TECH_LEF := $(KIT_DIR)/asap7_tech_m7.lef
export TRACKS_TCL := $(KIT_DIR)/make_tracks.tcl
export LAYER_RC_TCL := $(KIT_DIR)/setRC.tcl
export RCX_RULES := $(KIT_DIR)/rcx_patterns.rules
KIT_FILES := $(TECH_LEF) $(TRACKS_TCL) $(LAYER_RC_TCL) $(RCX_RULES)

kit: $(KIT_FILES)

$(KIT_FILES) &: flow/stack/derive_stack.tcl
	tclsh flow/stack/derive_stack.tcl $(PLATFORM_DIR) $(KIT_DIR)

# LIBRARIES

# Threshold flavours in use, and the standard-cell Liberty of one corner
VT := R L
corner_libs = $(foreach vt,$(VT:%=%VT), \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

MACROS := fakeregfile_128x64 fakeram_256x64
export MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
export CELL_LEFS := $(VT:%=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef)
export SLOW_LIBS := $(strip $(call corner_libs,SS)) $(MACRO_LIBS)
export TYPICAL_LIBS := $(strip $(call corner_libs,TT)) $(MACRO_LIBS)
export FAST_LIBS := $(strip $(call corner_libs,FF)) $(MACRO_LIBS)
export LIB_FILES ?= $(SLOW_LIBS)

# SYNTHESIS

SYNTH_DIR := build/syn
export NETLIST := $(SYNTH_DIR)/$(TOP).v
export SDC_FILE := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_NETLIST := $(NETLIST)

synth: $(SYNTH_NETLIST) $(SDC_FILE)

# The layout reads the functional constraints with scan_en left free, so that
# repair sees the shift paths as well.
$(SDC_FILE): $(SDC_FILES)
	@mkdir -p $(SYNTH_DIR)
	printf 'set ::scan_enable_free 1\nsource constraints/$(TOP)_func.sdc\n' > $@

# LAYOUT, MODELS AND BENCH

-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk
-include tb/bench.mk
include scripts/scan.mk
include scripts/docs.mk
include scripts/reports.mk
include scripts/stack.mk

# CONTINUOUS INTEGRATION

CI_DIR := build/ci
SIGNOFF := signoff run signoff/$(TOP).toml -j 4

# The layout that CI stops at, as flow/flow.mk gives it
CI_PLACE_TARGET ?= place
CI_PLACED_DEF ?= build/pnr/place.def
CI_PLACED_NETLIST ?= build/pnr/place.v
CI_STEPS := tool-versions ci-bench synth equivalence ci-place ci-equivalence ci-early ci-floorplan \
	check-abstract-case check-vias-case check-stack-rules check-stack-rules-case

include tools/tools.mk

.PHONY: ci-bench ci-place ci-early ci-floorplan

ci:
	@mkdir -p $(CI_DIR); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off reads the derived extraction rules at every corner, even for the bench.
ci-bench: $(KIT_FILES)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bench

ci-place: $(CI_PLACE_TARGET)

ci-early: $(CI_PLACE_TARGET)
	$(SIGNOFF) --early $(CI_PLACED_DEF) --out $(CI_DIR)/early

ci-floorplan: check-floorplan

# TARGETS OF OTHER INCLUDES

# Each stands in until its include defines it, and fails so that nothing
# passes unbuilt.
define missing_include
$(1):
	@echo "make $(1): $(2) is missing" >&2; exit 1
endef

ifeq ($(wildcard flow/flow.mk),)
$(foreach target,place layout check-floorplan views,$(eval $(call missing_include,$(target),flow/flow.mk)))
endif
ifeq ($(wildcard model/model.mk),)
$(eval $(call missing_include,model,model/model.mk))
endif
ifeq ($(wildcard tb/bench.mk),)
$(eval $(call missing_include,bench,tb/bench.mk))
endif

# SIGN-OFF FEED POINTS

.PHONY: power-sources
power-sources: $(PNR_DIR)/7_detail.odb
	python3 scripts/power_sources.py $(PNR_DIR)/feed_points.csv signoff/soldotna.power.toml

# WHOLE SIGN-OFF
# The layout to GDS and views, the sign-off command, then the project's own
# checks. Each runs even when an earlier one fails.

SIGNOFF_CHECKS := check-stack-rules check-floorplan check-gds check-vias check-abstract check-pin-order-table check-vt scan-shift \
	mode-change xcheck clock-skew

.PHONY: signoff
signoff: gds views
	@failed=0; \
	$(SIGNOFF) --out build/signoff/$(TOP) || failed=1; \
	for check in $(SIGNOFF_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; failed=1; }; \
	done; \
	test $$failed -eq 0
