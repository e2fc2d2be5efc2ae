MODEL_DIR := model
MODEL_BUILD := build/model
MODEL_TIMEOUT := 300
MODEL_THREADS := 2
MURPHI_MODELS := link pipeline

# Each entry is model:CONSTANT:expected error, entries split by "|". The constant
# is set to false, which brings back a rule that the models showed to be wrong.
MURPHI_FAULTS := link:RESTART_GUARD:TRAIN(aligned) after the partner|pipeline:HOLD_OUT_WITHOUT_ECHO:every run finishes|pipeline:RESEND_HOLDS_TOKENS:TX payload FIFO overflow|pipeline:REWIND_ON_REPLAY_FLIT:first replayed flit later than the bound

.PHONY: model model-faults vectors $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS)) model-faults

$(MODEL_BUILD):
	mkdir -p $@

$(MODEL_BUILD)/%: $(MODEL_DIR)/murphi/%.m | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck $< --output $@.c
	gcc -O2 -mcx16 -o $@ $@.c -lpthread

# A run that hits the time limit exits non-zero, so it fails like an error
$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	sed -n '/Status:/,$$p' $(MODEL_BUILD)/$*.log

model-faults: | $(MODEL_BUILD)
	printf '%s\n' "$(MURPHI_FAULTS)" | tr '|' '\n' | while IFS=: read -r name constant message; do \
	  variant=$(MODEL_BUILD)/$$name-no-$$constant; \
	  sed "s/^\( *$$constant:\) true;/\1 false;/" $(MODEL_DIR)/murphi/$$name.m > $$variant.m || exit 1; \
	  rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck $$variant.m --output $$variant.c || exit 1; \
	  gcc -O2 -mcx16 -o $$variant $$variant.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIMEOUT) $$variant > $$variant.log 2>&1; then \
	    echo "$$name with $$constant = false passed, expected: $$message"; exit 1; \
	  fi; \
	  grep -qF "$$message" $$variant.log || { tail -20 $$variant.log; exit 1; }; \
	  echo "$$name with $$constant = false fails as expected: $$message"; \
	done

# The workload vectors are generated files, committed with this generator
vectors:
	python3 $(MODEL_DIR)/tmx_model.py --vectors tb/vectors
