SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
export FLOW_HOME PYTHON_EXE

WORK ?= $(PROJECT)/build/flow
STAMPS := $(WORK)/stamps
RESULTS := $(WORK)/results/asap7/mvf_fitter/base
REPORTS := $(WORK)/reports/asap7/mvf_fitter/base
NUM_CORES := 4
# The clock tree and routing stages run on more threads. Every count is
# fixed, because the placer and the router repeat exactly only at a fixed count.
# The detailed router peaked at 46.1 GB of the machine's 47 GB on 7 threads
# (run route-k9-r6-skew) and 46.0 GB on 8, so its memory does not follow
# the thread count, and nothing may run beside it.
ROUTE_CORES := 8
DRT_CORES := 7
MIN_ROUTING_LAYER := $(shell sed -n 's/^export MIN_ROUTING_LAYER = //p' flow/config.mk)
MAX_ROUTING_LAYER := $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/config.mk)

# The platform sets its own list, so ours goes on the command line. Flops
# with Q only (DFFHQx4, DFFLQx4) have no scan twin. DFFASRHQNx1 stays
# usable because the reset synchronizers need an asynchronous reset.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# FLOW_ARGS passes trial settings to ORFS, and a change in it reruns every stage.
ORFS_CALL = $(MAKE) -j1 --no-print-directory -C $(WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) \
	DONT_USE_CELLS='$(DONT_USE)' $(FLOW_ARGS)
ORFS = $(ORFS_CALL) NUM_CORES=$(NUM_CORES)
ORFS_ROUTE = $(ORFS_CALL) NUM_CORES=$(ROUTE_CORES)
ORFS_DRT = $(ORFS_CALL) NUM_CORES=$(DRT_CORES)

# The library lists come from the set-up script, which runs on every call.
-include $(WORK)/platform.mk

# STAGE INPUTS
RTL_FILES = $(sort $(wildcard rtl/*.sv))
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk
SDC_INPUTS = constraints/mvf_fitter_func.sdc
PLACE_INPUTS = flow/scan_stitch.tcl flow/pre_resize.tcl flow/scan_enable_tree.tcl flow/pre_place_repair.tcl
CTS_INPUTS = flow/tree.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_balance.tcl
ROUTE_INPUTS = $(SDC_INPUTS) constraints/mvf_fitter_shift.sdc constraints/mvf_fitter_capture.sdc flow/route.mk flow/post_grt.tcl
ECO_INPUTS = flow/eco.tcl flow/eco_route.tcl
FINAL_INPUTS = flow/supply_rc.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/platform_setup.py flow/floorplan.mk flow/floorplan.py \
	flow/outline.tcl flow/notch.tcl flow/io.tcl flow/macro_place.tcl flow/pdn.tcl flow/scan_replace.tcl

# Each stage keeps a checksum of its inputs and reruns when that changes, not
# when a file is only touched. The ORFS do- targets run a stage without its
# own timestamp checks, which would otherwise rerun synthesis after an SDC edit.
define checksum
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

.PHONY: all synth floorplan gplace dplace place cts grt route eco final signoff early own-checks check-vt-final check-floorplan-routed \
	clock-report scan-shift scan-capture scan-en-report formal power-sources views check-views reports stage-times ci ci-function ci-flow check-vt check-floorplan place-timing reset-xsim clean FORCE
all: place

# LIBRARY SET-UP
$(WORK)/platform.mk: FORCE
	@$(PYTHON_EXE) flow/platform_setup.py --vt LVT RVT --output $@

# SYNTHESIS
$(STAMPS)/synth.sum: FORCE
	$(call checksum,$(SYNTH_INPUTS),$(DONT_USE) $(VERILOG_TOP_PARAMS) $(FLOW_ARGS))

$(STAMPS)/synth.done: $(STAMPS)/synth.sum $(WORK)/platform.mk
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON_EXE) scripts/check_vt.py $(RESULTS)/1_2_yosys.v \
		| tee $(REPORTS)/synth_vt.txt
	awk '/ cells$$/ {print "cells", $$1} /DFF|SDF/ {flops += $$1} \
		/Chip area/ {print "area_um2", $$NF} END {print "flops", flops}' \
		$(REPORTS)/synth_stat.txt | tee $(REPORTS)/synth_cells.txt
	touch $@

synth: $(STAMPS)/synth.done

# CONSTRAINTS
# A new SDC needs only the database step of synthesis, which writes the
# constraints that the later stages read.
$(STAMPS)/sdc.sum: FORCE
	$(call checksum,$(SDC_INPUTS),)

$(STAMPS)/sdc.done: $(STAMPS)/sdc.sum $(STAMPS)/synth.done
	cp constraints/mvf_fitter_func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	touch $@

# FLOORPLAN
$(STAMPS)/floorplan.sum: FORCE
	$(call checksum,$(FLOORPLAN_INPUTS),$(DONT_USE) $(FLOW_ARGS))

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum $(STAMPS)/sdc.done
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# PLACEMENT
$(STAMPS)/place.sum: FORCE
	$(call checksum,$(PLACE_INPUTS),$(DONT_USE) $(FLOW_ARGS))

# Global placement, with the scan chains stitched in its hook, and the
# legal placement after it are stages of their own, since CI stops at the
# legal placement. A globally placed database still has cells in the notch.
$(STAMPS)/gplace.done: $(STAMPS)/place.sum $(STAMPS)/floorplan.done
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/dplace.done: $(STAMPS)/gplace.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

gplace: $(STAMPS)/gplace.done
dplace: $(STAMPS)/dplace.done

# Placement ends with the flow's optional timing repair, whose database
# replaces the detailed placement as the stage's result.
$(STAMPS)/place.done: $(STAMPS)/dplace.done
	$(ORFS) do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(PYTHON_EXE) scripts/check_vt.py $(RESULTS)/3_place.odb \
		| tee $(REPORTS)/place_vt.txt
	touch $@

place: $(STAMPS)/place.done

# CLOCK TREE
$(STAMPS)/cts.sum: FORCE
	$(call checksum,$(CTS_INPUTS) $(SDC_INPUTS),$(DONT_USE) $(FLOW_ARGS))

$(STAMPS)/cts.done: $(STAMPS)/cts.sum $(STAMPS)/place.done
	$(ORFS_ROUTE) clean_cts
	$(ORFS_ROUTE) do-cts
	touch $@

cts: $(STAMPS)/cts.done

# ROUTING
# Global routing repairs timing again and must end without overflow, which
# the stage itself checks. Detailed routing, antenna repair and filler follow.
$(STAMPS)/grt.sum: FORCE
	$(call checksum,$(ROUTE_INPUTS),$(DONT_USE) $(FLOW_ARGS) $(GRT_HOLD_MARGIN))

# Steps that run our own scripts through the flow's run target get the
# same time and memory line at the end of their log as the flow's steps.
LOGS = $(WORK)/logs/asap7/mvf_fitter/base
TIMED = /usr/bin/time -a -f 'Elapsed time: %E[h:]min:sec. CPU time: user %U sys %S (%P). Peak memory: %MKB.' -o

# The tree's hold repair keeps 20 ps in hand against placement parasitics.
# At global routing that margin made 4,194 endpoints for hold repair, at
# about 30 a minute (run route-k9-r4), so the stage keeps 5 ps.
GRT_HOLD_MARGIN := 5

# A second pass then repairs hold and removal in both modes at once, and slew
# behind the hold buffers (flow/post_grt.tcl). It reads the stage's database
# as 5_1_grt_func.odb and writes 5_1_grt.odb again.
$(STAMPS)/grt.done: $(STAMPS)/grt.sum $(STAMPS)/cts.done
	$(ORFS_ROUTE) clean_route
	$(ORFS_ROUTE) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) do-grt
	cp $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt_func.odb
	$(TIMED) $(LOGS)/5_1_grt_modes.log $(ORFS_ROUTE) HOLD_SLACK_MARGIN=$(GRT_HOLD_MARGIN) \
		RUN_SCRIPT=$(PROJECT)/flow/post_grt.tcl RUN_LOG_NAME_STEM=5_1_grt_modes run
	touch $@

$(STAMPS)/route.done: $(STAMPS)/grt.done
	$(ORFS_DRT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb
	touch $@

grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done

# TIMING ECO
# The last hold, slew and port-buffer misses after extraction are mended on
# the routed database, and only the nets that the edits touch are routed
# again. The stage reads 5_route_drt.odb and writes 5_route.odb, so that it
# can run again, and it runs and reports when it finds nothing to mend.
$(STAMPS)/eco.sum: FORCE
	$(call checksum,$(ECO_INPUTS),$(DONT_USE) $(FLOW_ARGS))

$(STAMPS)/eco.done: $(STAMPS)/eco.sum $(STAMPS)/route.done
	$(TIMED) $(LOGS)/5_4_eco.log $(ORFS_ROUTE) RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	touch $@

eco: $(STAMPS)/eco.done

# FINAL DATABASE AND GDS
$(STAMPS)/final.sum: FORCE
	$(call checksum,$(FINAL_INPUTS),)

$(STAMPS)/final.done: $(STAMPS)/final.sum $(STAMPS)/eco.done
	rm -f $(RESULTS)/6_*
	$(ORFS_ROUTE) do-finish
	$(ORFS_ROUTE) do-gds
	$(PYTHON_EXE) scripts/check_vt.py $(RESULTS)/6_final.odb | tee $(REPORTS)/final_vt.txt
	touch $@

final: $(STAMPS)/final.done

# HAND-OFF VIEWS
# Each Liberty view is written in a session of its own, since with several
# corners loaded the fast view would get the slow corner's delays. The
# capture views carry the scan_en checks, which mission mode holds at 0.
VIEWS := build/views

views: $(STAMPS)/final.done $(WORK)/platform.mk
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/mvf_fitter.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/mvf_fitter.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/mvf_fitter.spef
	cp constraints/mvf_fitter_func.sdc constraints/mvf_fitter_shift.sdc constraints/mvf_fitter_capture.sdc $(VIEWS)/
	for mode in func capture; do \
		sed '/^set_driving_cell/d' constraints/mvf_fitter_$$mode.sdc > $(VIEWS)/model_$$mode.sdc; \
	done
	openroad -python -no_splash -exit flow/scan_chains.py --odb $(RESULTS)/6_final.odb \
		--output $(VIEWS)/mvf_fitter_scan_chains.txt
	for view in ss:SLOW tt:TYPICAL ff:FAST; do \
		corner=$${view%%:*}; list=$${view##*:}_LIB_FILES; \
		for mode in func capture; do \
			name=$$corner; [ $$mode = capture ] && name=capture_$$corner; \
			lef=; [ $$name = ss ] && lef=$(VIEWS)/mvf_fitter_box.lef; \
			MVF_LIB_FILES="$${!list} $(MACRO_LIBS)" MVF_ODB=$(RESULTS)/6_final.odb \
			MVF_SPEF=$(RESULTS)/6_final.spef MVF_VIEW_SDC=$(VIEWS)/model_$$mode.sdc \
			MVF_LIBRARY_NAME=mvf_fitter_$$name MVF_LIBERTY=$(VIEWS)/mvf_fitter_$$name.lib MVF_LEF=$$lef \
			openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views.tcl \
				> $(VIEWS)/views_$$name.log 2>&1 || { tail -20 $(VIEWS)/views_$$name.log; exit 1; }; \
		done; \
	done
	$(PYTHON_EXE) flow/lef_outline.py $(VIEWS)/mvf_fitter_box.lef $(VIEWS)/mvf_fitter.lef --plan $(PLAN_JSON)
	rm $(VIEWS)/mvf_fitter_box.lef
	ls -l $(VIEWS)

check-views:
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS)

# REPORTS
# Timing, IR drop and Vt mix of a signed-off run. The reports go to
# build/reports and a short excerpt, named after RUN, to runs/. The target
# has no prerequisites, so that it never starts a rebuild.
PLAN_JSON = $(WORK)/objects/asap7/mvf_fitter/base/floorplan/floorplan.json
REPORTS_OUT := build/reports

reports:
	$(if $(RUN),,$(error make reports needs RUN=NAME, the run that the excerpt in runs/ names))
	$(PYTHON_EXE) scripts/reports.py --run $(RUN) --signoff $(SIGNOFF_OUT) --plan $(PLAN_JSON) \
		--netlist synthesized=$(RESULTS)/1_2_yosys.v --netlist placed=$(RESULTS)/3_place.odb \
		--netlist clocked=$(RESULTS)/4_cts.odb --netlist routed=$(RESULTS)/5_route.odb \
		--netlist final=$(RESULTS)/6_final.odb --netlist handoff=$(VIEWS)/mvf_fitter.v \
		--out $(REPORTS_OUT) --runs runs

# CHECKS
check-vt: $(STAMPS)/place.done
	$(PYTHON_EXE) scripts/check_vt.py $(RESULTS)/3_place.odb

# The checks read the placed database, and CI points them at the legal
# placement before timing repair.
PLACED_STAGE := place
PLACED_ODB = $(RESULTS)/$(if $(filter dplace,$(PLACED_STAGE)),3_5_place_dp,3_place).odb

place-timing: $(STAMPS)/$(PLACED_STAGE).done $(WORK)/platform.mk
	cd $(WORK) && PROJECT_DIR=$(PROJECT) MVF_PLACED_ODB=$(PLACED_ODB) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		$(PROJECT)/flow/place_timing.tcl 2>&1 | tee $(REPORTS)/place_timing.log

check-floorplan: $(STAMPS)/$(PLACED_STAGE).done
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(PLACED_ODB) \
		--plan $(WORK)/objects/asap7/mvf_fitter/base/floorplan/floorplan.json --stage placed --chains \
		--setting MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) --setting MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

# The three checks of the placed database read it each in a session of
# their own, so they run side by side.
ci-flow: $(STAMPS)/$(PLACED_STAGE).done
	$(MAKE) -j3 --output-sync=target --no-print-directory place-timing check-floorplan early \
		PLACED_STAGE=$(PLACED_STAGE)

early: $(STAMPS)/$(PLACED_STAGE).done
	signoff run signoff/mvf_fitter.toml --early $(PLACED_ODB)

# The model, testbench and mutant checks need no layout, so they run beside
# the flow, which takes most of CI's time.
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow PLACED_STAGE=dplace

ci-function:
	python3 -m pytest -q model
	signoff run signoff/mvf_fitter.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

clean:
	rm -rf $(WORK)

# SIGN-OFF
# The whole sign-off command and every own check run, and the target fails
# when any of them fails.
SIGNOFF_OUT := build/signoff/full
# A release run records its figures in runs/signoff.csv: make signoff SIGNOFF_FLAGS=--record
SIGNOFF_FLAGS :=

signoff: $(STAMPS)/final.done
	status=0; \
	signoff run signoff/mvf_fitter.toml --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The IR check feeds each rail at the bumps above the block, which depend on
# the outline, so the list is written again whenever the outline changes.
power-sources: $(STAMPS)/floorplan.done
	{ echo "# Generated by flow/power_sources.py from the floorplan database (make power-sources)."; \
	  echo "[power]"; \
	  openroad -python -no_splash -exit flow/power_sources.py --odb $(RESULTS)/2_floorplan.odb \
		--plan $(WORK)/objects/asap7/mvf_fitter/base/floorplan/floorplan.json \
		| grep -E '^(# (VDD|VSS)|sources)'; } > signoff/power_sources.toml

# OWN CHECKS
own-checks: check-vt-final check-floorplan-routed clock-report scan-shift scan-capture reset-xsim

check-vt-final: $(STAMPS)/final.done
	$(PYTHON_EXE) scripts/check_vt.py $(RESULTS)/6_final.odb

check-floorplan-routed: $(STAMPS)/final.done
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(RESULTS)/6_final.odb \
		--plan $(WORK)/objects/asap7/mvf_fitter/base/floorplan/floorplan.json --stage routed --chains \
		--setting MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) --setting MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

clock-report: $(STAMPS)/final.done
	PROJECT_DIR=$(PROJECT) MVF_ODB=$(RESULTS)/6_final.odb MVF_SPEF=$(RESULTS)/6_final.spef \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) scripts/clock_report.tcl \
		2>&1 | tee $(REPORTS)/clock_report.log

scan-shift: $(STAMPS)/final.done
	$(PYTHON_EXE) scripts/scan_shift.py $(RESULTS)/6_final.v build/scan_shift --jobs $(NUM_CORES)

# Each capture clock gets 16 patterns, spread over eight simulations, which
# run after the layout flow with nothing beside them.
scan-capture: $(STAMPS)/final.done
	$(PYTHON_EXE) scripts/scan_capture.py $(RESULTS)/6_final.v build/scan_capture --jobs 8

reset-xsim:
	sh scripts/reset_xsim.sh

# The scan_en tree in the capture mode at SS and FF, for the run record. It
# has no prerequisites, so that it never starts a rebuild.
scan-en-report: $(WORK)/platform.mk
	mkdir -p $(REPORTS_OUT)
	for view in ss:SLOW ff:FAST; do \
		corner=$${view%%:*}; list=$${view##*:}_LIB_FILES; \
		PROJECT_DIR=$(PROJECT) MVF_LIB_FILES="$${!list}" MVF_ODB=$(RESULTS)/6_final.odb \
		MVF_SPEF=$(RESULTS)/6_final.spef openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
		scripts/scan_en_report.tcl > $(REPORTS_OUT)/scan_en_$$corner.log 2>&1 \
		|| { tail -20 $(REPORTS_OUT)/scan_en_$$corner.log; exit 1; }; \
		grep '^scan_en_report' $(REPORTS_OUT)/scan_en_$$corner.log; \
	done

# Run time and peak memory of every flow step, from the step logs.
stage-times:
	$(PYTHON_EXE) scripts/stage_times.py $(WORK)/logs/asap7/mvf_fitter/base

# The proofs that the four surviving mutants cannot be seen at the ports.
# The lane proof takes about six minutes, so they run outside CI.
FORMAL_CHECKS = exp_product divider_step lane

formal:
	for check in $(FORMAL_CHECKS); do \
		sby -f -j 3 --prefix build/formal/$$check tests/formal/$$check.sby || exit 1; \
	done
