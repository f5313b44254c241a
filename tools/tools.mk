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
# laypnr's own limits on the clock tree. With a clock-path limit in the constraints, the tree
# builder aims its leaves at that limit (46 ps at the registers on the trial layout) instead of
# the libraries' pace (30 ps), and the tree came out 15 ps later, so -max_slew holds the leaves
# to a slew of its own. Its skew limit is 10% of the period unless given (67 ps at 667 ps), and
# the first layouts at 667 ps came out 31.9 and 41.0 ps wide over all registers once routed,
# against 5% of the period (33.4 ps). -max_skew 20 built the tree to 9.1 ps by its own estimate
# (22.9 before), 34.5 ps once routed, for about 20 ps more latency; 10 changed nothing. With the
# macro gates the span came out at 35.4 ps with the leaves at 30 ps, its ends on lone read copies
# and spare flops, and at 28.6 ps with the leaves at 25 ps, for 1,394 tree buffers against 1,223
# and 7 ps less latency.
CTS_TOOL_ARGS = -max_slew 25 -max_skew 20

# After detailed routing, laypnr repairs the last setup and hold misses on the extracted routed
# block (tools/hooks/route_repair.tcl).
ROUTE_TOOL_HOOK = $(CURDIR)/tools/hooks/route_repair.tcl

# The flow takes the netlist as it stands, so make is told that the files of its own
# synthesis step are up to date.
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) "CTS_TOOL_ARGS=$(CTS_TOOL_ARGS)" \
    POST_DETAIL_ROUTE_TCL=$(ROUTE_TOOL_HOOK) \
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
# Each stage's scripts and settings have a checksum, the tree's tool limits included. When one
# changes, the results of that stage and of every later one are removed, so the flow starts
# again from the stage that changed.
FLOORPLAN_INPUTS = constraints/func.sdc flow/config.mk flow/block_floorplan.tcl flow/dont_use.tcl \
    flow/layer_rc.tcl flow/macro_place.tcl flow/pdn.tcl flow/pin_order.txt flow/pins.tcl \
    flow/scan_swap.tcl flow/tapcell.tcl
PLACE_INPUTS = flow/place_post.tcl flow/place_repair_pre.tcl flow/scan_stitch.tcl flow/spare_cells.tcl
CTS_INPUTS = flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_INPUTS = flow/grt_pre.tcl flow/vt_recovery.tcl tools/hooks/route_repair.tcl

define stage_stamp
$(STAMPS)/$(1).sum: FORCE
	@mkdir -p $(STAMPS) $(FLOW_RESULTS)
	@sha256sum $(2) > $$@.new
	@echo '$(4)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; rm -f $(foreach stage,$(3),$(FLOW_RESULTS)/$(stage)_*); fi
endef
$(eval $(call stage_stamp,floorplan,$(FLOORPLAN_INPUTS),2 3 4 5 6))
$(eval $(call stage_stamp,place,$(PLACE_INPUTS),3 4 5 6))
$(eval $(call stage_stamp,cts,$(CTS_INPUTS),4 5 6,$(CTS_TOOL_ARGS)))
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
# The hand-off views of the final layout. Each session of the layout tool loads one corner.
# The timing views are written from a run-time copy of the function-mode constraints without
# the driving cell, and the slow corner's session also writes the abstract.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_THREADS ?= 4
VIEW_SDC = $(VIEWS_WORK)/func_views.sdc
VIEW_LAYOUT = $(FLOW_RESULTS)/6_final
VIEW_INPUTS = $(VIEW_LAYOUT).odb $(VIEW_LAYOUT).spef flow/views_libraries.tcl
VIEW_SESSION = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_LAYOUT=$(VIEW_LAYOUT) $(2) \
    $(LAYOUT) -threads $(VIEW_THREADS) -exit $(1) > $(3) 2>&1 || (tail -20 $(3); exit 1)

.PHONY: views views_check
views: $(addprefix $(VIEWS_DIR)/torun_ntt,.gds .lef _ss.lib _ff.lib .v .spef) \
    $(foreach mode,func shift,$(VIEWS_DIR)/torun_ntt_$(mode)_ss.sdc $(VIEWS_DIR)/torun_ntt_$(mode)_ff.sdc)

$(VIEW_SDC): constraints/func.sdc
	mkdir -p $(VIEWS_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# The timing view as the layout tool writes it, before the port-by-port correction
$(VIEWS_WORK)/raw_ss.lib $(VIEWS_DIR)/torun_ntt.lef &: $(VIEW_INPUTS) $(VIEW_SDC) flow/write_views.tcl
	$(call VIEW_SESSION,flow/write_views.tcl,VIEW_CORNER=ss VIEW_SDC=$(VIEW_SDC) \
	    VIEW_LIBERTY=$(VIEWS_WORK)/raw_ss.lib VIEW_LEF=$(VIEWS_DIR)/torun_ntt.lef,$(VIEWS_WORK)/ss.log)

$(VIEWS_WORK)/raw_ff.lib: $(VIEW_INPUTS) $(VIEW_SDC) flow/write_views.tcl
	$(call VIEW_SESSION,flow/write_views.tcl,VIEW_CORNER=ff VIEW_SDC=$(VIEW_SDC) VIEW_LIBERTY=$@,$(VIEWS_WORK)/ff.log)

# Each port's arcs are moved where the written view reads the port better than the routed block,
# so that the view is never optimistic at a port, and where it reads the port worse by more than
# VIEW_PESSIMISM ps.
VIEW_GUARD = 0.1
VIEW_PESSIMISM = 3
$(VIEWS_DIR)/torun_ntt_%.lib: $(VIEWS_WORK)/raw_%.lib $(VIEWS_WORK)/ports_raw_%.txt $(VIEWS_WORK)/ports_routed_func_%.txt \
    flow/views_correct.py constraints/func.sdc
	python3 flow/views_correct.py --guard $(VIEW_GUARD) --pessimism $(VIEW_PESSIMISM) --constraints constraints/func.sdc $< $(VIEWS_WORK)/ports_raw_$*.txt \
	    $(VIEWS_WORK)/ports_routed_func_$*.txt $@ > $(VIEWS_WORK)/correct_$*.log 2>&1 || (cat $(VIEWS_WORK)/correct_$*.log; exit 1)
	cat $(VIEWS_WORK)/correct_$*.log

# Each mode's constraints at each corner, with the register that the port delays count from
# written in
define view_sdc
$(VIEWS_DIR)/torun_ntt_$(1)_%.sdc: constraints/$(1).sdc $(VIEW_INPUTS) flow/views_sdc.tcl
	mkdir -p $(VIEWS_WORK)
	$$(call VIEW_SESSION,flow/views_sdc.tcl,VIEW_CORNER=$$* VIEW_CONSTRAINTS=$$< VIEW_SDC_OUT=$$@,$(VIEWS_WORK)/sdc_$(1)_$$*.log)
endef
$(eval $(call view_sdc,func))
$(eval $(call view_sdc,shift))

# The kit has one set of extraction rules, so the final extraction serves both corners.
$(VIEWS_DIR)/torun_ntt.gds: $(VIEW_LAYOUT).gds
$(VIEWS_DIR)/torun_ntt.v: $(VIEW_LAYOUT).v
$(VIEWS_DIR)/torun_ntt.spef: $(VIEW_LAYOUT).spef
$(addprefix $(VIEWS_DIR)/torun_ntt,.gds .v .spef):
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# VIEW CHECKS
# The abstract is held to the final DEF. Each timing view is put in a small top and timed with
# the block's own constraints, against the routed block with its parasitics, port group by
# port group. The top's reference registers take the clock arrival of the routed block's own.
# A view may differ from the routed block by at most VIEW_TOLERANCE ps at any group.
VIEW_TOLERANCE = 5
.PRECIOUS: $(VIEWS_WORK)/model_%.txt

# Each mode's resolved SDC must time the routed block exactly as the sign-off constraints do.
define view_block_timing
.PRECIOUS: $(addprefix $(VIEWS_WORK)/,routed_$(1)_%.txt nocredit_$(1)_%.txt offsets_$(1)_%.txt resolved_$(1)_%.txt ports_routed_$(1)_%.txt)
$(VIEWS_WORK)/routed_$(1)_%.txt $(VIEWS_WORK)/nocredit_$(1)_%.txt $(VIEWS_WORK)/offsets_$(1)_%.txt \
    $(VIEWS_WORK)/ports_routed_$(1)_%.txt: $(VIEW_INPUTS) constraints/$(1).sdc flow/views_block_timing.tcl flow/views_ports.tcl
	mkdir -p $(VIEWS_WORK)
	$$(call VIEW_SESSION,flow/views_block_timing.tcl,VIEW_CORNER=$$* VIEW_CONSTRAINTS=constraints/$(1).sdc \
	    VIEW_OFFSETS=$(VIEWS_WORK)/offsets_$(1)_$$*.txt VIEW_REPORT=$(VIEWS_WORK)/routed_$(1)_$$*.txt \
	    VIEW_REPORT_NO_CREDIT=$(VIEWS_WORK)/nocredit_$(1)_$$*.txt VIEW_PORT_DETAIL=$(VIEWS_WORK)/ports_routed_$(1)_$$*.txt,$(VIEWS_WORK)/routed_$(1)_$$*.log)

$(VIEWS_WORK)/resolved_$(1)_%.txt: $(VIEWS_DIR)/torun_ntt_$(1)_%.sdc $(VIEW_INPUTS) flow/views_sdc_timing.tcl \
    flow/views_ports.tcl
	$$(call VIEW_SESSION,flow/views_sdc_timing.tcl,VIEW_CORNER=$$* VIEW_CONSTRAINTS=$$< VIEW_REPORT=$$@,$(VIEWS_WORK)/resolved_$(1)_$$*.log)
endef
$(eval $(call view_block_timing,func))
$(eval $(call view_block_timing,shift))

.PRECIOUS: $(VIEWS_WORK)/ports_model_%.txt $(VIEWS_WORK)/ports_raw_%.txt $(VIEWS_WORK)/raw_%.lib
VIEW_MODEL_INPUTS = $(VIEWS_WORK)/offsets_func_%.txt constraints/func.sdc flow/views_libraries.tcl flow/views_model_timing.tcl \
    flow/views_ports.tcl
$(VIEWS_WORK)/model_%.txt $(VIEWS_WORK)/ports_model_%.txt: $(VIEWS_DIR)/torun_ntt_%.lib $(VIEW_MODEL_INPUTS)
	$(call VIEW_SESSION,flow/views_model_timing.tcl,VIEW_CORNER=$* VIEW_CONSTRAINTS=constraints/func.sdc \
	    VIEW_LIBERTY=$< VIEW_OFFSETS=$(VIEWS_WORK)/offsets_func_$*.txt VIEW_TOP=$(VIEWS_WORK)/model_top_$*.v \
	    VIEW_REPORT=$(VIEWS_WORK)/model_$*.txt VIEW_PORT_DETAIL=$(VIEWS_WORK)/ports_model_$*.txt,$(VIEWS_WORK)/model_$*.log)

$(VIEWS_WORK)/ports_raw_%.txt: $(VIEWS_WORK)/raw_%.lib $(VIEW_MODEL_INPUTS)
	$(call VIEW_SESSION,flow/views_model_timing.tcl,VIEW_CORNER=$* VIEW_CONSTRAINTS=constraints/func.sdc \
	    VIEW_LIBERTY=$< VIEW_OFFSETS=$(VIEWS_WORK)/offsets_func_$*.txt VIEW_TOP=$(VIEWS_WORK)/raw_top_$*.v \
	    VIEW_REPORT=$(VIEWS_WORK)/model_raw_$*.txt VIEW_PORT_DETAIL=$@,$(VIEWS_WORK)/raw_$*.log)

# PORT BY PORT
# Every port of the port groups, at both corners, setup and hold: the view may read no port
# better than the routed block by more than VIEW_NOISE ps, and no port's slack in the view may
# be negative. Ports where the view is more pessimistic than VIEW_TOLERANCE are listed.
# VIEW_PORTS_OF names the views to judge: corrected (the hand-off views) or raw (as written).
VIEW_NOISE = 0.05
VIEW_PORTS_OF = corrected
VIEW_PORT_REPORT = $(if $(filter raw,$(VIEW_PORTS_OF)),ports_raw,ports_model)
.PHONY: views_ports
views_ports: $(foreach corner,ss ff,$(VIEWS_WORK)/$(VIEW_PORT_REPORT)_$(corner).txt $(VIEWS_WORK)/ports_routed_func_$(corner).txt)
	python3 checks/views_port_detail.py --noise $(VIEW_NOISE) --tolerance $(VIEW_TOLERANCE) \
	    $(foreach corner,ss ff,--corner $(corner) $(VIEWS_WORK)/$(VIEW_PORT_REPORT)_$(corner).txt $(VIEWS_WORK)/ports_routed_func_$(corner).txt)

VIEW_CHECK_REPORTS = $(foreach corner,ss ff,model_$(corner).txt \
    $(foreach mode,func shift,routed_$(mode)_$(corner).txt resolved_$(mode)_$(corner).txt))
views_check: views $(addprefix $(VIEWS_WORK)/,$(VIEW_CHECK_REPORTS)) views_ports
	python3 checks/views_lef.py $(VIEWS_DIR)/torun_ntt.lef $(VIEW_LAYOUT).def
	$(foreach report,$(foreach mode,func shift,$(foreach corner,ss ff,$(mode)_$(corner))), \
	    diff $(VIEWS_WORK)/routed_$(report).txt $(VIEWS_WORK)/resolved_$(report).txt &&) \
	    echo "VIEWS SDC PASS: each mode's resolved constraints time every port group as sign-off's at SS and FF"
	python3 checks/views_compare.py --tolerance $(VIEW_TOLERANCE) \
	    $(foreach corner,ss ff,--corner $(corner) $(addprefix $(VIEWS_WORK)/,model_$(corner).txt routed_func_$(corner).txt \
	    nocredit_func_$(corner).txt))

# METAL-ONLY CHANGE
# The changed RTL of the patched copy is synthesized with the same script, and the plan
# (ECO_PLAN: lines of "connect INSTANCE PIN NET") is applied to the routed database by
# flow/eco_apply.tcl in laypnr, as the flow variant eco. eco_equivalence proves the variant's
# netlist against the changed RTL, with the used spare flops named after the registers that
# the plan says they hold.
ECO_SYNTH_DIR = $(abspath $(ECO_DIR))/synth
ECO_NETLIST = $(ECO_SYNTH_DIR)/torun_ntt.v
ECO_PLAN ?=
ECO_VARIANT = eco
ECO_RESULTS = $(FLOW_WORK)/results/asap7/torun_ntt/$(ECO_VARIANT)
ECO_REPORTS = $(FLOW_WORK)/reports/asap7/torun_ntt/$(ECO_VARIANT)
ECO_LOGS = $(FLOW_WORK)/logs/asap7/torun_ntt/$(ECO_VARIANT)
ECO_THREADS ?= $(FLOW_CORES)

$(ECO_NETLIST): $(ECO_SRC)/design.json constraints/func.sdc tools/synth.tcl
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && NUM_CORES=$(FLOW_CORES) $(SYNTHESIS) $(CURDIR)/tools/synth.tcl torun_ntt $(ECO_SYNTH_DIR) \
	    $(CURDIR)/constraints/func.sdc > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(ECO_SYNTH_DIR)/synth.log; exit 1)

.PHONY: eco_synth eco_layout eco_final eco_equivalence
eco_synth: $(ECO_NETLIST)

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_PLAN) flow/eco_apply.tcl
	@test -n "$(ECO_PLAN)" || (echo "ECO_PLAN names no plan"; exit 1)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_PLAN=$(ECO_PLAN) ECO_RESULT=$@.new ECO_REPORTS=$(ECO_REPORTS) \
	    $(LAYOUT) -threads $(ECO_THREADS) -exit flow/eco_apply.tcl > $(ECO_LOGS)/6_0_eco.log 2>&1 || \
	    (tail -30 $(ECO_LOGS)/6_0_eco.log; exit 1)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.new $@

# The flow's own final report and GDS merge, on the ECO's database as a variant of the flow
eco_layout: $(ECO_RESULTS)/6_1_fill.odb

eco_final: eco_layout $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(PYTHON_EXE) flow/picture.py layout $(ECO_RESULTS)/6_final.def $(ECO_REPORTS)/final.png $(PICTURE_LEFS)

eco_equivalence: $(ECO_NETLIST)
	@$(EQUIV_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_NETLIST) FLOW_RESULTS=$(ECO_RESULTS) \
	    EQUIV_DESIGN=$(ECO_DIR)/design.json ECO_PLAN=$(ECO_PLAN) tclsh tools/equivalence/prove.tcl eco || \
	    (echo "EQUIVALENCE FAIL: the ECO layout netlist"; exit 1)
