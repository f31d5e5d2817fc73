# ------------------------------------------------------------------------------
# flow.mk: physical ECO on the finished base database, views and checks
# ------------------------------------------------------------------------------

# Included by the top Makefile after backend.mk and eco.mk, whose rules give
# the base's finished database, its synthesized netlist and the ECO netlist.
# The stages read the base and write only under ECO_LAYOUT. Each stage redoes
# when the content of its scripts changes (eco_stamp), not their dates.
ECO_LAYOUT       := $(ECO_BUILD)/layout
ECO_START        ?= $(FLOW_BUILD)/10_final.odb
ECO_START        := $(ECO_START)
ECO_START_SPEF   := $(basename $(ECO_START)).spef
ECO_START_CHAINS := $(dir $(ECO_START))reports/6_scan_chains.rpt
ECO_THREADS      ?= $(FLOW_THREADS)
# ECO_SPARES 0: the patch adds its cells, placed with every base cell
# locked; 1: the patch is mapped onto the base's spare cells
# (eco/eco_spares.tcl), which on run r24's base missed setup at SS by 241 ps,
# since the copied free-count adder and compare run through 17 spares in ten
# clusters.
# ECO_ROUTE all: every signal net is routed again inside its guides and the
# clock nets keep their base wires (eco/eco_route.tcl); changed: only the
# nets whose pins changed are routed, among the base's wires held as special
# wiring (eco/eco_route_hold.sh), which still ends with markers.
ECO_SPARES       ?= 0
ECO_ROUTE        ?= all
ECO_ROUTE_SCRIPT := $(if $(filter changed,$(ECO_ROUTE)),eco_route_hold,eco_route)
ECO_ROUTE_FILES  := $(if $(filter changed,$(ECO_ROUTE)),eco/eco_route_hold.tcl eco/eco_route_hold.sh eco/def_hold.py \
                    eco/def_routes.py eco/eco_lefs.tcl,eco/eco_route.tcl eco/route_keepouts.txt)

ECO_ENV := MSP_ROOT=$(CURDIR) FLOW_THREADS=$(ECO_THREADS) ECO_LAYOUT=$(ECO_LAYOUT) ECO_SPARES=$(ECO_SPARES) \
           ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
           ECO_START_CHAINS=$(ECO_START_CHAINS) \
           BASE_NETLIST_ODB=$(ECO_LAYOUT)/0_base_netlist.odb \
           ECO_NETLIST_ODB=$(ECO_LAYOUT)/0_eco_netlist.odb

# Each stage stops on an error in its log, as the base flow's stages do.
define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	$(ECO_ENV) $(3) $(OPENROAD) -log $(ECO_LAYOUT)/logs/$(1).log eco/$(2).tcl > $(ECO_LAYOUT)/logs/$(1).out 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/logs/$(1).out; exit 1; }
	@! grep -E "^\[ERROR|^Error" $(ECO_LAYOUT)/logs/$(1).log
endef

define eco_stamp
$(ECO_LAYOUT)/stamps/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(ECO_THREADS) $(ECO_SPARES) $(ECO_ROUTE)'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

ECO_DEPS := flow/kit.tcl flow/corners.tcl flow/msp_func.sdc
$(eval $(call eco_stamp,0_netlist,eco/eco_netlist.tcl eco/eco_lefs.tcl flow/kit.tcl))
$(eval $(call eco_stamp,0_base_timing,eco/eco_base_timing.tcl $(ECO_DEPS)))
$(eval $(call eco_stamp,1_patch,eco/eco_patch.tcl eco/eco_procs.tcl eco/eco_spares.tcl $(ECO_DEPS)))
$(eval $(call eco_stamp,2_route,$(ECO_ROUTE_FILES) flow/kit.tcl))
$(eval $(call eco_stamp,2_1_clock_drc,eco/eco_clock_drc.tcl flow/kit.tcl))
$(eval $(call eco_stamp,10_final,eco/eco_finish.tcl eco/eco_hold_swap.tcl flow/abstract.tcl $(ECO_DEPS)))
$(eval $(call eco_stamp,10_view,flow/finish.tcl $(ECO_DEPS)))

.PRECIOUS: $(addprefix $(ECO_LAYOUT)/,0_base_netlist.odb 0_eco_netlist.odb 1_patch.odb \
  2_route.odb 2_1_route.odb 10_final.odb)

# ==============================================================================
# Stages
# ==============================================================================

$(ECO_LAYOUT)/0_base_netlist.odb: $(SYNTH_NETLIST) $(ECO_LAYOUT)/stamps/0_netlist.hash
	$(call eco_stage,0_base_netlist,eco_netlist,NETLIST_IN=$(SYNTH_NETLIST) NETLIST_ODB=$@)

$(ECO_LAYOUT)/0_eco_netlist.odb: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/stamps/0_netlist.hash
	$(call eco_stage,0_eco_netlist,eco_netlist,NETLIST_IN=$(ECO_SYNTH_NETLIST) NETLIST_ODB=$@)

$(ECO_LAYOUT)/0_base_timing.tcl: $(ECO_START) $(ECO_LAYOUT)/stamps/0_base_timing.hash
	$(call eco_stage,0_base_timing,eco_base_timing)

# The patch: cone copy and dead-gate sweep; then on spares, the copy mapped
# onto the base's spare cells, or else placement of the new cells with every
# base cell locked, clock leaves, scan splice and repair of the new logic;
# and the incremental global route of the changed nets.
$(ECO_LAYOUT)/1_patch.odb: $(ECO_START) $(ECO_LAYOUT)/0_base_netlist.odb \
    $(ECO_LAYOUT)/0_eco_netlist.odb $(ECO_LAYOUT)/stamps/1_patch.hash
	$(call eco_stage,1_patch,eco_patch)

# Detailed routing. With ECO_ROUTE=changed (eco_route_hold.sh) only the nets
# whose pins changed are routed, in a scratch database in which every other
# wire is special wiring, and their wires are spliced into the patched
# database. With ECO_ROUTE=all (eco_route.tcl) the signal nets are routed
# again inside their guides, the clock nets keep the base's wires, which
# this stage reads from the start database, and the stage routes again after
# the router stops with DRT-1231, so those lines alone in its log are no
# failure.
$(ECO_LAYOUT)/2_route.odb: $(ECO_START) $(ECO_LAYOUT)/1_patch.odb $(ECO_LAYOUT)/stamps/2_route.hash
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
ifeq ($(ECO_ROUTE),changed)
	$(ECO_ENV) OPENROAD="$(OPENROAD)" bash eco/eco_route_hold.sh > $(ECO_LAYOUT)/logs/2_route.out 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/logs/2_route.out; exit 1; }
else
	$(ECO_ENV) $(OPENROAD) -log $(ECO_LAYOUT)/logs/2_route.log eco/$(ECO_ROUTE_SCRIPT).tcl > $(ECO_LAYOUT)/logs/2_route.out 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/logs/2_route.out; exit 1; }
	@! grep -E "^\[ERROR|^Error" $(ECO_LAYOUT)/logs/2_route.log | grep -v "^\[ERROR DRT-1231\]"
endif

# The rule check beside the clock wires, which the route stage's router reads
# as fixed metal, and the repair of what it finds (eco_clock_drc.tcl).
$(ECO_LAYOUT)/2_1_route.odb: $(ECO_START) $(ECO_LAYOUT)/2_route.odb $(ECO_LAYOUT)/stamps/2_1_clock_drc.hash
	$(call eco_stage,2_1_clock_drc,eco_clock_drc)

$(ECO_LAYOUT)/10_final.odb: $(ECO_LAYOUT)/2_1_route.odb $(ECO_LAYOUT)/0_base_timing.tcl \
    $(ECO_LAYOUT)/stamps/10_final.hash
	$(call eco_stage,3_finish,eco_finish)

.PHONY: eco-patch eco-route eco-final
eco-patch: $(ECO_LAYOUT)/1_patch.odb
eco-route: $(ECO_LAYOUT)/2_1_route.odb
eco-final: $(ECO_LAYOUT)/10_final.odb

# ==============================================================================
# GDS and hand-off views
# ==============================================================================

# As for the base: the technology file finds its LEFs from the DEF's folder,
# and the stream reads a copy of the DEF without the router's short wire ends.
$(ECO_LAYOUT)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $< --output $@ --lef-files $(KIT_LEFS) --reference-dir $(ECO_LAYOUT)

$(ECO_LAYOUT)/6_final.gds: $(ECO_LAYOUT)/10_final.odb $(ECO_LAYOUT)/klayout.lyt scripts/def_wire_ends.py
	$(PYTHON_EXE) scripts/def_wire_ends.py $(ECO_LAYOUT)/10_final.def $(ECO_LAYOUT)/10_final_stream.def
	GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=msp_top \
	  -rd in_def=$(ECO_LAYOUT)/10_final_stream.def -rd in_files="$(KIT_GDS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$(ECO_LAYOUT)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_LAYOUT)/logs/6_final_gds.log 2>&1
	@! grep -E "^\[ERROR" $(ECO_LAYOUT)/logs/6_final_gds.log

# Liberty at each corner from the base's finish script, in a session of its
# own, on the ECO block's database and extraction.
$(ECO_LAYOUT)/views/msp_%.lib: $(ECO_LAYOUT)/10_final.odb $(ECO_LAYOUT)/stamps/10_view.hash
	FINISH_STEP=view VIEW_CORNER=$* FLOW_BUILD=$(ECO_LAYOUT) FLOW_THREADS=$(ECO_THREADS) \
	  $(OPENROAD) -log $(ECO_LAYOUT)/logs/10_view_$*.log flow/finish.tcl > /dev/null
	@! grep -E "^\[ERROR" $(ECO_LAYOUT)/logs/10_view_$*.log

# The pin order is frozen ([frozen] pin_order in signoff/msp_eco.toml), so
# the ECO revision hands over the base's file.
$(ECO_LAYOUT)/views/msp_pin_order.csv: $(ECO_LAYOUT)/10_final.odb
	cp $(FLOW_BUILD)/views/msp_pin_order.csv $@

.PHONY: eco-gds eco-views
eco-gds: $(ECO_LAYOUT)/6_final.gds
eco-views: $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/views/msp_slow.lib \
           $(ECO_LAYOUT)/views/msp_typ.lib $(ECO_LAYOUT)/views/msp_fast.lib \
           $(ECO_LAYOUT)/views/msp_pin_order.csv

# ==============================================================================
# Pictures
# ==============================================================================

# The ECO's used spares or added cells and its changed nets over the
# placement, and its routed wiring in the window around u_apb and its
# crossing, where most of them lie.
ECO_PICTURE_DIR := $(ECO_LAYOUT)/pictures

$(ECO_PICTURE_DIR)/eco_cells.txt: $(ECO_LAYOUT)/10_final.odb scripts/eco_picture_dump.tcl
	@mkdir -p $(@D)
	PICTURE_ODB=$(ECO_LAYOUT)/10_final.odb PICTURE_REPORT=$(ECO_LAYOUT)/reports/1_patch.rpt \
	  PICTURE_NETS=$(ECO_LAYOUT)/1_patch_nets.txt PICTURE_DUMP=$@ \
	  $(OPENROAD) scripts/eco_picture_dump.tcl > $(ECO_PICTURE_DIR)/eco_cells_dump.log 2>&1 \
	  || { rm -f $@; tail -5 $(ECO_PICTURE_DIR)/eco_cells_dump.log; exit 1; }

$(ECO_PICTURE_DIR)/msp_eco_cells.png: $(ECO_PICTURE_DIR)/eco_cells.txt scripts/block_picture.py
	$(PYTHON_EXE) scripts/block_picture.py eco $< $@ $(PICTURE_WIDTH)

$(ECO_PICTURE_DIR)/msp_eco_routed.png: $(ECO_LAYOUT)/10_final.odb scripts/routed_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/routed_picture.py $(ECO_LAYOUT)/10_final.def $@ 1200 118 98 136 116

.PHONY: eco-pictures
eco-pictures: $(ECO_PICTURE_DIR)/msp_eco_cells.png $(ECO_PICTURE_DIR)/msp_eco_routed.png

# ==============================================================================
# Sign-off of the ECO revision
# ==============================================================================

# The command on the ECO block, then the project's own checks on the ECO
# database, netlist and patched sources.
ECO_SIGNOFF_STEPS := eco-so-signoff eco-so-four-state eco-so-alloc-match eco-so-latency \
  eco-so-vt-mix eco-so-floorplan eco-so-macro-clocks eco-so-scan-sim eco-so-m7 \
  check_clock_wires eco-so-pictures

.PHONY: $(ECO_SIGNOFF_STEPS)
eco-so-signoff:
	signoff run signoff/msp_eco.toml -j 8 $(SIGNOFF_ARGS)

eco-so-four-state: eco-src
	DESIGN_JSON=eco/design.json scripts/four_state_sim.sh

eco-so-alloc-match: eco-src
	DESIGN_JSON=eco/design.json SOURCE_ROOT=$(ECO_SRC) \
	  bash tests/alloc_match/run.sh

eco-so-latency: eco-src
	DESIGN_JSON=eco/design.json SOURCE_ROOT=$(ECO_SRC) BUILD_DIR=$(ECO_BUILD)/checks/latency \
	  bash tests/latency/run.sh

eco-so-vt-mix: $(ECO_LAYOUT)/10_final.odb
	CHECK_ODB=$(ECO_LAYOUT)/10_final.odb $(OPENROAD) scripts/check_vt_mix.tcl

eco-so-floorplan: $(ECO_LAYOUT)/10_final.odb
	CHECK_ODB=$(ECO_LAYOUT)/10_final.odb FLOORPLAN_ODB=$(FLOW_BUILD)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

eco-so-macro-clocks: $(ECO_LAYOUT)/10_final.odb
	CHECK_ODB=$(ECO_LAYOUT)/10_final.odb CHECK_SPEF=$(ECO_LAYOUT)/10_final.spef \
	  $(OPENROAD) scripts/check_macro_clocks.tcl

# The chains with the new flops spliced in, from the patch stage's report
eco-so-scan-sim: $(ECO_LAYOUT)/10_final.odb
	scripts/scan_shift_sim.sh $(ECO_LAYOUT)/10_final.v $(ECO_LAYOUT)/reports/eco_scan_chains.rpt

eco-so-m7: $(ECO_LAYOUT)/10_final.odb
	CHECK_ODB=$(ECO_LAYOUT)/10_final.odb CHECK_LEF=$(ECO_LAYOUT)/views/msp.lef \
	  $(OPENROAD) scripts/check_m7.tcl

# Every clock net of the finished base keeps its wire in the ECO block, and a
# leaf that new flops joined keeps it whole under the added metal.
check_clock_wires: $(ECO_LAYOUT)/10_final.odb
	CHECK_BASE_ODB=$(ECO_START) CHECK_ODB=$(ECO_LAYOUT)/10_final.odb \
	  $(OPENROAD) scripts/check_clock_wires.tcl

# Not a check: the ECO revision's pictures
eco-so-pictures: eco-pictures
