# function checks of fbrx4
FBRX4_CHECK = $(FBRX4)/model-check

.PHONY: model-check4 bench4 function4

# the model's own checks at four lanes on the cases it wrote, and the three-lane cases of the patched generator
# against release 1.3's, which the four-lane changes must leave as they are
model-check4: fbrx4-sources
	@rm -rf $(FBRX4_CHECK) && mkdir -p $(FBRX4_CHECK)
	@$(MODEL_ENV) python3 $(FBRX4)/model/make_cases.py --lanes 3 --out $(FBRX4_CHECK)/cases3 > $(FBRX4_CHECK)/cases3.log
	@for case in $(FBRX13)/tests/cases/*/; do \
	    diff -r -q $$case $(FBRX4_CHECK)/cases3/$$(basename $$case) || exit 1; \
	done
	@echo "three-lane cases of the fbrx4 generator equal release 1.3's"
	@$(MODEL_ENV) python3 $(FBRX4)/model/check_model.py --lanes 4 --cases $(FBRX4)/tests/cases > $(FBRX4_CHECK)/check.log 2>&1; \
	status=$$?; cat $(FBRX4_CHECK)/check.log; exit $$status

bench4: fbrx4-sources
	signoff run signoff/fbrx4.toml --only lock,design,bench --out build/signoff/fbrx4-bench -j $(SIGNOFF_JOBS)

function4: fbrx4-sources
	signoff run signoff/fbrx4.toml --only lock,design,bench,coverage,mutants --out build/signoff/fbrx4-function -j $(SIGNOFF_JOBS)
