SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON_EXE ?= python3
THREADS := 8
NODE_DEPTH ?= 2

BUILD := build/rdh
ORFS_WORK := $(BUILD)/orfs
VARIANT := depth$(NODE_DEPTH)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/rdh/$(VARIANT)
NETLIST := $(ORFS_RESULTS)/1_2_yosys.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The platform sets DONT_USE_CELLS with '=', so the full list is given on the command line.
# DFFHQx4 has no scan twin, and the RVT cells are read only for the port driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
export DONT_USE

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(THREADS) \
	NODE_DEPTH=$(NODE_DEPTH) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"

# $(1) is the stage, $(2) the log's name if it differs
RUN_OPENROAD = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(BUILD)/1_synth.v BUILD=$(BUILD) \
	$(OPENROAD) -exit -no_init -threads $(THREADS) flow/$(1).tcl > $(BUILD)/logs/$(or $(2),$(1)).log 2>&1 \
	|| { tail -n 20 $(BUILD)/logs/$(or $(2),$(1)).log; exit 1; }

.PHONY: all synth depths floorplan global_place place ci clean FORCE
all: place

# content stamps: a stamp is rewritten only when the content of its inputs changes
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@(echo "$(NODE_DEPTH) $(DONT_USE)$(if $(STAMP_EXTRA), $(STAMP_EXTRA))"; sha256sum $(STAMP_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/synth_$(VARIANT).sha: STAMP_INPUTS = $(RTL_FILES) flow/config.mk constraints/rdh_func.sdc
$(BUILD)/stamps/floorplan.sha: STAMP_INPUTS = flow/floorplan.tcl flow/load.tcl
$(BUILD)/stamps/global_place.sha: STAMP_INPUTS = flow/global_place.tcl flow/load.tcl scripts/scan_stitch.tcl
$(BUILD)/stamps/place.sha: STAMP_INPUTS = flow/place.tcl flow/fanout.tcl flow/load.tcl constraints/rdh_func.sdc constraints/rdh_shift.sdc
$(BUILD)/stamps/check.sha: STAMP_INPUTS = flow/check.tcl flow/load.tcl constraints/rdh_func.sdc constraints/rdh_shift.sdc

# synthesis
synth: $(BUILD)/1_synth.v $(BUILD)/synth_$(VARIANT).rpt
$(BUILD)/1_synth.v: $(NETLIST)
	cp -p $< $@
# ORFS names the netlist and its SDC as two targets of one recipe, so under a parallel
# make (make -j4 test) both could start synthesis at once; its make runs serially.
$(NETLIST): $(BUILD)/stamps/synth_$(VARIANT).sha
	$(ORFS) -j1 clean_synth
	$(ORFS) -j1 synth
	touch $@

$(BUILD)/synth_$(VARIANT).rpt: $(NETLIST) scripts/synth_counts.py
	python3 scripts/synth_counts.py $(NETLIST) $(ORFS_WORK)/reports/asap7/rdh/$(VARIANT)/synth_stat.txt > $@
	cat $@

# cell counts at the other node buffer depths, for sizing only
depths:
	$(MAKE) $(BUILD)/synth_depth1.rpt NODE_DEPTH=1
	$(MAKE) $(BUILD)/synth_depth2.rpt NODE_DEPTH=2
	$(MAKE) $(BUILD)/synth_depth4.rpt NODE_DEPTH=4

# floorplan, pins, macros and power grid
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/stamps/floorplan.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(call RUN_OPENROAD,floorplan)

# scan replacement, global placement and chain stitching
global_place: $(BUILD)/global_place.odb
$(BUILD)/global_place.odb: $(BUILD)/floorplan.odb $(BUILD)/stamps/global_place.sha
	$(call RUN_OPENROAD,global_place)

# repair and detailed placement
place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/global_place.odb $(BUILD)/stamps/place.sha scripts/layout_image.py
	$(call RUN_OPENROAD,place)
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/place.def $(BUILD)/rdh_place.png $(PLATFORM_DIR)
	cat $(BUILD)/reports/place_summary.rpt

# checks held in CI, through global placement
ci: $(BUILD)/check.ok
$(BUILD)/check.ok: $(BUILD)/global_place.odb $(BUILD)/stamps/check.sha
	rm -f $@
	MODE=func $(call RUN_OPENROAD,check,check_func)
	MODE=shift $(call RUN_OPENROAD,check,check_shift)
	touch $@

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/*.odb $(BUILD)/*.rpt $(BUILD)/*.ok

# test and sign-off targets
include flow/backend.mk

SIGNOFF_CONFIG := signoff/rdh.toml

.PHONY: test test-parts model-test xprop gates function early fpcheck image

# the test command of CI: function, flow through global placement and its checks
# The function checks and the flow run side by side, since the flow's global placement is
# the longest step and uses only part of the machine.
test:
	$(MAKE) --no-print-directory -j4 test-parts
	@echo "test: model, xprop, gate enables, function, flow checks, early sign-off and floorplan check"
	@echo "7 passed, 0 failed"

test-parts: model-test xprop gates function ci early fpcheck

model-test:
	python3 -m pytest -q model

# four-state simulation, and the same on a copy with one reset removed, which must fail
xprop:
	python3 scripts/check_xprop.py --out build/xprop
	! python3 scripts/check_xprop.py --out build/xprop_bad --break-reset u_result.res_valid > build/xprop_bad.log 2>&1
	grep -q "xprop: FAIL" build/xprop_bad.log

# proof that a tree's clock gate opens whenever a gate below it does, and the same on a copy
# without one term of a node's request, which must fail
gates:
	python3 scripts/check_gate_enables.py
	! python3 scripts/check_gate_enables.py --drop "rtl/rdh_tree_node.sv:prio_b" > build/gate_enables_bad.log 2>&1
	grep -q "gate enables: FAIL rdh_tree" build/gate_enables_bad.log

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early: $(BUILD)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/global_place.odb --out build/signoff/early

fpcheck: $(BUILD)/global_place.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.odb --placed $(BUILD)/global_place.odb --chains $(BUILD)/scan_chains.txt

# pictures for the README and the integration notes, generated from the final design: the
# layout by threshold voltage, placement density before fill and global-route congestion
image: $(BUILD)/6_final.odb
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/6_final.def doc/images/rdh_layout.png $(PLATFORM_DIR) 560
	mkdir -p $(BUILD)/heatmaps
	for map in density congestion; do \
		QT_QPA_PLATFORM=offscreen BUILD=$(BUILD) HEATMAP=$$map HEATMAP_OUT=$(BUILD)/heatmaps $(OPENROAD) -gui -no_init \
			-threads $(THREADS) scripts/heatmaps.tcl > $(BUILD)/logs/heatmap_$$map.log 2>&1 \
			|| { tail -n 20 $(BUILD)/logs/heatmap_$$map.log; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/heatmap_image.py $(BUILD)/heatmaps/density.csv doc/images/rdh_density.png 360 40,55,70,85
	$(PYTHON_EXE) scripts/heatmap_image.py $(BUILD)/heatmaps/congestion.csv doc/images/rdh_congestion.png 360 50,70,85,100

# full sign-off from a clean checkout: every stage to GDS, the views, signoff's own run and the project's checks;
# every check runs, and the target fails unless the verdict is PASS and every own check passed.
# The project's checks run beside signoff's run. The run writes its figures to runs/signoff.csv,
# which is committed with the run's record.
.PHONY: signoff own-checks final-fpcheck scan-shift power-windows
signoff: $(BUILD)/6_final.gds views
	python3 scripts/power_sources.py $(BUILD)/6_final.odb signoff/rdh.sources.toml
	status=0; \
	$(MAKE) -k own-checks > build/own-checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/rdh || status=1; \
	wait $$checks || status=1; \
	cat build/own-checks.log; \
	python3 -c "import json, sys; sys.exit(json.load(open('build/signoff/rdh/report.json'))['verdict'] != 'PASS')" || status=1; \
	exit $$status

own-checks: xprop final-fpcheck scan-shift power-windows

# the clock-tree stage stitches the chains again by clock leaf and lists them anew
final-fpcheck: $(BUILD)/6_final.odb
	python3 scripts/check_floorplan.py --floorplan $(BUILD)/floorplan.odb --placed $(BUILD)/6_final.odb --chains $(BUILD)/scan_chains_cts.txt

scan-shift: $(BUILD)/6_final.odb
	python3 scripts/scan_shift.py --odb $(BUILD)/6_final.odb --chains $(BUILD)/scan_chains_cts.txt

power-windows: $(BUILD)/6_final.odb
	python3 scripts/power_windows.py --odb $(BUILD)/6_final.odb --spef $(BUILD)/6_final.spef --reports $(BUILD)/views
