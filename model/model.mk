MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
MODEL_NAMES := messages pipeline release_order
RUMUR ?= rumur
MODEL_CC ?= cc

.PHONY: model
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.checker)

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)
	@for name in $(MODEL_NAMES); do \
	  printf '%-14s ' $$name; \
	  grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --threads $(MODEL_THREADS) --colour off --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out or reports anything but a clean pass fails the target.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.checker
	@rm -f $@
	timeout $(MODEL_SECONDS) $< > $@.run 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	    tail -40 $@.run; \
	    echo "model $* failed (exit $$status)"; \
	    exit 1; \
	  fi
	mv $@.run $@
