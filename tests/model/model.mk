.PHONY: model-test model-cases

model-test:
	@status=0; for test in tests/model/test_*.py; do echo "$$test"; python3 $$test || status=1; done; exit $$status

model-cases:
	python3 model/gen_cases.py --out tests/cases
