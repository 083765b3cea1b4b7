MODEL_PYTHON ?= python3
MODEL_THREADS := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

.PHONY: model-test cases

model-test:
	$(MODEL_THREADS) $(MODEL_PYTHON) -m pytest -q model/tests

cases:
	$(MODEL_THREADS) $(MODEL_PYTHON) model/make_cases.py --out tests/cases
