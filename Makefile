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
# The README's picture of the newest layout stage
LAYOUT_DEF ?= $(lastword $(wildcard $(FLOW_RESULTS)/3_place.def $(FLOW_RESULTS)/6_final.def))
.PHONY: picture
picture:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(CURDIR)/doc/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/layout_picture.tcl
