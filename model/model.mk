# Reference model, generated test cases and the rsqrt seed table

MODEL_PYTHON ?= python3

.PHONY: model model-check

model: rtl/mi_rsqrt_table.sv
	$(MODEL_PYTHON) -B model/gen_cases.py --out tests/cases

model-check:
	$(MODEL_PYTHON) -B model/check_model.py

rtl/mi_rsqrt_table.sv: model/rsqrt_table.py
	$(MODEL_PYTHON) -B model/rsqrt_table.py --sv $@
