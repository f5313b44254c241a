# PROJECT CHECKS
# Targets that the sign-off command does not measure, on the newest placed or routed stage.
# CHECKS selects some of them by name, and LAYOUT_STAGE (3_place, 4_cts, 5_route, 6_final) one stage.
CHECK_WORK ?= $(CURDIR)/build/checks
CHECK_THREADS ?= 4
CHECKS ?=
LAYOUT_STAGE ?=

.PHONY: checks
checks:
	PYTHONDONTWRITEBYTECODE=1 LAYOUT_STAGE=$(LAYOUT_STAGE) CHECK_WORK=$(CHECK_WORK) CHECK_THREADS=$(CHECK_THREADS) PROJECT_ROOT=$(CURDIR) \
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_WORK)/reports/asap7/torun_ntt/base \
	    $(PYTHON) checks/run_checks.py $(CHECKS)

# The ten worst setup endpoints of each clock at SS in function mode, from the last whole
# sign-off run's own timing table, for the run records
SIGNOFF_OUT ?= $(CURDIR)/build/signoff/torun_ntt
.PHONY: worst_endpoints
worst_endpoints:
	$(PYTHON) checks/worst_endpoints.py $(SIGNOFF_OUT)/timing/func/SS/sta.tsv
