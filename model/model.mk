# Reference model tests and Murphi model checks

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= build/model
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := relocation rmw_pipeline
MODEL_CHECKS := $(addprefix model-check-,$(MODEL_NAMES))

.PHONY: model model-test model-tools $(MODEL_CHECKS)

model: $(MODEL_CHECKS)

model-tools:
	@command -v rumur > /dev/null 2>&1 || { echo "model: FAIL, rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v $(MODEL_CC) > /dev/null 2>&1 || { echo "model: FAIL, $(MODEL_CC) is not installed" >&2; exit 1; }
	@command -v timeout > /dev/null 2>&1 || { echo "model: FAIL, timeout is not installed" >&2; exit 1; }

# Rumur exits nonzero on a failed property, an unhit cover or a deadlock
$(MODEL_CHECKS): model-check-%: model-tools
	@mkdir -p $(MODEL_BUILD)
	@echo "model: $*: generating the verifier"
	@rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_DIR)/murphi/$*.m
	@echo "model: $*: compiling"
	@$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@echo "model: $*: checking, limit $(MODEL_TIMEOUT) s, log $(MODEL_BUILD)/$*.log"
	@status=0; \
	start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+cover|rules fired in' $(MODEL_BUILD)/$*.log || true; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $*: FAIL, no result within $(MODEL_TIMEOUT) s" >&2; \
	  exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -m 3 -E 'failed|error|undefined|deadlock' $(MODEL_BUILD)/$*.log >&2 || true; \
	  echo "model: $*: FAIL (exit $$status), see $(MODEL_BUILD)/$*.log" >&2; \
	  exit 1; \
	fi; \
	echo "model: $*: PASS in $$((end - start)) s"

model-test:
	python3 -m unittest discover -s $(MODEL_DIR) -v
