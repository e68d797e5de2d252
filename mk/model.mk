# Reference model: test cases and self-checks

MODEL_DIR ?= $(BUILD)/model
CASE_ELEMENTS := 12 16

.PHONY: cases model-test

cases:
	for count in $(CASE_ELEMENTS); do python3 model/gen_cases.py --num-elem $$count --out tests/cases/elem$$count || exit 1; done

# The self-checks must fail on a wrong CRC string, on a package without an element count
# and on a REVISION of the other 16-element chip.
# Every committed case folder must match what the model writes now, file for file.
model-test:
	for count in $(CASE_ELEMENTS); do python3 model/check_model.py --num-elem $$count || exit 1; done
	for design in designs/sovite_txbf16.json designs/sovite_txbf16_140.json; do \
	  python3 model/check_model.py --num-elem 16 --design $$design || exit 1; done
	python3 model/check_model.py --crc-text 123456780; test $$? -eq 1
	python3 model/check_model.py --package /dev/null; test $$? -eq 1
	python3 model/check_model.py --num-elem 16 --design designs/sovite_txbf16.json --revision 0x0310; test $$? -eq 1
	rm -rf $(MODEL_DIR)/cases
	for count in $(CASE_ELEMENTS); do \
	  python3 model/gen_cases.py --num-elem $$count --out $(MODEL_DIR)/cases/elem$$count > /dev/null || exit 1; \
	  diff -rq $(MODEL_DIR)/cases/elem$$count tests/cases/elem$$count || exit 1; \
	done
	! diff -rq $(MODEL_DIR)/cases/elem12 tests/cases/elem16 > /dev/null
