# clock tree, routing, finishing, ECO and hand-off views

# Liberty of one corner (SS, TT or FF), in the order that sets the time unit from the cells.
NLDM := $(PLATFORM_DIR)/lib/NLDM
CORNER_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz))) \
	$(foreach vt,LVT SLVT,$(wildcard $(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib)) \
	$(wildcard $(NLDM)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_*.lib.gz) \
	$(NLDM)/fakeregfile_128x64.lib
CORNERS_ENV = SLOW_LIBS="$(call CORNER_LIBS,SS)" FAST_LIBS="$(call CORNER_LIBS,FF)" TYPICAL_LIBS="$(call CORNER_LIBS,TT)"

# GDS merge
# The register file macro has no GDS, so its cell stays empty in the stream.
KLAYOUT ?= klayout
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY := fakeregfile_128x64

.PHONY: cts edits grt route finish eco views

$(BUILD)/stamps/cts.sha: STAMP_INPUTS = flow/cts.tcl flow/clock_branches.tcl scripts/scan_restitch.tcl constraints/rdh_func.sdc
$(BUILD)/stamps/edits.sha: STAMP_INPUTS = flow/edits.tcl flow/electrical.tcl constraints/rdh_func.sdc
$(BUILD)/stamps/route.sha: STAMP_INPUTS = flow/route.tcl flow/electrical.tcl constraints/rdh_func.sdc
$(BUILD)/stamps/detail_route.sha: STAMP_INPUTS = flow/detail_route.tcl flow/electrical.tcl constraints/rdh_func.sdc
$(BUILD)/stamps/finish.sha: STAMP_INPUTS = flow/finish.tcl constraints/rdh_func.sdc scripts/layout_image.py
$(BUILD)/stamps/eco.sha: STAMP_INPUTS = flow/eco.tcl flow/electrical.tcl constraints/rdh_func.sdc
# the reroute runs only with ECO_REROUTE=1 (about 2 h); asking for it renews the stage
ECO_REROUTE ?= 0
$(BUILD)/stamps/eco.sha: STAMP_EXTRA = ECO_REROUTE=$(ECO_REROUTE)
$(BUILD)/stamps/views.sha: STAMP_INPUTS = flow/views.tcl constraints/rdh_func.sdc constraints/rdh_shift.sdc

# macro clock buffers, clock tree and timing repair at both corners
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/place.odb $(BUILD)/stamps/cts.sha
	$(CORNERS_ENV) $(call RUN_OPENROAD,cts)
	cat $(BUILD)/reports/cts_summary.rpt

# electrical edits on the clock-tree database: tie cells, port buffers, clock leaf twins
edits: $(BUILD)/5_0_edits.odb
$(BUILD)/5_0_edits.odb: $(BUILD)/4_cts.odb $(BUILD)/stamps/edits.sha
	$(CORNERS_ENV) $(call RUN_OPENROAD,edits)
	cat $(BUILD)/reports/edits_summary.rpt

# global route, repair and antenna repair; the database is where detailed routing starts
grt: $(BUILD)/5_1_grt.odb
$(BUILD)/5_1_grt.odb: $(BUILD)/5_0_edits.odb $(BUILD)/stamps/route.sha
	$(CORNERS_ENV) $(call RUN_OPENROAD,route)
	cat $(BUILD)/reports/route_summary.rpt

# detailed route, extraction and timing on the extracted parasitics
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/5_1_grt.odb $(BUILD)/stamps/detail_route.sha
	$(CORNERS_ENV) $(call RUN_OPENROAD,detail_route)
	cat $(BUILD)/reports/route_summary.rpt

# electrical ECO on the routed database, only where a limit is still missed: the same edits, repair, reroute
eco: $(BUILD)/5_eco.odb
$(BUILD)/5_eco.odb: $(BUILD)/5_route.odb $(BUILD)/stamps/eco.sha
	ECO_REROUTE=$(ECO_REROUTE) $(CORNERS_ENV) $(call RUN_OPENROAD,eco)
	cat $(BUILD)/reports/eco_summary.rpt

# fill, final database, netlist, parasitics, GDS and picture
finish: $(BUILD)/6_final.gds
$(BUILD)/6_final.odb: $(BUILD)/5_eco.odb $(BUILD)/stamps/finish.sha
	$(CORNERS_ENV) $(call RUN_OPENROAD,finish)
	cat $(BUILD)/reports/final_summary.rpt

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY) $(KLAYOUT) -zz -rd design_name=rdh -rd in_def=$(BUILD)/6_final.def \
		-rd in_files="$(GDS_CELLS)" -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BUILD)/logs/gds.log 2>&1 \
		|| { tail -n 20 $(BUILD)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD)/6_final.def $(BUILD)/rdh_final.png $(PLATFORM_DIR)

# hand-off views: abstract, netlist, parasitics, constraints and pin order, then one Liberty model a corner,
# then the integration constraints from both corners' clock arrivals; the abstract is checked each time
views: $(BUILD)/views/rdh.lef $(BUILD)/views/rdh_SS.lib $(BUILD)/views/rdh_FF.lib $(BUILD)/views/rdh_integration.sdc
	python3 scripts/check_lef.py --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--reserved $(BUILD)/views/rdh_reserved_m7.txt $(BUILD)/views/rdh.lef

$(BUILD)/views/rdh.lef: $(BUILD)/6_final.odb $(BUILD)/stamps/views.sha
	$(call RUN_OPENROAD,views)

$(BUILD)/views/rdh_%.lib: $(BUILD)/6_final.odb $(BUILD)/stamps/views.sha
	VIEW_CORNER=$* VIEW_LIBS="$(call CORNER_LIBS,$*)" $(call RUN_OPENROAD,views,views_$*)

$(BUILD)/views/rdh_integration.sdc: $(BUILD)/views/rdh_SS.lib $(BUILD)/views/rdh_FF.lib $(BUILD)/stamps/views.sha
	VIEW_SDC=1 $(call RUN_OPENROAD,views,views_sdc)
