# Reference model: test cases and self-checks

MODEL_DIR ?= $(BUILD)/model

.PHONY: cases model-test

cases:
	python3 model/gen_cases.py --out tests/cases

# the CRC check must fail on a wrong string, and the committed cases must match the model
model-test:
	python3 model/check_model.py
	python3 model/check_model.py --crc-text 123456780; test $$? -eq 1
	rm -rf $(MODEL_DIR)/cases
	mkdir -p $(MODEL_DIR)/cases
	python3 model/gen_cases.py --out $(MODEL_DIR)/cases
	for file in $(MODEL_DIR)/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done
