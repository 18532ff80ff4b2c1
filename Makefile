# =============================================================================
# Makefile : dogf build from RTL through placement
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
# The layout depends on the thread count from the global route stage on,
# and the committed views come from a run at 10 threads: another count
# builds a different layout, whose Liberty models the rebuilt group finds
# changed.
THREADS      ?= 10
export THREADS

DESIGN       := dogf
SYNTH_DIR    := build/synth
FLOW_DIR     ?= build/flow
export FLOW_DIR
STAMP_DIR    := $(FLOW_DIR)/stamps
LOG_DIR      := $(FLOW_DIR)/logs
HANDOFF_DIR  := $(FLOW_DIR)/handoff
KIT_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAMS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS   := $(foreach m,$(SRAMS),$(FLOW_DIR)/views/$(m).lef $(FLOW_DIR)/views/$(m).lib)

# RTL files from design.json once it exists, else the package first
RTL_FILES    ?= $(shell if [ -f design.json ]; then \
                  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
                else ls rtl/dogf_pkg.sv; ls rtl/*.sv | grep -v '/dogf_pkg.sv$$'; fi 2>/dev/null)

OPENROAD     := openroad -no_init -no_splash -exit
TOOLS        := $(shell yosys -V; openroad -version)

#------------------------------------------------------------------------------
# Content stamps
#------------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and is rewritten only when the
# hash changes, so a stage reruns on a change of content, never of date.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ echo "$(TOOLS) $(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

#------------------------------------------------------------------------------
# Stages
#------------------------------------------------------------------------------
.PHONY: views synth floorplan pdn global_place stitch place picture ci-place check-floorplan check-floorplan-bad clean

views: $(SRAM_VIEWS)
synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
global_place: $(FLOW_DIR)/global_place.odb
stitch: $(FLOW_DIR)/stitch.odb
place: $(FLOW_DIR)/place.odb

$(STAMP_DIR)/views.hash: FORCE
	$(call stamp,flow/views.tcl $(foreach m,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/*/$(m)*.l*))

$(SRAM_VIEWS) &: $(STAMP_DIR)/views.hash
	tclsh flow/views.tcl $(FLOW_DIR)/views $(SRAMS)

$(STAMP_DIR)/synth.hash: FORCE | $(SRAM_VIEWS)
	$(call stamp,flow/synth.tcl $(RTL_FILES) $(SRAM_VIEWS),$(RTL_FILES))

$(SYNTH_DIR)/$(DESIGN).v: $(STAMP_DIR)/synth.hash
	@mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	DESIGN_TOP=$(DESIGN) DESIGN_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) \
	SLOW_LIB=$(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
	MACRO_LIBS="$(foreach m,$(SRAMS),$(FLOW_DIR)/views/$(m).lib)" \
	DONT_USE_CELLS="sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_*" ABC_CLOCK_PS=12658 \
	yosys -c flow/synth.tcl > $(LOG_DIR)/synth.log

# stage(name, inputs): stamp and run flow/dogf/NAME.tcl
define flow_stage
$(STAMP_DIR)/$(1).hash: FORCE | $(2)
	$$(call stamp,flow/lib/*.tcl flow/dogf/setup.tcl flow/dogf/$(1).tcl $(2))

$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).hash
	@mkdir -p $(LOG_DIR)
	@start=$$$$(date +%s); \
	$(OPENROAD) flow/dogf/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $(LOG_DIR)/$(1).time
endef

$(eval $(call flow_stage,floorplan,$(SYNTH_DIR)/$(DESIGN).v $(SRAM_VIEWS)))
$(eval $(call flow_stage,pdn,$(FLOW_DIR)/floorplan.odb))
$(eval $(call flow_stage,global_place,$(FLOW_DIR)/pdn.odb constraints/func.sdc))
$(eval $(call flow_stage,stitch,$(FLOW_DIR)/global_place.odb))
$(eval $(call flow_stage,place,$(FLOW_DIR)/stitch.odb constraints/func.sdc))

$(FLOW_DIR)/place.png: $(FLOW_DIR)/place.odb flow/dogf/picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/dogf/picture.tcl > $(LOG_DIR)/picture.log 2>&1

picture: $(FLOW_DIR)/place.png

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
check-floorplan: $(FLOW_DIR)/place.odb
	FLOORPLAN_DB=$(FLOW_DIR)/place.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(FLOW_DIR)/reports/floorplan_check.rpt

# The check must fail on a database with known floorplan faults.
check-floorplan-bad: $(FLOW_DIR)/place.odb
	! FLOORPLAN_CHANGE=tests/cases/floorplan_bad.tcl FLOORPLAN_DB=$(FLOW_DIR)/place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/reports/floorplan_bad.rpt
	for item in macros.u_bank0 keepout.halo pins.sides reserved.blockages; do \
	  grep -q "^FAIL  $$item " $(FLOW_DIR)/reports/floorplan_bad.rpt || { echo "not caught: $$item"; exit 1; }; \
	done

# Continuous integration: the flow through placement and the floorplan check
ci-place: check-floorplan check-floorplan-bad

clean:
	rm -rf $(FLOW_DIR) $(SYNTH_DIR)

#------------------------------------------------------------------------------
# Verification
#------------------------------------------------------------------------------
.PHONY: model cases-current check-reset check-reset-bad check-cell-rebuild check-cell-rebuild-bad \
        signoff-function signoff-early ci

# Reference model self-checks
model:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/

# The committed cases are what the generator writes; the bad-input scripts
# beside them (*.tcl, *.sed, *.py) are not the model's
cases-current:
	@rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases > build/cases/gen.log
	diff -r -x '*.tcl' -x '*.sed' -x '*.py' build/cases tests/cases -q --exclude gen.log

# Four-state reset simulation of the synthesised netlist
check-reset: $(SYNTH_DIR)/$(DESIGN).v
	scripts/check_reset.sh build/reset_check

# The same check must fail on a netlist whose resets never act
check-reset-bad: $(SYNTH_DIR)/$(DESIGN).v
	@mkdir -p build/reset_bad
	sed -f tests/cases/reset_bad.sed $(SYNTH_DIR)/$(DESIGN).v > build/reset_bad/$(DESIGN).v
	! NETLIST=build/reset_bad/$(DESIGN).v scripts/check_reset.sh build/reset_bad > build/reset_bad/run.log 2>&1
	grep -q "^RESET CHECK FAIL" build/reset_bad/run.log

# The ECO's two-level forms of slow cells compute their cells' functions
check-cell-rebuild:
	python3 tests/check_cell_rebuild.py flow/dogf/eco.tcl

# The same check must fail on a form with two inputs swapped
check-cell-rebuild-bad:
	@mkdir -p build/cell_rebuild_bad
	sed -f tests/cases/cell_rebuild_bad.sed flow/dogf/eco.tcl > build/cell_rebuild_bad/eco.tcl
	! cmp -s flow/dogf/eco.tcl build/cell_rebuild_bad/eco.tcl
	! python3 tests/check_cell_rebuild.py build/cell_rebuild_bad/eco.tcl > build/cell_rebuild_bad/run.log 2>&1
	grep -q "^CELL REBUILD CHECK FAIL" build/cell_rebuild_bad/run.log

# Sign-off groups that need only the sources
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# Constraints and taps on the placed database
signoff-early: $(FLOW_DIR)/place.odb
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DIR)/place.odb -j $(THREADS)

# Continuous integration
ci: model cases-current check-cell-rebuild check-cell-rebuild-bad signoff-function check-reset check-reset-bad \
    ci-place check-scan check-scan-bad \
    check-pin-order check-pin-order-bad signoff-early check-antenna-gds-bad

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------
.PHONY: check-scan check-scan-bad

# Scan shift through every chain of the stitched netlist
check-scan: $(FLOW_DIR)/stitch.odb
	scripts/check_scan.sh $(FLOW_DIR)/stitch.v build/scan_check

# The same shift through the final netlist, clock tree and repairs included
check-scan-final: $(HANDOFF_DIR)/$(DESIGN).v
	scripts/check_scan.sh $(HANDOFF_DIR)/$(DESIGN).v build/scan_final

# The same check must fail on a netlist with one chain link broken
check-scan-bad: $(FLOW_DIR)/stitch.odb
	@mkdir -p build/scan_bad
	sed -f tests/cases/scan_bad.sed $(FLOW_DIR)/stitch.v > build/scan_bad/$(DESIGN).v
	! cmp -s $(FLOW_DIR)/stitch.v build/scan_bad/$(DESIGN).v
	! scripts/check_scan.sh build/scan_bad/$(DESIGN).v build/scan_bad > build/scan_bad/run.log 2>&1
	grep -q "^SCAN CHECK FAIL" build/scan_bad/run.log

#------------------------------------------------------------------------------
# Clock tree, routing and stream
#------------------------------------------------------------------------------
.PHONY: cts global_route route_clock route eco npc route-picture final-picture final gds

cts: $(FLOW_DIR)/clock.odb
global_route: $(FLOW_DIR)/global_route.odb
route_clock: $(FLOW_DIR)/route_clock.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
npc: $(FLOW_DIR)/npc.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

$(eval $(call flow_stage,clock,$(FLOW_DIR)/place.odb constraints/func.sdc))
$(eval $(call flow_stage,global_route,$(FLOW_DIR)/clock.odb constraints/func.sdc))
$(eval $(call flow_stage,route_clock,$(FLOW_DIR)/global_route.odb flow/dogf/wires.tcl flow/dogf/held_nets.tcl))
$(eval $(call flow_stage,route,$(FLOW_DIR)/route_clock.odb constraints/func.sdc))
# The closing ECO repairs timing, design rules and antennas on routed
# parasitics, and the final stage reads its database. The route stage's
# parasitics are extracted in a session of their own, because extraction
# rewrites the wires of the database in its session (flow/eco_rounds.sh).
$(STAMP_DIR)/eco.hash: FORCE | $(FLOW_DIR)/route.odb
	$(call stamp,flow/lib/*.tcl flow/dogf/setup.tcl flow/dogf/routed.tcl flow/dogf/parasitics.tcl flow/dogf/eco.tcl flow/dogf/eco_timing.tcl flow/dogf/eco_skew.tcl flow/dogf/eco_ports.tcl flow/dogf/wires.tcl flow/dogf/clock_cells.tcl flow/dogf/held_nets.tcl $(FLOW_DIR)/route.odb $(FLOW_DIR)/reports/route_drc.rpt constraints/func.sdc)

$(FLOW_DIR)/eco.odb: $(STAMP_DIR)/eco.hash
	@mkdir -p $(LOG_DIR)
	flow/eco_rounds.sh $(FLOW_DIR)/route.odb $(FLOW_DIR)/reports/route_drc.rpt flow/dogf/eco_timing.tcl $@ $(LOG_DIR)/eco

# The npc stage takes the closing ECO's database through one more change,
# the and2_0 cells whose nitride poly cut a neighbour comes too near
# (flow/dogf/eco_npc.tcl), in the same rounds.
$(STAMP_DIR)/npc.hash: FORCE | $(FLOW_DIR)/eco.odb
	$(call stamp,flow/eco_rounds.sh flow/lib/*.tcl flow/dogf/setup.tcl flow/dogf/routed.tcl flow/dogf/parasitics.tcl flow/dogf/eco.tcl flow/dogf/eco_npc.tcl flow/dogf/eco_ports.tcl flow/dogf/wires.tcl flow/dogf/clock_cells.tcl flow/dogf/held_nets.tcl $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.drc.rpt constraints/func.sdc)

$(FLOW_DIR)/npc.odb: $(STAMP_DIR)/npc.hash
	@mkdir -p $(LOG_DIR)
	flow/eco_rounds.sh $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.drc.rpt flow/dogf/eco_npc.tcl $@ $(LOG_DIR)/npc

$(eval $(call flow_stage,final,$(FLOW_DIR)/npc.odb flow/dogf/routed.tcl constraints/func.sdc))

# The congestion picture needs the GUI, drawn off screen.
$(FLOW_DIR)/reports/congestion.png: $(FLOW_DIR)/route.odb flow/dogf/route_picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/dogf/route_picture.tcl \
	  > $(LOG_DIR)/route_picture.log 2>&1

route-picture: $(FLOW_DIR)/reports/congestion.png

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/dogf/final_picture.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/dogf/final_picture.tcl > $(LOG_DIR)/final_picture.log 2>&1

final-picture: $(FLOW_DIR)/final.png

KIT_REF      := $(PDK_ROOT)/sky130A/libs.ref
STREAM_LEFS  := $(KIT_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                $(KIT_REF)/sky130_fd_sc_hd/lef/sky130_ef_sc_hd.lef \
                $(foreach m,$(SRAMS),$(abspath $(FLOW_DIR)/views/$(m).lef)) \
                $(abspath $(FLOW_DIR)/final_vias.lef)
STREAM_GDS   := $(KIT_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                $(foreach m,$(SRAMS),$(KIT_REF)/sky130_sram_macros/gds/$(m).gds)

$(STAMP_DIR)/gds.hash: FORCE | $(FLOW_DIR)/final.odb
	$(call stamp,flow/gds.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final_vias.lef $(STREAM_GDS))

$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.hash
	@start=$$(date +%s); \
	klayout -b -r flow/gds.py -rd def_file=$(abspath $(FLOW_DIR)/final.def) -rd top_name=$(DESIGN) \
	  -rd out_file=$(abspath $(FLOW_DIR)/final.tmp.gds) -rd lef_list="$(STREAM_LEFS)" -rd gds_list="$(STREAM_GDS)" \
	  -rd map_file=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -30 $(LOG_DIR)/gds.log; exit 1; }; \
	mv $(FLOW_DIR)/final.tmp.gds $@; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee $(LOG_DIR)/gds.time

#------------------------------------------------------------------------------
# Hand-off views
#------------------------------------------------------------------------------
.PHONY: handoff release-views check-liberty check-liberty-bad check-lef check-lef-bad pin-order check-pin-order check-pin-order-bad

HANDOFF_STEPS := func shift slow typical fast
MODEL_CORNERS := slow typical fast
RELEASED      := $(DESIGN).lef $(DESIGN)_ss_100C_1v60.lib $(DESIGN)_tt_025C_1v80.lib $(DESIGN)_ff_n40C_1v95.lib

# Each step is a session of its own: the modes' constraints, netlist and
# abstract, then one timing model per corner.
$(HANDOFF_DIR)/$(DESIGN).v: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds flow/dogf/handoff.tcl \
                            constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	for step in $(HANDOFF_STEPS); do \
	  HANDOFF_STEP=$$step $(OPENROAD) flow/dogf/handoff.tcl > $(LOG_DIR)/handoff_$$step.log 2>&1 \
	    || { rm -f $@; tail -30 $(LOG_DIR)/handoff_$$step.log; exit 1; }; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(DESIGN).gds

handoff: $(HANDOFF_DIR)/$(DESIGN).v

# The abstract and the timing models are committed under views/, and the
# sign-off run compares them with the rebuilt ones.
release-views: handoff
	cp $(foreach view,$(RELEASED),$(HANDOFF_DIR)/$(view)) views/

# Timing models against the database's own timing, one session a corner
check-liberty: handoff
	@mkdir -p $(FLOW_DIR)/reports
	@failed=""; \
	for corner in $(MODEL_CORNERS); do \
	  LIBERTY_CORNER=$$corner $(OPENROAD) scripts/check_liberty.tcl > $(FLOW_DIR)/reports/liberty_$$corner.rpt 2>&1 \
	    || failed="$$failed $$corner"; \
	  grep -E '^(INFO|PASS|FAIL|LIBERTY)' $(FLOW_DIR)/reports/liberty_$$corner.rpt || true; \
	done; \
	test -z "$$failed"

# The same check must fail on a model with known faults.
check-liberty-bad: handoff
	@mkdir -p $(FLOW_DIR)/reports
	tclsh tests/cases/liberty_bad.tcl $(HANDOFF_DIR)/$(DESIGN)_ss_100C_1v60.lib $(FLOW_DIR)/reports/liberty_bad.lib
	! LIBERTY_CORNER=slow LIBERTY_FILE=$(FLOW_DIR)/reports/liberty_bad.lib \
	  $(OPENROAD) scripts/check_liberty.tcl > $(FLOW_DIR)/reports/liberty_bad.rpt 2>&1
	for item in slow.setup.meas_valid slow.hold.obj_ready slow.output.obj_data slow.output.meas_ready; do \
	  grep -q "^FAIL  $$item " $(FLOW_DIR)/reports/liberty_bad.rpt || { echo "not caught: $$item"; exit 1; }; \
	done

# Abstract against the database: pins, obstructions and open reserved tracks
check-lef: handoff
	@mkdir -p $(FLOW_DIR)/reports
	$(OPENROAD) scripts/check_lef.tcl | tee $(FLOW_DIR)/reports/lef_check.rpt

# The same check must fail on an abstract with known faults.
check-lef-bad: handoff
	@mkdir -p $(FLOW_DIR)/reports
	tclsh tests/cases/lef_bad.tcl $(HANDOFF_DIR)/$(DESIGN).lef $(FLOW_DIR)/reports/lef_bad.lef
	! LEF_FILE=$(FLOW_DIR)/reports/lef_bad.lef $(OPENROAD) scripts/check_lef.tcl > $(FLOW_DIR)/reports/lef_bad.rpt 2>&1
	for item in lef.pins lef.layers lef.covered lef.tracks; do \
	  grep -q "^FAIL  $$item " $(FLOW_DIR)/reports/lef_bad.rpt || { echo "not caught: $$item"; exit 1; }; \
	done

# Pin order for the neighbouring blocks, from the placed database
pin-order: $(FLOW_DIR)/place.odb
	PIN_ORDER_DB=$(FLOW_DIR)/place.odb PIN_ORDER_OUT=doc/pin_order.rst $(OPENROAD) scripts/pin_order.tcl

check-pin-order: $(FLOW_DIR)/place.odb
	@mkdir -p build/pin_order
	PIN_ORDER_DB=$(FLOW_DIR)/place.odb PIN_ORDER_OUT=build/pin_order/pin_order.rst \
	  $(OPENROAD) scripts/pin_order.tcl > build/pin_order/run.log 2>&1 || { tail -5 build/pin_order/run.log; exit 1; }
	diff -u doc/pin_order.rst build/pin_order/pin_order.rst

# The same check must fail on a database with one pin moved.
check-pin-order-bad: $(FLOW_DIR)/place.odb
	@mkdir -p build/pin_order_bad
	PIN_ORDER_DB=$(FLOW_DIR)/place.odb PIN_ORDER_CHANGE=tests/cases/pin_order_bad.tcl \
	  PIN_ORDER_OUT=build/pin_order_bad/pin_order.rst $(OPENROAD) scripts/pin_order.tcl > build/pin_order_bad/run.log 2>&1
	! diff -u doc/pin_order.rst build/pin_order_bad/pin_order.rst > build/pin_order_bad/diff.log
	grep -q "meas_valid" build/pin_order_bad/diff.log

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------
.PHONY: check-scan-final check-manufacturing check-manufacturing-bad check-antenna-gds check-antenna-gds-bad clock-report signoff

check-manufacturing: $(FLOW_DIR)/final.odb
	MANUFACTURING_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_manufacturing.tcl \
	  | tee $(FLOW_DIR)/reports/manufacturing_check.rpt

# The check must fail on a database with known manufacturability faults.
check-manufacturing-bad: $(FLOW_DIR)/final.odb
	! MANUFACTURING_CHANGE=tests/cases/manufacturing_bad.tcl MANUFACTURING_DB=$(FLOW_DIR)/final.odb \
	  $(OPENROAD) scripts/check_manufacturing.tcl > $(FLOW_DIR)/reports/manufacturing_bad.rpt
	for item in clock.trunk padding.cells reserved.tracks; do \
	  grep -q "^FAIL  $$item " $(FLOW_DIR)/reports/manufacturing_bad.rpt || { echo "not caught: $$item"; exit 1; }; \
	done

# Antenna ratios on the stream itself, the cells' and SRAMs' layouts
# included (scripts/check_antenna_gds.py)
PYTHON_EXE   ?= python3
TECH_LEF     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
check-antenna-gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/reports
	$(PYTHON_EXE) scripts/check_antenna_gds.py --gds $(FLOW_DIR)/final.gds --top $(DESIGN) --tlef $(TECH_LEF) \
	  --threads $(THREADS) --report $(FLOW_DIR)/reports/antenna_gds.rpt

# The check must fail on the small streams of tests/cases that break the
# rule, on the layers where they break it, and pass the one that keeps it.
check-antenna-gds-bad:
	@mkdir -p build/antenna_cases
	$(PYTHON_EXE) tests/cases/antenna_gds_cases.py build/antenna_cases
	rm -f build/antenna_cases/status.new; \
	for case in long_met4 diode_met1 diode_above; do \
	  status=0; \
	  $(PYTHON_EXE) scripts/check_antenna_gds.py --gds build/antenna_cases/$$case.gds --top top --tlef $(TECH_LEF) \
	    --layers met1,met2,met3,met4 --threads 1 --report build/antenna_cases/$$case.rpt > build/antenna_cases/$$case.log || status=$$?; \
	  echo "$$case $$status" >> build/antenna_cases/status.new; \
	done; mv build/antenna_cases/status.new build/antenna_cases/status
	grep -qx "long_met4 1" build/antenna_cases/status
	grep -q "VIOLATION net_a on met4" build/antenna_cases/long_met4.rpt
	grep -qx "diode_met1 0" build/antenna_cases/status
	grep -qx "diode_above 1" build/antenna_cases/status
	grep -q "VIOLATION net_a on met3" build/antenna_cases/diode_above.rpt
	! grep -q "VIOLATION net_a on met4" build/antenna_cases/diode_above.rpt

clock-report: $(FLOW_DIR)/final.odb
	CLOCK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/clock_report.tcl | tee $(FLOW_DIR)/reports/clock_report.rpt

# The whole sign-off run and the project's own checks. Every one runs, and
# the target fails if any of them fails. The hand-off views are built first,
# because the sign-off's rebuilt check compares them with views/ (in the
# release run at d81ca9d they were built after it, and the check had no file).
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds $(SYNTH_DIR)/$(DESIGN).v
	@failed=""; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in check-liberty check-liberty-bad check-lef check-lef-bad check-scan-final check-reset check-manufacturing check-manufacturing-bad check-antenna-gds check-antenna-gds-bad clock-report; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAILED:$$failed"; exit 1; fi; \
	echo "SIGN-OFF PASSED"
