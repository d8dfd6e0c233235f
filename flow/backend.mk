# BACK END INPUTS
# The clock tree, routing and ECO stages time both modes at the slow and the
# fast corner, and the views need the typical one. Those corners' libraries
# are named like the slow corner's.

FAST_LIB_FILES ?= $(subst _SS_,_FF_,$(LIB_FILES))
TYPICAL_LIB_FILES ?= $(subst _SS_,_TT_,$(LIB_FILES))
RCX_RULES ?= $(KIT_DIR)/rcx_patterns.rules
PYTHON_EXE ?= python3
TOP ?= soldotna
VT ?= R L
CELL_GDS ?= $(VT:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)
LAYER_MAP ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
VIEW_DIR ?= build/views
REPORT_DIR := $(PNR_DIR)/reports

FUNC_SDC ?= constraints/$(TOP)_func.sdc
SHIFT_SDC ?= constraints/$(TOP)_shift.sdc

BACKEND_ENV = FAST_LIB_FILES="$(FAST_LIB_FILES)" RCX_RULES=$(RCX_RULES) \
	FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC)

# STAGE RULES
# Each stage reads the database of the one before it, and is run again only
# when its digest changes, as in the placement stages. The stages from routing
# on extract their layout with the stack's rules.

PNR_EXTRACT := flow/extract_stage.tcl flow/extract.tcl $(RCX_RULES)

$(PNR_DIR)/8_tree.digest: $(PNR_DIR)/7_detail.digest pnr-force
	$(call pnr_digest,$< flow/tree.tcl $(PNR_COMMON))

$(PNR_DIR)/8_tree.odb: $(PNR_DIR)/8_tree.digest | $(PNR_DIR)/7_detail.odb
	$(call pnr_stage,tree.tcl,$(BACKEND_ENV))

$(PNR_DIR)/8_cts.digest: $(PNR_DIR)/8_tree.digest pnr-force
	$(call pnr_digest,$< flow/cts.tcl $(PNR_COMMON))

$(PNR_DIR)/8_cts.odb: $(PNR_DIR)/8_cts.digest | $(PNR_DIR)/8_tree.odb
	$(call pnr_stage,cts.tcl,$(BACKEND_ENV))

$(PNR_DIR)/9_route.digest: $(PNR_DIR)/8_cts.digest pnr-force
	$(call pnr_digest,$< flow/route.tcl $(PNR_COMMON) $(PNR_EXTRACT))

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/9_route.digest | $(PNR_DIR)/8_cts.odb
	$(call pnr_stage,route.tcl,$(BACKEND_ENV))

$(PNR_DIR)/10_eco.digest: $(PNR_DIR)/9_route.digest pnr-force
	$(call pnr_digest,$< flow/eco.tcl $(PNR_COMMON) $(PNR_EXTRACT))

$(PNR_DIR)/10_eco.odb: $(PNR_DIR)/10_eco.digest | $(PNR_DIR)/9_route.odb
	$(call pnr_stage,eco.tcl,$(BACKEND_ENV))

$(PNR_DIR)/final.digest: $(PNR_DIR)/10_eco.digest pnr-force
	$(call pnr_digest,$< flow/final.tcl $(PNR_COMMON) $(PNR_EXTRACT))

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.digest | $(PNR_DIR)/10_eco.odb
	$(call pnr_stage,final.tcl,$(BACKEND_ENV) FINAL_SOURCE=10_eco)

# GDS
# The cells' layouts are merged into the routed DEF. The memories have no
# layout and stay empty cells.

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/gds.py
	@echo "layout: flow/gds.py writes $@"
	@$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/final.def --top $(TOP) --technology $(LAYER_MAP) \
		--lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) \
		--empty 'fake(ram|regfile)_.*' --output $@ > $(PNR_DIR)/gds.log 2>&1 \
		|| { tail -n 20 $(PNR_DIR)/gds.log; rm -f $@; exit 1; }

# TARGETS

.PHONY: cts route eco final gds views check-gds check-gds-case check-vias check-vias-case check-vt check-vt-case \
	clock-skew

cts: $(PNR_DIR)/8_cts.odb

route: $(PNR_DIR)/9_route.odb

eco: $(PNR_DIR)/10_eco.odb

final: $(PNR_DIR)/final.odb

gds: $(PNR_DIR)/final.gds check-gds

# GDS CHECK
# No shape on M8 or M9, nor on a reserved M7 track. The kept bad case is
# streamed with the kit's own LEF, which still has M8 and M9, and must fail on
# each fault that it holds.

GDS_CASE := tests/cases/gds_faults
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

check-gds: $(PNR_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_gds.py $< --top $(TOP) --settings flow/settings.tcl

check-gds-case:
	@mkdir -p $(VIEW_DIR)/cases
	@$(PYTHON_EXE) flow/gds.py --def $(GDS_CASE).def --top gds_faults --technology $(LAYER_MAP) \
		--lef $(KIT_TECH_LEF) --output $(VIEW_DIR)/cases/gds_faults.gds > $(VIEW_DIR)/cases/gds_faults.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/cases/gds_faults.log; exit 1; }
	@if $(PYTHON_EXE) scripts/check_gds.py $(VIEW_DIR)/cases/gds_faults.gds --top gds_faults \
		--settings flow/settings.tcl > $(VIEW_DIR)/cases/check_gds.log 2>&1; then \
		echo "the GDS check passed a bad case"; exit 1; fi
	@grep '^FAIL' $(VIEW_DIR)/cases/check_gds.log | sed 's/:.*//' | sort > $(VIEW_DIR)/cases/check_gds.found
	@sort $(GDS_CASE).expected | diff - $(VIEW_DIR)/cases/check_gds.found \
		|| { echo "the GDS check missed or added faults on the bad case"; exit 1; }
	@echo "GDS check failed the bad case as expected"

# VIA ENCLOSURE CHECK
# Every via of the GDS, over the whole die, against the kit's rules of
# enclosure on two opposite sides. The kept bad case holds straps and a wire
# that end too close to their cuts, beside ones that pass, and must fail with
# exactly its listed faults.

VIA_CASE := tests/cases/via_faults

check-vias: $(PNR_DIR)/final.gds
	$(PYTHON_EXE) scripts/check_vias.py $< --top $(TOP) --every-layer

check-vias-case: $(TECH_LEF)
	@mkdir -p $(VIEW_DIR)/cases
	@$(PYTHON_EXE) flow/gds.py --def $(VIA_CASE).def --top via_faults --technology $(LAYER_MAP) \
		--lef $(TECH_LEF) --output $(VIEW_DIR)/cases/via_faults.gds > $(VIEW_DIR)/cases/via_faults.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/cases/via_faults.log; exit 1; }
	@if $(PYTHON_EXE) scripts/check_vias.py $(VIEW_DIR)/cases/via_faults.gds --top via_faults \
		> $(VIEW_DIR)/cases/check_vias.log 2>&1; then \
		echo "the via enclosure check passed a bad case"; exit 1; fi
	@grep '^FAIL' $(VIEW_DIR)/cases/check_vias.log | sed 's/ lack .*//' | sort > $(VIEW_DIR)/cases/check_vias.found
	@sort $(VIA_CASE).expected | diff - $(VIEW_DIR)/cases/check_vias.found \
		|| { echo "the via enclosure check missed or added faults on the bad case"; exit 1; }
	@echo "via enclosure check failed the bad case as expected"

# ABSTRACT CHECK
# The abstract against the die, the netlist's ports, the pin order, the
# reserved M7 tracks and the supply straps. The kept bad case has a die,
# ports and faults of its own, and must fail with exactly its listed faults.

.PHONY: check-abstract check-abstract-case

ABSTRACT_CASE := tests/cases/abstract_faults
ABSTRACT_CHECK = $(PYTHON_EXE) scripts/check_abstract.py --settings flow/settings.tcl \
	--pin-order flow/pin_order.csv --tech-lef $(TECH_LEF)

check-abstract: $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v
	$(ABSTRACT_CHECK) $< --top $(TOP) --def $(PNR_DIR)/final.def --netlist $(VIEW_DIR)/$(TOP).v

check-abstract-case: $(TECH_LEF)
	@mkdir -p $(VIEW_DIR)/cases
	@if $(ABSTRACT_CHECK) $(ABSTRACT_CASE).lef --top abstract_faults --def $(ABSTRACT_CASE).def \
		--netlist $(ABSTRACT_CASE).v > $(VIEW_DIR)/cases/check_abstract.log 2>&1; then \
		echo "the abstract check passed a bad case"; exit 1; fi
	@grep '^FAIL' $(VIEW_DIR)/cases/check_abstract.log | sort > $(VIEW_DIR)/cases/check_abstract.found
	@sort $(ABSTRACT_CASE).expected | diff - $(VIEW_DIR)/cases/check_abstract.found \
		|| { echo "the abstract check missed or added faults on the bad case"; exit 1; }
	@echo "abstract check failed the bad case as expected"

# SLVT SHARE
# The specification allows SLVT in at most 32% of the cells.

SLVT_LIMIT := 32
VT_CASE := tests/cases/slvt_over

check-vt: $(PNR_DIR)/final.odb
	$(PYTHON_EXE) scripts/check_vt.py $(PNR_DIR)/final.v --limit $(SLVT_LIMIT)

check-vt-case:
	@if $(PYTHON_EXE) scripts/check_vt.py $(VT_CASE).v --limit $(SLVT_LIMIT); then \
		echo "the SLVT check passed a bad case"; exit 1; fi
	@echo "SLVT check failed the bad case as expected"

# CLOCK SKEW
# Skew and insertion delay of the final layout at each corner, from its SPEF

SKEW_STAGE ?= final

clock-skew: $(PNR_DIR)/$(SKEW_STAGE).odb
	@mkdir -p $(REPORT_DIR)
	@for corner in SS FF; do \
		echo "layout: scripts/clock_skew.tcl measures the $$corner corner"; \
		if [ $$corner = SS ]; then libs="$(LIB_FILES)"; else libs="$(FAST_LIB_FILES)"; fi; \
		$(PNR_ENV) SKEW_STAGE=$(SKEW_STAGE) SKEW_CORNER=$$corner SKEW_LIB_FILES="$$libs" \
			$(PNR) scripts/clock_skew.tcl > $(REPORT_DIR)/clock_skew_$$corner.log 2>&1 \
			|| { tail -n 20 $(REPORT_DIR)/clock_skew_$$corner.log; exit 1; }; \
		sed -n '/^clock pins/,$$p' $(REPORT_DIR)/clock_skew_$$corner.log; \
	done

# HAND-OFF VIEWS
# GDS, abstract, netlist, SPEF and Liberty of each corner, the constraints as
# written and as a timer reads them alone, and the pin order. The timing views
# are written from constraints without the driving cells, one corner a session.

VIEW_CORNERS := SS TT FF
VIEW_SDC_DIR := $(VIEW_DIR)/model_sdc
corner_lib_files = $(if $(filter SS,$(1)),$(LIB_FILES),$(if $(filter FF,$(1)),$(FAST_LIB_FILES),$(TYPICAL_LIB_FILES)))

VIEW_MODES := func shift
VIEW_SDC := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEW_DIR)/sdc/$(TOP)_$(mode)_%.sdc))

VIEW_FILES := $(VIEW_DIR)/$(TOP).gds $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).v \
	$(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.spef) \
	$(SDC_FILES:constraints/%=$(VIEW_DIR)/constraints/%) $(VIEW_SDC) $(VIEW_DIR)/pin_order.csv \
	$(VIEW_DIR)/feed_points.csv $(VIEW_DIR)/scan_chains.csv

# The six constraint files take a few minutes each, one session apiece, so
# they are written three at a time.
views: $(filter-out $(VIEW_SDC),$(VIEW_FILES)) view-sdc

.PHONY: view-sdc
view-sdc: $(PNR_DIR)/final.odb
	@$(MAKE) --no-print-directory -j 3 $(VIEW_SDC)

$(VIEW_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds | check-gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(TOP).v: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

$(VIEW_DIR)/$(TOP)_%.spef: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final_$*.spef $@

$(VIEW_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/pin_order.csv: flow/pin_order.csv
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/feed_points.csv: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/feed_points.csv $@

$(VIEW_DIR)/scan_chains.csv: $(PNR_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(PNR_DIR)/scan_chains.csv $@

$(VIEW_DIR)/$(TOP).lef: $(PNR_DIR)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	@echo "views: flow/abstract.tcl writes $@"
	@$(PNR_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=lef $(PNR) flow/abstract.tcl > $(VIEW_DIR)/abstract.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/abstract.log; rm -f $@; exit 1; }

# Every driving cell line is taken out. The constraints must still hold one,
# or the lines were renamed and would pass through.
$(VIEW_SDC_DIR)/$(TOP)_func.sdc: $(SDC_FILES)
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $(SDC_FILES) || { echo "no set_driving_cell line in $(SDC_FILES)"; exit 1; }
	@for file in $(SDC_FILES); do sed '/^set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(VIEW_DIR)/$(TOP)_%.lib: $(PNR_DIR)/final.odb $(VIEW_SDC_DIR)/$(TOP)_func.sdc flow/abstract.tcl
	@echo "views: flow/abstract.tcl writes $@"
	@$(PNR_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_KIND=liberty VIEW_CORNER=$* \
		VIEW_LIB_FILES="$(call corner_lib_files,$*)" VIEW_SDC=$(VIEW_SDC_DIR)/$(TOP)_func.sdc \
		$(PNR) flow/abstract.tcl > $(VIEW_DIR)/timing_$*.log 2>&1 \
		|| { tail -n 20 $(VIEW_DIR)/timing_$*.log; rm -f $@; exit 1; }

# CLOCK GATE ARCS
# The kit's clock gates condition their falling arc on (ENA) + (!ENA * SE).
# With scan_en held high OpenSTA then drops the gate's other arcs, so in the
# shift mode no rising edge reaches the registers behind a gate. The open
# timer reads copies of the sequential libraries without that condition.
LIB_DIR ?= $(PLATFORM_DIR)/lib/NLDM
TIMER_LIB_DIR := $(KIT_DIR)/timer_liberty
timer_lib_files = $(foreach lib,$(call corner_lib_files,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(TIMER_LIB_DIR)/$(notdir $(lib)),$(lib)))
TIMER_LIBS := $(filter $(TIMER_LIB_DIR)/%,$(foreach corner,$(VIEW_CORNERS),$(call timer_lib_files,$(corner))))

$(TIMER_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@

# Constraints that a timer reads with no other file, one for each mode and
# corner. Their port budgets count from the reference pins that sign-off
# chooses, so openroad reads the final DEF with one corner loaded and the
# source constraints through the sign-off procedures. With all corners loaded, or in the
# place-and-route tool, other pins were chosen and port slack moved by up to
# 1.9 ps.
VIEW_TIMER := openroad -threads 1 -no_init -no_splash -exit
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEW_DIR)/sdc/$(TOP)_%.sdc: $(PNR_DIR)/final.odb $(SDC_FILES) flow/view_sdc.tcl $(TIMER_LIBS)
	@mkdir -p $(@D)
	@echo "views: flow/view_sdc.tcl writes $@"
	@$(PNR_ENV) VIEW_SOURCE_SDC=constraints/$(TOP)_$(call view_mode,$*).sdc VIEW_CORNER=$(call view_corner,$*) \
		VIEW_LIB_FILES="$(call timer_lib_files,$(call view_corner,$*))" VIEW_OUTPUT=$@ \
		$(VIEW_TIMER) flow/view_sdc.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

# Slack of each mode and corner from the generated constraints in sta, with
# the netlist, SPEF and Liberty alone, against the source constraints read on
# the layout as sign-off reads them, and against the flow's final report
.PHONY: view-sdc-compare
view-sdc-compare: $(VIEW_SDC) $(VIEW_DIR)/$(TOP).v $(VIEW_CORNERS:%=$(VIEW_DIR)/$(TOP)_%.spef)
	$(PYTHON_EXE) scripts/view_sdc_compare.py --top $(TOP) --views $(VIEW_DIR) \
		--def $(PNR_DIR)/final.def --lefs "$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		--flow-log $(PNR_DIR)/final.log --output $(REPORT_DIR)/view_sdc_compare \
		--source-sdc $(foreach mode,$(VIEW_MODES),$(mode)=constraints/$(TOP)_$(mode).sdc) \
		--libs $(foreach corner,$(VIEW_CORNERS),$(corner)="$(call timer_lib_files,$(corner))")
