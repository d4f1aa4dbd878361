# Remote load/store initiator

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/rls_initiator.toml
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include tools/sim.mk
include tools/model_test.mk
include model/model.mk
include tools/timeout.mk

.PHONY: ci function

# the test command of the README and CI
ci: function model-test model-test-bad place check-floorplan check-floorplan-bad early

# lock, design description, every testbench run on the RTL, coverage and the mutants
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function
