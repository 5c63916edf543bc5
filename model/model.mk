MODEL_DIR := build/model
MODEL_NAMES := update_order bank_pipeline
MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))

.PHONY: model model-faults model-test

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

# each patch in model/faults removes one bypass of the plan from a copy of the model named
# before the hyphen, and states the error its run must stop on after "Expected:". a fault run
# passes only on that assertion or invariant failure, so a build error, a time-out or a faulty
# copy that finds no error fails
MODEL_FAULT_DIR := $(MODEL_DIR)/faults
MODEL_FAULT_PATCHES ?= model/faults
MODEL_FAULTS := bank_pipeline-write_after_read bank_pipeline-write_buffer bank_pipeline-lookup_write_after_read

model-faults:
	@mkdir -p $(MODEL_FAULT_DIR)
	@for fault in $(MODEL_FAULTS); do \
	  echo "model fault $$fault"; \
	  copy=$(MODEL_FAULT_DIR)/$$fault; \
	  patch_file=$(MODEL_FAULT_PATCHES)/$$fault.patch; \
	  expected=$$(sed -n 's/^Expected: //p' $$patch_file); \
	  rm -f $$copy.m $$copy.c $$copy $$copy.log; \
	  patch --quiet --fuzz=0 --reject-file=- --output=- model/murphi/$${fault%%-*}.m < $$patch_file > $$copy.m || exit 1; \
	  rumur --threads 2 --output $$copy.c $$copy.m || exit 1; \
	  cc -O2 -mcx16 -o $$copy $$copy.c -lpthread || exit 1; \
	  timeout 300 $$copy > $$copy.log 2>&1; \
	  status=$$?; \
	  found=$$(grep -m 1 -E '^[[:space:]]*(Assertion failed: [^ ]+: |invariant ".*" failed$$)' $$copy.log \
	    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //'); \
	  tail -n 1 $$copy.log; \
	  if [ $$status -ne 1 ] || [ -z "$$found" ] || [ "$$found" != "$$expected" ]; then \
	    echo "model fault $$fault FAILED: exit status $$status, error \"$$found\", expected \"$$expected\", see $$copy.log"; \
	    exit 1; \
	  fi; \
	  echo "model fault $$fault stopped on \"$$found\""; \
	done

model-test:
	cd model && python3 -m pytest -q -p no:cacheprovider
