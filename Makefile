PYTHON ?= python3
export PYTHON

# The patched copy of a metal-only change (section METAL-ONLY CHANGE)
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
	cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/point_pipe_gating point_pipe_gating.sby
	cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/macro_gates macro_gates.sby
	$(PYTHON) tests/proofs/point_pipe_stage2.py
	cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/point_pipe_stage2 point_pipe_stage2.sby
	cd tests/proofs && sby -f -j 2 --prefix ../../build/proofs/gate_reset gate_reset.sby

# SIGN-OFF
.PHONY: placed_def
placed_def:
	@echo $(FLOW_RESULTS)/3_place.def

# The whole sign-off (--record rewrites the rows of runs/signoff.csv), the project's checks and
# the views check
.PHONY: signoff
signoff: final
	signoff run signoff/torun_ntt.toml -j 8 --record
	$(MAKE) checks
	$(MAKE) views_check

# RELEASES 1.1 AND 1.2
# Release 1.2's commit holds release 1.1's layout and release 1.2's metal-only change on it.
# It is exported into build/ and signed off there with its own scripts and limits, with no lock
# beside it. The final DEFs must equal the checksums of runs/release_1x.txt byte for byte.
RELEASE_1X_COMMIT = fd0f71bc3307629b34cc48e1d75222536fe3f402
RELEASE_1X_DIR = build/release_1x

.PHONY: release_1x
release_1x:
	rm -rf $(RELEASE_1X_DIR)
	mkdir -p $(RELEASE_1X_DIR)
	git archive $(RELEASE_1X_COMMIT) | tar -x -C $(RELEASE_1X_DIR)
	($(MAKE) -C $(RELEASE_1X_DIR) signoff > $(RELEASE_1X_DIR)/signoff.log 2>&1; \
	    echo $$? > $(RELEASE_1X_DIR)/signoff.status)
	grep '^SIGNOFF' $(RELEASE_1X_DIR)/signoff.log || true
	$(PYTHON) checks/release_record.py $(RELEASE_1X_DIR) runs/release_1x.txt $(RELEASE_1X_COMMIT)

# RELEASE 2.0
# Release 2.0's commit is exported into build/ and signed off there by its own make signoff,
# with its own scripts, limits and bench. Its final DEF must equal the checksum of
# runs/release_20.txt, recorded from the clean make signoff of its layout files.
RELEASE_20_COMMIT = cc9d1b2a950ac993ad7c4967e47eaf3e541d7d37
RELEASE_20_DIR = build/release_20

.PHONY: release_20
release_20:
	rm -rf $(RELEASE_20_DIR)
	mkdir -p $(RELEASE_20_DIR)
	git archive $(RELEASE_20_COMMIT) | tar -x -C $(RELEASE_20_DIR)
	($(MAKE) -C $(RELEASE_20_DIR) signoff > $(RELEASE_20_DIR)/signoff.log 2>&1; \
	    echo $$? > $(RELEASE_20_DIR)/signoff.status)
	grep '^SIGNOFF' $(RELEASE_20_DIR)/signoff.log || true
	$(PYTHON) checks/release_record.py $(RELEASE_20_DIR) runs/release_20.txt $(RELEASE_20_COMMIT) \
	    --target release_20 --layout torun_ntt=build/flow/results/asap7/torun_ntt/base/6_final.def

# PICTURES
# The README's layout picture, and the congestion of the last global route for runs/
.PHONY: picture congestion_picture
picture: final_picture
	cp $(FLOW_REPORTS)/final.png doc/layout.png

congestion_picture: congestion_grid
	$(PYTHON_EXE) flow/picture.py congestion $(FLOW_REPORTS)/congestion_grid.txt $(FLOW_RESULTS)/6_final.def \
	    runs/congestion.png $(PICTURE_LEFS)

# METAL-ONLY CHANGE
# A functional change on this release's routed database. The change to the RTL, the model, the
# vectors and the benches is a patch (ECO_PATCH), applied to a copy in build/eco/src, so that the
# base's files stay as they are and make still rebuilds its layout. The layout change is a plan
# of connections to spare cells (ECO_PLAN), applied by the rules of the tools' make include.
ECO_PATCH ?=
ECO_SOURCES = design.json $(shell find rtl model tb tests -type f -not -name '*.pyc' | sort)

$(ECO_SRC)/design.json $(ECO_DIR)/design.json &: $(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py
	@test -n "$(ECO_PATCH)" || (echo "ECO_PATCH names no patch"; exit 1)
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

# MACRO ACTIVITY
# Reads, writes and clock edges of each SRAM macro in the workload run that gives sign-off's
# power, over the whole run and over the power window. ACTIVITY_ROOT may name an exported
# release, whose own RTL, bench and sign-off settings then run.
ACTIVITY_ROOT ?= $(CURDIR)
ACTIVITY_DIR ?= build/activity
ACTIVITY_MACROS ?= tests/power/macros.txt

.PHONY: macro_activity
macro_activity:
	$(PYTHON) tests/power/macro_activity.py --root $(ACTIVITY_ROOT) --macros $(ACTIVITY_MACROS) --out $(ACTIVITY_DIR)

# Sign-off's power by group, from its instance table, the final netlist and the macro counts
POWER_SIGNOFF ?= build/signoff/torun_ntt

.PHONY: power_groups
power_groups:
	$(PYTHON) checks/power_groups.py $(POWER_SIGNOFF) $(FLOW_RESULTS) $(ACTIVITY_DIR)/macro_activity.tsv \
	    --config $(ACTIVITY_ROOT)/signoff/torun_ntt.toml --out $(ACTIVITY_DIR)/power_groups.tsv
