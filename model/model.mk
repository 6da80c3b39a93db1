MODEL_PYTHON ?= python3
MODEL_BUILD := build/model

.PHONY: model
model:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/test_model.py --jobs 2 > $(MODEL_BUILD)/test_model.log 2>&1; \
	status=$$?; cat $(MODEL_BUILD)/test_model.log; exit $$status
