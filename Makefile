PYTHON ?= python3
export PYTHON

# The patched copy of release 1.2 (section RELEASE 1.2)
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src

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

# PROOFS
# A task that a proof file marks to fail must find its counterexample, so sby's exit code
# covers both kinds.
.PHONY: proofs
proofs:
	$(PYTHON) tests/proofs/mutants.py
	cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/stream_in_lengths stream_in_lengths.sby
	cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/add_gating add_gating.sby

# SIGN-OFF
.PHONY: placed_def
placed_def:
	@echo $(FLOW_RESULTS)/3_place.def

# Release 1.1's layout and release 1.2's metal-only change on it, each with the whole sign-off
# (--record rewrites its rows of runs/signoff.csv), the project's checks and the views check.
# Release 1.2's checks read its routed database; the broadcast-load check reads the RTL's copy
# registers from rtl/, which the job tag leaves as they are.
.PHONY: signoff signoff_base signoff_tag
signoff: signoff_base signoff_tag

signoff_base: final
	signoff run signoff/torun_ntt.toml -j 8 --record
	$(MAKE) checks
	$(MAKE) views_check

signoff_tag: eco_final eco_synth
	signoff run signoff/torun_ntt_tag.toml -j 8 --record
	$(MAKE) checks FLOW_RESULTS=$(ECO_RESULTS) CHECK_WORK=$(CURDIR)/build/checks_tag
	$(MAKE) views_check VIEW_LAYOUT=$(ECO_RESULTS)/6_final VIEWS_DIR=$(CURDIR)/build/eco/views

# PICTURES
# The README's layout picture, and the congestion of the last global route for runs/
.PHONY: picture congestion_picture
picture: final_picture
	cp $(FLOW_REPORTS)/final.png doc/layout.png

congestion_picture: congestion_grid
	$(PYTHON_EXE) flow/picture.py congestion $(FLOW_REPORTS)/congestion_grid.txt $(FLOW_RESULTS)/6_final.def \
	    runs/congestion.png $(PICTURE_LEFS)

# RELEASE 1.2
# The change to the RTL, the model, the vectors and the benches is a patch, applied to a copy,
# so that release 1.1's files stay as they are and make still rebuilds its layout. The layout of
# release 1.2 is a metal-only change on release 1.1's routed database.
ECO_PATCH = eco/job_tag.patch
ECO_SOURCES = design.json $(shell find rtl model tb tests -type f -not -name '*.pyc' | sort)

$(ECO_SRC)/design.json $(ECO_DIR)/design.json &: $(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r design.json rtl model tb tests $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tests/__pycache__ $(ECO_SRC)/model/__pycache__
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	$(PYTHON) eco/design_json.py $(ECO_SRC) > $(ECO_DIR)/design.json

.PHONY: eco_src eco_test
eco_src: $(ECO_SRC)/design.json

eco_test: eco_src
	cd $(ECO_SRC) && $(PYTHON) tests/run_tests.py
