# ----------------------------------------------------------------------------
# model.mk : reference model, self-test and vectors
# ----------------------------------------------------------------------------

.PHONY: vectors vectors-check model-test

vectors:
	$(PYTHON) model/generate_cases.py

vectors-check:
	$(PYTHON) model/generate_cases.py --check

model-test:
	$(PYTHON) model/test_model.py
