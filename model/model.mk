# Reference model and test vectors

MODEL_PYTHON ?= python3

.PHONY: model model-test

model:
	$(MODEL_PYTHON) model/gen_cases.py --out tests/cases

model-test:
	$(MODEL_PYTHON) tests/model/test_model.py
