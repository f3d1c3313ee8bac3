# Reference model, its unit tests and the generated testbench cases
PYTHON ?= python3

.PHONY: cases check model-test

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_bench_cases.py

check:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	$(PYTHON) model/gen_bench_cases.py --out build/cases/bench
	diff -r -x README.rst build/cases tests/cases

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'
