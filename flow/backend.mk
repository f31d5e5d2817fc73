# ------------------------------------------------------------------------------
# backend.mk: scan stitching to GDS and hand-off views
# ------------------------------------------------------------------------------

# Included by the top Makefile after its placement rules, whose stage macro
# runs each script and stops on an error in its log. Each stage redoes when
# the content of its scripts changes (content_stamp), not their dates.
BACKEND_DEPS := flow/corners.tcl flow/msp_func.sdc

# A stage that is stopped must not cost the databases already written:
# make keeps every database of the flow.
.PRECIOUS: $(addprefix $(FLOW_BUILD)/,$(addsuffix .odb,2_floorplan 3_pdn 4_scan \
  5_1_global_place 5_2_place 6_scan 7_cts 7_1_leaf 8_grt 9_route 9_1_eco 9_2_eco 10_final))

$(eval $(call content_stamp,6_scan,flow/scan_stitch.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,7_cts,flow/cts.tcl $(BACKEND_DEPS)))
$(eval $(call content_stamp,7_1_leaf,flow/leaf_split.tcl $(BACKEND_DEPS)))
$(eval $(call content_stamp,8_grt,flow/route.tcl $(BACKEND_DEPS)))
$(eval $(call content_stamp,9_route,flow/route.tcl flow/eco_fix.tcl $(BACKEND_DEPS)))
$(eval $(call content_stamp,9_2_eco,flow/eco_route.tcl flow/eco_swap.tcl flow/eco_droute.tcl flow/route_retry.sh $(BACKEND_DEPS)))
$(eval $(call content_stamp,10_final,flow/finish.tcl flow/abstract.tcl $(BACKEND_DEPS)))

# ==============================================================================
# Stages
# ==============================================================================

$(FLOW_BUILD)/6_scan.odb: $(FLOW_BUILD)/5_2_place.odb $(FLOW_BUILD)/stamps/6_scan.hash
	$(call stage,6_scan,scan_stitch)

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/6_scan.odb $(FLOW_BUILD)/stamps/7_cts.hash
	$(call stage,7_cts,cts)

# Late clock leaves get a driver of their own, judged on a global route
# (leaf_split.tcl), before the global-route stage routes the block again.
$(FLOW_BUILD)/7_1_leaf.odb: $(FLOW_BUILD)/7_cts.odb $(FLOW_BUILD)/stamps/7_1_leaf.hash
	$(call stage,7_1_leaf,leaf_split)

$(FLOW_BUILD)/8_grt.odb: export ROUTE_STEP = global
$(FLOW_BUILD)/8_grt.odb: $(FLOW_BUILD)/7_1_leaf.odb $(FLOW_BUILD)/stamps/8_grt.hash
	$(call stage,8_grt,route)

# Detailed routing writes 9_route.odb and then, after the extraction that
# eco_fix.tcl makes in the same session, 9_1_eco.odb and 9_1_eco.spef.
$(FLOW_BUILD)/9_route.odb: export ROUTE_STEP = detailed
$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/8_grt.odb $(FLOW_BUILD)/stamps/9_route.hash
	$(call stage,9_route,route)

$(FLOW_BUILD)/9_1_eco.odb: $(FLOW_BUILD)/9_route.odb
	@test -f $@

# The last misses of the routed block are repaired in a stage of its own
# (eco_route.tcl), which passes the routed database on unchanged when the
# extraction shows none. Where the repair is Vt swaps only, it writes them
# to 9_2_swaps.tcl and eco_swap.tcl applies them to the routed database.
# Where it repairs otherwise, it writes 9_2_grt.odb after the incremental
# global route, and eco_droute.tcl routes that in sessions of its own
# (route_retry.sh), with the whole block routed again inside its guides when
# the router stops on a pin without access point.
$(FLOW_BUILD)/9_2_eco.odb: $(FLOW_BUILD)/9_route.odb $(FLOW_BUILD)/9_1_eco.odb $(FLOW_BUILD)/stamps/9_2_eco.hash
	@rm -f $@ $(FLOW_BUILD)/9_2_grt.odb $(FLOW_BUILD)/9_2_swaps.tcl
	$(call stage,9_2_eco,eco_route)
	@if test -f $(FLOW_BUILD)/9_2_swaps.tcl; then \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/9_2_swap.log flow/eco_swap.tcl > $(FLOW_BUILD)/logs/9_2_swap.out 2>&1 \
	  || { cat $(FLOW_BUILD)/logs/9_2_swap.out; exit 1; }; fi
	@test -f $@ || bash flow/route_retry.sh flow/eco_droute.tcl $@ $(FLOW_BUILD)/logs/9_2_droute "$(OPENROAD)"

$(FLOW_BUILD)/10_final.odb: export FINISH_STEP = final
$(FLOW_BUILD)/10_final.odb: $(FLOW_BUILD)/9_2_eco.odb $(FLOW_BUILD)/stamps/10_final.hash
	$(call stage,10_final,finish)

# Sign-off's configuration names the final database 6_final.odb.
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/10_final.odb
	cp $< $@

.PHONY: stitch cts grt route eco final
stitch: $(FLOW_BUILD)/6_scan.odb
cts:    $(FLOW_BUILD)/7_cts.odb
grt:    $(FLOW_BUILD)/8_grt.odb
route:  $(FLOW_BUILD)/9_route.odb
eco:    $(FLOW_BUILD)/9_2_eco.odb
final:  $(FLOW_BUILD)/6_final.odb

# ==============================================================================
# GDS
# ==============================================================================

# The fakeregfile macros have no layout in the kit, so their cells stay empty
# in the stream and their pins are judged as a black box.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS  := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The technology file finds its LEFs from the DEF's folder, or the stream
# loses its vias.
$(FLOW_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(KIT_LEFS) --reference-dir $(FLOW_BUILD)

# The stream reads a copy of the DEF without the router's short zero-extension
# wire ends, which it would draw 6 nm short of the database
# (scripts/def_wire_ends.py). The copy stays in the DEF's folder.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/klayout.lyt scripts/def_wire_ends.py
	$(PYTHON_EXE) scripts/def_wire_ends.py $(FLOW_BUILD)/10_final.def $(FLOW_BUILD)/10_final_stream.def
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=msp_top \
	  -rd in_def=$(FLOW_BUILD)/10_final_stream.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_final_gds.log 2>&1
	@! grep -E "^\[ERROR" $(FLOW_BUILD)/logs/6_final_gds.log

.PHONY: gds
gds: $(FLOW_BUILD)/6_final.gds

# ==============================================================================
# Hand-off views
# ==============================================================================

# Each Liberty view comes from a session that holds its corner alone.
$(FLOW_BUILD)/views/msp_%.lib: export FINISH_STEP = view
$(FLOW_BUILD)/views/msp_%.lib: export VIEW_CORNER = $*
$(FLOW_BUILD)/views/msp_%.lib: $(FLOW_BUILD)/10_final.odb $(FLOW_BUILD)/stamps/10_final.hash
	$(call stage,10_view_$*,finish)

.PHONY: views
views: $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/views/msp_slow.lib $(FLOW_BUILD)/views/msp_typ.lib \
       $(FLOW_BUILD)/views/msp_fast.lib

# ==============================================================================
# Back-end checks
# ==============================================================================

.PHONY: scan_sim check_m7
scan_sim: $(FLOW_BUILD)/10_final.odb
	scripts/scan_shift_sim.sh $(FLOW_BUILD)/10_final.v $(FLOW_BUILD)/reports/6_scan_chains.rpt

check_m7: $(FLOW_BUILD)/10_final.odb
	CHECK_ODB=$(FLOW_BUILD)/10_final.odb CHECK_LEF=$(FLOW_BUILD)/views/msp.lef \
	  $(OPENROAD) scripts/check_m7.tcl

# Slack and free room at the watermark ECO's taps on the finished design, a
# report for planning the ECO that passes or fails nothing
.PHONY: eco_room
eco_room: $(FLOW_BUILD)/10_final.odb
	CHECK_ODB=$(FLOW_BUILD)/10_final.odb CHECK_SPEF=$(FLOW_BUILD)/10_final.spef \
	  $(OPENROAD) scripts/report_eco_room.tcl | tee $(FLOW_BUILD)/reports/10_eco_room.rpt
