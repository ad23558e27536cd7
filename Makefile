# Link fence unit build

SHELL := /bin/bash
THREADS ?= 4
SIGNOFF ?= signoff

-include tools/common.mk
-include tools/top.mk

.PHONY: ci model function-top function-port early-port early-top signoff clean

# Run every landing check
ci:
	scripts/ci.sh

# Check the protocol models
model:
	$(MAKE) -C model

# Run the testbench and its mutants under sign-off
function-top:
	$(SIGNOFF) run signoff/lfu_top.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_top

function-port:
	$(SIGNOFF) run signoff/lfu_port.toml -j $(THREADS) --only lock,design,bench --out build/ci/function_port

clean:
	rm -rf build/*
