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
	signoff run signoff/torun_ntt.toml -j 8 --record
	$(MAKE) checks
	$(MAKE) views_check

# PICTURES
# The README's layout picture, and the congestion of the last global route for runs/
.PHONY: picture congestion_picture
picture: final_picture
	cp $(FLOW_REPORTS)/final.png doc/layout.png

congestion_picture: congestion_grid
	$(PYTHON_EXE) flow/picture.py congestion $(FLOW_REPORTS)/congestion_grid.txt $(FLOW_RESULTS)/6_final.def \
	    runs/congestion.png $(PICTURE_LEFS)
