MODEL_SRC    := model/murphi
MODEL_BUILD  := build/model
MODEL_NAMES  := merge_messages packet_pipeline
MODEL_LIMIT  := 300
RUMUR_FLAGS  := --threads 2 --value-type int32_t --deadlock-detection off

.PHONY: model model-tools
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c)

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur not found, install the Debian package rumur (apt-get install rumur)" >&2; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler (cc) found" >&2; exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SRC)/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run fails on any error, on an uncovered cover property, or after MODEL_LIMIT seconds.
model: model-tools $(MODEL_NAMES:%=$(MODEL_BUILD)/%.bin)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: $$name"; \
	  timeout $(MODEL_LIMIT) $(MODEL_BUILD)/$$name.bin > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $$name ran past $(MODEL_LIMIT) s, see $$log" >&2; exit 1; fi; \
	  grep -v 'states explored\|liveness constraints proved' $$log | tail -n 20; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then echo "model: $$name FAILED (status $$status), see $$log" >&2; exit 1; fi; \
	done
	@echo "model: all models passed"
