# Reference model test in the simulator

MODEL_TEST_DIR ?= build/model
MODEL_TEST_SOURCES = model/rls_model_pkg.sv model/rls_model_test.sv
MODEL_TEST_POPPY = poppy sim $(MODEL_TEST_SOURCES) --top rls_model_test --threads 1

.PHONY: model-test model-test-bad

model-test:
	@mkdir -p $(MODEL_TEST_DIR)
	@echo "model-test: address map cases and scoreboard"
	$(MODEL_TEST_POPPY) +cases=tests/cases/model_cases.txt > $(MODEL_TEST_DIR)/model_test.log 2>&1 || { cat $(MODEL_TEST_DIR)/model_test.log; exit 1; }
	@grep -q '^PASS reference model test' $(MODEL_TEST_DIR)/model_test.log || { cat $(MODEL_TEST_DIR)/model_test.log; exit 1; }
	@tail -n 2 $(MODEL_TEST_DIR)/model_test.log

# The bad cases hold one wrong expectation, so the run must fail on exactly it.
model-test-bad:
	@mkdir -p $(MODEL_TEST_DIR)
	@echo "model-test-bad: one wrong packet expected to fail"
	@if $(MODEL_TEST_POPPY) +cases=tests/cases/model_bad_cases.txt > $(MODEL_TEST_DIR)/model_test_bad.log 2>&1; then \
	  cat $(MODEL_TEST_DIR)/model_test_bad.log; echo "model-test-bad: the wrong expectation passed"; exit 1; fi
	@grep -q '^FAIL line 46: packet 2 ' $(MODEL_TEST_DIR)/model_test_bad.log || { cat $(MODEL_TEST_DIR)/model_test_bad.log; echo "model-test-bad: failed for another reason"; exit 1; }
	@grep -q '^[0-9]* checks, 1 failures' $(MODEL_TEST_DIR)/model_test_bad.log || { cat $(MODEL_TEST_DIR)/model_test_bad.log; exit 1; }
	@echo "model-test-bad: failed as expected on the wrong packet"
