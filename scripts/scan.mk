# SCAN SHIFT SIMULATION
# The final netlist by default, or any netlist as SCAN_NETLIST with its chain
# list as SCAN_CHAINS. The clock tree stage stitches the chains again and
# writes scan_chains.csv, and the placement's own chains are listed in
# scan_chains_placed.csv.

SCAN_DIR ?= build/scan
SCAN_CHAINS ?= $(PNR_DIR)/scan_chains.csv
ifeq ($(origin SCAN_NETLIST),undefined)
SCAN_NETLIST = $(PNR_DIR)/final.v
SCAN_LAYOUT = $(PNR_DIR)/final.odb
endif

SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) \
	--liberty "$(filter-out $(MACRO_LIBS),$(LIB_FILES))" --macro-liberty "$(MACRO_LIBS)"

# One flop of chain 3 is bypassed and one flop of chain 11 captures its
# functional input, so exactly those two chains must fail.
SCAN_CASE_CHAINS := 3 11
SCAN_CASE_BREAKS := --skip-flop 3 --hold-flop 11

.PHONY: scan-shift scan-shift-case

scan-shift: $(SCAN_LAYOUT)
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/netlist > $(SCAN_DIR)/shift.txt 2>&1; \
		status=$$?; cat $(SCAN_DIR)/shift.txt; exit $$status

scan-shift-case: $(SCAN_LAYOUT)
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/case $(SCAN_CASE_BREAKS) \
		> $(SCAN_DIR)/case.txt 2>&1; \
		status=$$?; cat $(SCAN_DIR)/case.txt; \
		if [ $$status -eq 0 ]; then echo "scan shift passed a broken copy" >&2; exit 1; fi; \
		if [ "$$(tail -n 1 $(SCAN_DIR)/case.txt)" != "scan shift: FAIL on chains $(SCAN_CASE_CHAINS)" ]; then \
			echo "scan shift did not fail on exactly chains $(SCAN_CASE_CHAINS)" >&2; exit 1; fi
	@echo "scan shift failed the broken copy on chains $(SCAN_CASE_CHAINS), as it must"

# MODE CHANGE
# The bench runs traffic on the routed netlist, shifts patterns through every
# chain, and returns to functional mode with both resets and with each reset
# alone. Any stitched netlist can stand in as MODE_NETLIST.

MODE_DIR ?= build/mode_change
MODE_CHAINS ?= $(SCAN_CHAINS)
ifeq ($(origin MODE_NETLIST),undefined)
MODE_NETLIST = $(PNR_DIR)/final.v
MODE_LAYOUT = $(PNR_DIR)/final.odb
endif

MODE_CHANGE = python3 scripts/mode_change.py --chains $(MODE_CHAINS) \
	--liberty "$(filter-out $(MACRO_LIBS),$(LIB_FILES))" --macro-liberty "$(MACRO_LIBS)"

# The last flop of chain 1 keeps its functional input in shift. The flops
# before it still load, so only the pattern checks of chain 1 may fail.
MODE_CASE_CHAIN := 1

.PHONY: mode-change mode-change-case

mode-change: $(MODE_LAYOUT)
	@mkdir -p $(MODE_DIR)
	@$(MODE_CHANGE) --netlist $(MODE_NETLIST) --work $(MODE_DIR)/netlist > $(MODE_DIR)/mode_change.txt 2>&1; \
		status=$$?; cat $(MODE_DIR)/mode_change.txt; exit $$status

mode-change-case: $(MODE_LAYOUT)
	@mkdir -p $(MODE_DIR)
	@$(MODE_CHANGE) --netlist $(MODE_NETLIST) --work $(MODE_DIR)/case --hold-flop $(MODE_CASE_CHAIN) \
		> $(MODE_DIR)/case.txt 2>&1; \
		status=$$?; cat $(MODE_DIR)/case.txt; \
		if [ $$status -eq 0 ]; then echo "mode change passed a broken copy" >&2; exit 1; fi; \
		if [ "$$(tail -n 1 $(MODE_DIR)/case.txt)" != "mode change: FAIL on chains $(MODE_CASE_CHAIN)" ]; then \
			echo "mode change did not fail on exactly chain $(MODE_CASE_CHAIN)" >&2; exit 1; fi
	@echo "mode change failed the broken copy on chain $(MODE_CASE_CHAIN), as it must"

# SCAN LINKS
# Links of the chains by the clock leaves that they join, with the hold
# buffers on each kind, in any layout named as SCAN_LINKS_DB.

SCAN_LINKS_DB ?= $(PNR_DIR)/final.odb

.PHONY: scan-links

scan-links:
	@test -f $(SCAN_LINKS_DB) || { echo "no layout $(SCAN_LINKS_DB)" >&2; exit 1; }
	@mkdir -p $(SCAN_DIR)
	@$(PNR_ENV) SCAN_LINKS_DB=$(SCAN_LINKS_DB) $(PNR) scripts/scan_links.tcl > $(SCAN_DIR)/links.log 2>&1; \
		status=$$?; sed -n '/^scan links/,$$p' $(SCAN_DIR)/links.log; \
		if [ $$status -ne 0 ]; then tail -n 5 $(SCAN_DIR)/links.log; fi; exit $$status

# CHAINS ON THE TREE
# The clock tree stage stitches the chains again, so the floorplan check reads
# them from the newest of the placed, tree and final layouts.

check-floorplan: export CHAIN_DEF = $(shell ls -t $(PNR_DIR)/7_detail.def $(PNR_DIR)/8_cts.def \
	$(PNR_DIR)/final.def 2>/dev/null | head -n 1)
