# TOOLS
SYNTHESIS := gatesyn
LAYOUT := /usr/local/bin/laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

FLOW_CORES ?= 8
FLOW_WORK ?= $(CURDIR)/build/flow
SYNTH_DIR ?= $(FLOW_WORK)/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/torun_ntt.v
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/torun_ntt/base

# SYNTHESIS
# The slow-corner netlist that the layout flow starts from
$(SYNTH_NETLIST): $(wildcard rtl/*.sv) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	NUM_CORES=$(FLOW_CORES) $(SYNTHESIS) tools/synth.tcl torun_ntt $(SYNTH_DIR) constraints/func.sdc \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# LAYOUT
# The flow takes the netlist as it stands, so make is told that the files of its own
# synthesis step are up to date.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
    OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(FLOW_CORES) SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# The layout follows the netlist's content, not the RTL's dates: an RTL edit takes effect
# at the next explicit synthesis, so work on the RTL never restarts a layout in progress.
STAMPS := $(FLOW_WORK)/stamps
.PHONY: FORCE
$(STAMPS)/netlist.sum: FORCE
	@test -f $(SYNTH_NETLIST) || $(MAKE) --no-print-directory synth
	@mkdir -p $(STAMPS)
	@sha256sum $(SYNTH_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# A new netlist starts the layout afresh.
$(FLOW_RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.sum
	rm -rf $(FLOW_RESULTS) $(FLOW_WORK)/logs/asap7/torun_ntt $(FLOW_WORK)/reports/asap7/torun_ntt $(FLOW_WORK)/objects/asap7/torun_ntt
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# STAGE INPUTS
# Each stage's scripts and settings have a checksum. When one changes, the results of that
# stage and of every later one are removed, so the flow starts again from the stage that
# changed.
FLOORPLAN_INPUTS = constraints/func.sdc flow/config.mk flow/block_floorplan.tcl flow/dont_use.tcl \
    flow/layer_rc.tcl flow/macro_place.tcl flow/pdn.tcl flow/pin_order.txt flow/pins.tcl \
    flow/scan_swap.tcl flow/tapcell.tcl
PLACE_INPUTS = flow/place_post.tcl flow/scan_stitch.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS = flow/grt_pre.tcl

define stage_stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS) $(FLOW_RESULTS)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; rm -f $(foreach stage,$(3),$(FLOW_RESULTS)/$(stage)_*); fi
endef
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),2 3 4 5 6))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS),3 4 5 6))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS),4 5 6))
$(eval $(call stage_stamp,route,$(ROUTE_INPUTS),5 6))

# The placed design is the one after setup repair, 3_6_place_repair_timing. It replaces
# 3_place.odb, so that the clock tree starts from it.
.PHONY: floorplan place
floorplan: $(FLOW_RESULTS)/1_2_yosys.v $(STAMPS)/floorplan.sum
	$(FLOW) floorplan
	LAYOUT_STAGE=$(FLOW_RESULTS)/2_floorplan $(LAYOUT) -exit flow/write_def.tcl

# The copy keeps its time, so that the clock tree is not built again on every call.
place: floorplan $(STAMPS)/place.sum
	$(FLOW) place 3_6_place_repair_timing
	cp -p $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	LAYOUT_STAGE=$(FLOW_RESULTS)/3_place $(LAYOUT) -exit flow/write_def.tcl
	LAYOUT_STAGE=$(FLOW_RESULTS)/3_place $(LAYOUT) -exit flow/report_timing.tcl \
	    > $(FLOW_WORK)/reports/asap7/torun_ntt/base/3_place_timing.txt

# CLOCK TREE, ROUTING AND FINAL
# Each stage keeps the flow's database and writes it as DEF, which sign-off and the picture
# read, since no other tool reads the layout tool's database. The final stage fills, reports
# and merges the GDS.
WRITE_DEF = [ $(FLOW_RESULTS)/$(1).def -nt $(FLOW_RESULTS)/$(1).odb ] || \
    LAYOUT_STAGE=$(FLOW_RESULTS)/$(1) $(LAYOUT) -exit flow/write_def.tcl

.PHONY: cts route final
cts: place $(STAMPS)/cts.sum
	$(FLOW) cts
	$(call WRITE_DEF,4_cts)

route: cts $(STAMPS)/route.sum
	$(FLOW) route
	$(call WRITE_DEF,5_route)

final: route
	$(FLOW) finish
	$(MAKE) --no-print-directory -f tools/tools.mk final_picture

# PICTURES
# The layout picture is drawn by KLayout from the final DEF. The congestion picture needs the
# global router's usage of each gcell, which only the layout tool reads from its database.
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/torun_ntt/base
PYTHON_EXE ?= python3
PICTURE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
.PHONY: final_picture congestion_grid
final_picture: $(FLOW_REPORTS)/final.png

$(FLOW_REPORTS)/final.png: $(FLOW_RESULTS)/6_final.def flow/picture.py
	$(PYTHON_EXE) flow/picture.py layout $< $@ $(PICTURE_LEFS)

congestion_grid: $(FLOW_REPORTS)/congestion_grid.txt

$(FLOW_REPORTS)/congestion_grid.txt: $(FLOW_RESULTS)/5_1_grt.odb flow/congestion_grid.tcl
	CONGESTION_LAYOUT=$< CONGESTION_GRID=$@ $(LAYOUT) -threads 2 -exit flow/congestion_grid.tcl \
	    > $(FLOW_REPORTS)/congestion_grid.log 2>&1 || (tail -20 $(FLOW_REPORTS)/congestion_grid.log; exit 1)

.PHONY: check_floorplan
check_floorplan:
	CHECK_LAYOUT=$(FLOW_RESULTS)/3_place.odb SYNTH_RESULTS=$(SYNTH_DIR)/results.txt $(LAYOUT) -exit flow/check_floorplan.tcl

# EQUIVALENCE
# Both proofs run, so that a failure of one does not hide the verdict of the other.
EQUIV_WORK ?= $(CURDIR)/build/equiv/proof
EQUIV_THREADS ?= 4
EQUIV_ENV = SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_RESULTS=$(FLOW_RESULTS) \
    EQUIV_WORK=$(EQUIV_WORK) EQUIV_THREADS=$(EQUIV_THREADS) \
    SYNTHESIS=$(SYNTHESIS) LAYOUT=$(LAYOUT) EQUIVALENCE=$(EQUIVALENCE)

.PHONY: equivalence
equivalence:
	@$(EQUIV_ENV) tclsh tools/equivalence/prove.tcl synth; synth=$$?; \
	$(EQUIV_ENV) tclsh tools/equivalence/prove.tcl layout; layout=$$?; \
	if [ $$synth -ne 0 ] || [ $$layout -ne 0 ]; then \
	    echo "EQUIVALENCE FAIL: synthesized netlist exit $$synth, layout netlist exit $$layout"; exit 1; \
	fi; \
	echo "EQUIVALENCE PASS: synthesized and layout netlists equal the RTL"

# VIEWS
# The hand-off views of the final layout. Each corner's timing view is written in a session
# of its own, from a run-time copy of the function-mode constraints without the driving cell.
# The slow corner's session also writes the abstract.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_SDC = $(VIEWS_WORK)/func_views.sdc
VIEW_INPUTS = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(VIEW_SDC) flow/write_views.tcl
WRITE_VIEW = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_LAYOUT=$(FLOW_RESULTS)/6_final \
    VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$(1) VIEW_LIBERTY=$(VIEWS_DIR)/torun_ntt_$(1).lib $(2) \
    $(LAYOUT) -exit flow/write_views.tcl > $(VIEWS_WORK)/$(1).log 2>&1 || (tail -20 $(VIEWS_WORK)/$(1).log; exit 1)

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/torun_ntt,.gds .lef _ss.lib _tt.lib _ff.lib .v .spef .sdc)

$(VIEW_SDC): constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS_DIR)/torun_ntt_ss.lib $(VIEWS_DIR)/torun_ntt.lef &: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_WORK)
	$(call WRITE_VIEW,ss,VIEW_LEF=$(VIEWS_DIR)/torun_ntt.lef)

$(VIEWS_DIR)/torun_ntt_%.lib: $(VIEW_INPUTS)
	mkdir -p $(VIEWS_WORK)
	$(call WRITE_VIEW,$*)

$(VIEWS_DIR)/torun_ntt.gds: $(FLOW_RESULTS)/6_final.gds
$(VIEWS_DIR)/torun_ntt.v: $(FLOW_RESULTS)/6_final.v
$(VIEWS_DIR)/torun_ntt.spef: $(FLOW_RESULTS)/6_final.spef
$(VIEWS_DIR)/torun_ntt.sdc: constraints/func.sdc
$(addprefix $(VIEWS_DIR)/torun_ntt,.gds .v .spef .sdc):
	mkdir -p $(VIEWS_DIR)
	cp $< $@
