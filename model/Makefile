BUILD ?= $(CURDIR)/../build/model
THREADS := 4
LIMIT := 300

models := ts_exchange_strict pipeline

strict_edits := -e 's/^  STRICT: false;/  STRICT: true;/' -e '/cover "DISABLE"/d'

# one verifier at a time, each on its own threads
.NOTPARALLEL:
.SECONDARY:

.PHONY: all $(models)

all: $(models)

# a verifier that finds an error, a deadlock or an unhit cover exits non-zero
$(models): %: $(BUILD)/%.verifier
	@echo "model $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log; status=$$?; \
	grep -E "failed|not hit|deadlock|violated|error|rules fired in" $(BUILD)/$@.log \
	  | grep -v "thread"; \
	if [ $$status -eq 124 ]; then \
	  echo "model $@ did not finish within $(LIMIT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  echo "model $@ failed, see $(BUILD)/$@.log"; exit 1; \
	fi

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/ts_exchange_strict.m: ts_exchange.m | $(BUILD)
	sed $(strict_edits) $< > $@

$(BUILD)/ts_exchange_strict.c: $(BUILD)/ts_exchange_strict.m
	rumur --quiet --threads $(THREADS) --output $@ $<

$(BUILD):
	mkdir -p $@
