MODEL_DIR := build/model
MODEL_NAMES := update_order bank_pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model model-test

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads 2 --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

# a verifier that runs past five minutes fails, as does any error it reports
model: $(MODEL_VERIFIERS)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  tail -n 3 $(MODEL_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$$name.log; then \
	    echo "model $$name FAILED, see $(MODEL_DIR)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

model-test:
	cd model && python3 -m pytest -q -p no:cacheprovider
