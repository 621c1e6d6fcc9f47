# Murphi models, checked with rumur (outside CI)

BUILD := ../build/model
THREADS := 4
LIMIT := 300
MODELS := messages qsf_pipeline

RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16

.PHONY: all force $(MODELS)

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# Regenerated on every run, so that a missing tool fails the target
$(BUILD)/%.c: %.m force | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the model
$(MODELS): %: $(BUILD)/%.verifier
	@echo "model $@"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; status=$$?; \
	grep -v '^	 ' $(BUILD)/$@.log | sed -n '/^Status:/,$$p'; \
	if [ $$status -ne 0 ]; then \
	  echo "model $@ failed (exit $$status), see $(BUILD)/$@.log"; exit 1; \
	fi; \
	grep -q 'No error found' $(BUILD)/$@.log || \
	  { echo "model $@ gave no result, see $(BUILD)/$@.log"; exit 1; }
