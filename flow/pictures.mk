# ------------------------------------------------------------------------------
# pictures.mk: layout pictures of the placed and finished block
# ------------------------------------------------------------------------------

# Included by the top Makefile after backend.mk. Each picture is drawn by
# scripts/block_picture.py from a text dump that an OpenROAD session writes,
# except the routed picture, which KLayout draws from the finished DEF.
PICTURE_DIR   := $(FLOW_BUILD)/pictures
PICTURE_WIDTH ?= 1600

# The unit picture is of the placement stage by default. PLACED_PICTURE_ODB
# can name the finished database instead, whose cells add the clock tree and
# the hold buffers.
PLACED_PICTURE_ODB ?= $(FLOW_BUILD)/5_2_place.odb

# ==============================================================================
# Cells by unit
# ==============================================================================

$(PICTURE_DIR)/placement.txt: $(PLACED_PICTURE_ODB) scripts/placement_dump.tcl
	@mkdir -p $(@D)
	PICTURE_ODB=$(PLACED_PICTURE_ODB) PICTURE_DUMP=$@ \
	  $(OPENROAD) scripts/placement_dump.tcl > $(PICTURE_DIR)/placement_dump.log 2>&1 \
	  || { rm -f $@; tail -5 $(PICTURE_DIR)/placement_dump.log; exit 1; }

$(PICTURE_DIR)/msp_placed.png: $(PICTURE_DIR)/placement.txt scripts/block_picture.py
	$(PYTHON_EXE) scripts/block_picture.py placement $< $@ $(PICTURE_WIDTH)

# ==============================================================================
# Clock trees
# ==============================================================================

# Arrivals are taken at the slow corner alone, with the finished block's
# extracted parasitics, as the sign-off command times one corner a session.
$(PICTURE_DIR)/clock_tree.txt: export VIEW_CORNER = slow
$(PICTURE_DIR)/clock_tree.txt: $(FLOW_BUILD)/10_final.odb scripts/clock_tree_dump.tcl \
    flow/corners.tcl flow/msp_func.sdc
	@mkdir -p $(@D)
	PICTURE_ODB=$(FLOW_BUILD)/10_final.odb PICTURE_SPEF=$(FLOW_BUILD)/10_final.spef PICTURE_DUMP=$@ \
	  $(OPENROAD) scripts/clock_tree_dump.tcl > $(PICTURE_DIR)/clock_tree_dump.log 2>&1 \
	  || { rm -f $@; tail -5 $(PICTURE_DIR)/clock_tree_dump.log; exit 1; }

# The arrival range of each kind of node is kept beside the picture.
$(PICTURE_DIR)/msp_clock_tree.png: $(PICTURE_DIR)/clock_tree.txt scripts/block_picture.py
	$(PYTHON_EXE) scripts/block_picture.py clock $< $@ $(PICTURE_WIDTH) \
	  > $(PICTURE_DIR)/msp_clock_tree_arrivals.txt || { cat $(PICTURE_DIR)/msp_clock_tree_arrivals.txt; exit 1; }
	@cat $(PICTURE_DIR)/msp_clock_tree_arrivals.txt

# ==============================================================================
# Routed block
# ==============================================================================

# The finish stage writes 10_final.def beside the database. The picture
# keeps the width of the one in the README.
$(PICTURE_DIR)/msp_routed.png: $(FLOW_BUILD)/10_final.odb scripts/routed_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/routed_picture.py $(FLOW_BUILD)/10_final.def $@ $(PICTURE_WIDTH)

# ==============================================================================
# Clock tree reports
# ==============================================================================

# The tree by branch at each corner, with the finished block's parasitics
$(FLOW_BUILD)/reports/10_clock_tree_%.rpt: $(FLOW_BUILD)/10_final.odb scripts/report_clock_tree.tcl \
    flow/corners.tcl flow/msp_func.sdc
	VIEW_CORNER=$* TREE_ODB=$(FLOW_BUILD)/10_final.odb TREE_SPEF=$(FLOW_BUILD)/10_final.spef TREE_REPORT=$@ \
	  $(OPENROAD) scripts/report_clock_tree.tcl > $(FLOW_BUILD)/logs/10_clock_tree_$*.log 2>&1 \
	  || { rm -f $@; tail -5 $(FLOW_BUILD)/logs/10_clock_tree_$*.log; exit 1; }

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: pictures placed_picture clock_tree_picture routed_picture clock_tree_reports
placed_picture:     $(PICTURE_DIR)/msp_placed.png
clock_tree_picture: $(PICTURE_DIR)/msp_clock_tree.png
routed_picture:     $(PICTURE_DIR)/msp_routed.png
pictures: placed_picture clock_tree_picture routed_picture
clock_tree_reports: $(FLOW_BUILD)/reports/10_clock_tree_slow.rpt $(FLOW_BUILD)/reports/10_clock_tree_fast.rpt
