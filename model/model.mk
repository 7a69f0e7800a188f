MODEL_BUILD := build/model
MODEL_SOURCES := model/fbrx_model.py model/fbrx_script.py model/make_cases.py
MODEL_ENV := PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1 MKL_NUM_THREADS=1

.PHONY: cases model-check

cases: $(MODEL_SOURCES)
	$(MODEL_ENV) python3 model/make_cases.py --out tests/cases

# the committed cases must match a fresh generation, so a changed generator fails here
model-check: $(MODEL_SOURCES) model/check_model.py
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) python3 model/make_cases.py --out $(MODEL_BUILD)/cases > $(MODEL_BUILD)/cases.log
	for case in $(MODEL_BUILD)/cases/*/; do diff -r -q tests/cases/$$(basename $$case) $$case || exit 1; done
	$(MODEL_ENV) python3 model/check_model.py --cases tests/cases > $(MODEL_BUILD)/check.log 2>&1; \
	status=$$?; cat $(MODEL_BUILD)/check.log; exit $$status
