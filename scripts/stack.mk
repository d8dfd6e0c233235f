# EXTRACTION RULES OF THE REDUCED STACK
# The derived rules against the reduced LEF and the kit's own tables. The kept
# bad case has a three-layer LEF, rules and reference of its own, and must
# fail with exactly its listed faults.

STACK_DIR ?= build/stack
KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
STACK_CHECK := tclsh scripts/check_stack_rules.tcl
STACK_CASE := tests/cases/stack_rules_faults

.PHONY: check-stack-rules check-stack-rules-case rule-probe rule-probe-layout

check-stack-rules: $(RCX_RULES) $(TECH_LEF)
	$(STACK_CHECK) $(RCX_RULES) $(TECH_LEF) $(KIT_RULES)

check-stack-rules-case:
	@mkdir -p $(STACK_DIR)/cases
	@if $(STACK_CHECK) $(STACK_CASE).rules $(STACK_CASE).lef $(STACK_CASE).reference.rules \
		> $(STACK_DIR)/cases/check_stack_rules.log 2>&1; then \
		echo "the stack rules check passed a bad case"; exit 1; fi
	@grep '^FAIL' $(STACK_DIR)/cases/check_stack_rules.log | sort > $(STACK_DIR)/cases/check_stack_rules.found
	@sort $(STACK_CASE).expected | diff - $(STACK_DIR)/cases/check_stack_rules.found \
		|| { echo "the stack rules check missed or added faults on the bad case"; exit 1; }
	@echo "stack rules check failed the bad case as expected"

# RULE PROBES
# Each extracts with the kit's rules and with the derived ones, by OpenROAD as
# sign-off runs it: first a synthetic layout of one victim net per pattern,
# then the routed layout, which must already exist because these targets
# never rebuild it.

RULE_PROBE_TOOL := openroad -threads 1 -no_init -no_splash -exit
RULE_PROBE_SETS = kit=$(KIT_RULES) derived=$(RCX_RULES)

rule-probe: $(RCX_RULES) $(TECH_LEF)
	@for set in $(RULE_PROBE_SETS); do \
		name=$${set%%=*}; rules=$${set#*=}; work=$(STACK_DIR)/probe_$$name; mkdir -p $$work; \
		PROBE_TECH_LEF=$(TECH_LEF) PROBE_RULES=$$rules PROBE_DIR=$$work \
			$(RULE_PROBE_TOOL) scripts/rule_probe.tcl > $$work/probe.log 2>&1 \
			&& grep -q '^m7_pair ' $$work/probe.log \
			|| { tail -n 20 $$work/probe.log; echo "rule probe with $$rules did not finish" >&2; exit 1; }; \
		echo "rules $$rules"; sed -n '/^net /,$$p' $$work/probe.log; echo; \
	done

rule-probe-layout: $(RCX_RULES) $(TECH_LEF)
	@test -f $(PNR_DIR)/final.def || { echo "no routed layout in $(PNR_DIR)" >&2; exit 1; }
	@for set in $(RULE_PROBE_SETS); do \
		name=$${set%%=*}; rules=$${set#*=}; work=$(STACK_DIR)/layout_$$name; mkdir -p $$work; \
		PROBE_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" PROBE_DEF=$(PNR_DIR)/final.def \
			PROBE_RULES=$$rules PROBE_DIR=$$work \
			$(RULE_PROBE_TOOL) scripts/rule_probe_layout.tcl > $$work/probe.log 2>&1 \
			&& grep -q '^block total ' $$work/probe.log \
			|| { tail -n 20 $$work/probe.log; echo "layout probe with $$rules did not finish" >&2; exit 1; }; \
		echo "rules $$rules"; sed -n '/^block total /,$$p' $$work/probe.log; echo; \
	done
