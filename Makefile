PYTHON ?= python3
export PYTHON

include tools/tools.mk
include tools/sim.mk
-include checks/checks.mk

# TESTS
.PHONY: test
test:
	$(PYTHON) tests/run_tests.py

.PHONY: vectors
vectors:
	$(PYTHON) tests/cases/make_cases.py
	$(PYTHON) tests/mont_mul/gen_vectors.py

# SIGN-OFF
.PHONY: placed_def
placed_def:
	@echo $(FLOW_RESULTS)/3_place.def

.PHONY: signoff
signoff: final
	signoff run signoff/torun_ntt.toml -j 8
	$(MAKE) checks

# PICTURE
# The README's picture is the small copy of the final layout's picture.
.PHONY: picture
picture: final_picture
	cp $(FLOW_WORK)/reports/asap7/torun_ntt/base/final_small.png doc/layout.png
