FORMAL_DIR ?= formal
FORMAL_BUILD ?= build/formal
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_FAULT_TIMEOUT ?= 900
MODEL_CFLAGS ?= -O2 -mcx16

PROTOCOL_MODELS := iwa_messages iwa_pipeline

.PHONY: model model-faults model-test
.SECONDARY: $(PROTOCOL_MODELS:%=$(FORMAL_BUILD)/%.c) $(PROTOCOL_MODELS:%=$(FORMAL_BUILD)/%.bin)

model: $(PROTOCOL_MODELS:%=$(FORMAL_BUILD)/%.log)
	@for name in $(PROTOCOL_MODELS); do \
	  printf '%-14s %s\n' $$name "$$(grep -E 'states, [0-9]+ rules fired' $(FORMAL_BUILD)/$$name.log | tr -s ' \t' ' ')"; \
	done

$(FORMAL_BUILD):
	mkdir -p $@

$(FORMAL_BUILD)/%.c: $(FORMAL_DIR)/%.m | $(FORMAL_BUILD)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(FORMAL_BUILD)/%.bin: $(FORMAL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# the log is kept only for a run that ends with no error; a failed run leaves %.run
$(FORMAL_BUILD)/%.log: $(FORMAL_BUILD)/%.bin
	@rm -f $@
	@status=0; timeout $(MODEL_TIMEOUT) $< > $(FORMAL_BUILD)/$*.run 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'No error found' $(FORMAL_BUILD)/$*.run; then \
	  mv $(FORMAL_BUILD)/$*.run $@; \
	else \
	  grep -E -m 3 'failed|violated|undefined|deadlock' $(FORMAL_BUILD)/$*.run; \
	  echo "$*: model check failed (exit $$status), see $(FORMAL_BUILD)/$*.run"; \
	  exit 1; \
	fi

model-faults:
	python3 $(FORMAL_DIR)/model_faults.py --models $(FORMAL_DIR) --build $(FORMAL_BUILD)/faults \
	  --threads $(MODEL_THREADS) --timeout $(MODEL_FAULT_TIMEOUT)

model-test:
	python3 -m pytest -q tests/test_model.py
