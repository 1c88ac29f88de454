MURPHI_DIR = model/murphi
MURPHI_BUILD = build/model
MURPHI_MODELS = hxe_exchange hxe_bank_pipe
MURPHI_THREADS = 2
MURPHI_TIMEOUT = 300
RUMUR ?= rumur
MURPHI_CC ?= gcc
MURPHI_CFLAGS = -O2 -mcx16 -std=c11
MURPHI_BROKEN ?= 1 2

.PHONY: model model-broken

# $(1) model source, $(2) output name, both in the shell
murphi_build = $(RUMUR) --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuttering \
	      --output $(MURPHI_BUILD)/$(2).c $(1) \
	    && $(MURPHI_CC) $(MURPHI_CFLAGS) -o $(MURPHI_BUILD)/$(2) $(MURPHI_BUILD)/$(2).c -lpthread \
	    || exit 1

model:
	mkdir -p $(MURPHI_BUILD)
	@status=0; \
	for m in $(MURPHI_MODELS); do \
	  $(call murphi_build,$(MURPHI_DIR)/$$m.m,$$m); \
	  timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$$m > $(MURPHI_BUILD)/$$m.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$$m.log; then \
	    echo "$$m: $$(grep -E 'states, .* rules fired' $(MURPHI_BUILD)/$$m.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$m: FAILED (exit $$rc), see $(MURPHI_BUILD)/$$m.log"; \
	    grep -A2 'error trace for' $(MURPHI_BUILD)/$$m.log; \
	    status=1; \
	  fi; \
	done; exit $$status

# Each variant must be caught. The trace is kept in the log beside it.
model-broken:
	mkdir -p $(MURPHI_BUILD)
	@status=0; \
	for m in $(MURPHI_MODELS); do \
	  for b in $(MURPHI_BROKEN); do \
	    name=$${m}_broken$$b; \
	    sed 's/^  BROKEN: 0;/  BROKEN: '$$b';/' $(MURPHI_DIR)/$$m.m > $(MURPHI_BUILD)/$$name.m; \
	    $(call murphi_build,$(MURPHI_BUILD)/$$name.m,$$name); \
	    timeout $(MURPHI_TIMEOUT) $(MURPHI_BUILD)/$$name > $(MURPHI_BUILD)/$$name.log 2>&1; \
	    if grep -q 'error trace for' $(MURPHI_BUILD)/$$name.log; then \
	      echo "$$name: caught, $$(grep -A2 'error trace for' $(MURPHI_BUILD)/$$name.log | tail -n 1 | sed 's/^[[:space:]]*//'), $$(grep -c '^Rule' $(MURPHI_BUILD)/$$name.log) steps"; \
	    else \
	      echo "$$name: NOT caught, see $(MURPHI_BUILD)/$$name.log"; \
	      status=1; \
	    fi; \
	  done; \
	done; exit $$status
