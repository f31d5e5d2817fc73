# ------------------------------------------------------------------------------
# Makefile: Spodumene-MSP build, flow and checks
# ------------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export MSP_ROOT     := $(CURDIR)
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_THREADS ?= 8
export FLOW_BUILD   ?= build/flow
export ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/config.mk)

PYTHON_EXE ?= python3
OPENROAD   := openroad -no_init -exit

# ==============================================================================
# Project checks
# ==============================================================================

.PHONY: model bench ci
model:
	$(MAKE) -C model

bench:
	signoff run signoff/msp.toml --only design,bench

# Each step runs even when an earlier one failed, and the last line counts
# them. A step that can't run fails.
CI_STEPS := ci-signoff ci-alloc-match ci-latency ci-flow ci-early ci-floorplan ci-eco-signoff ci-eco-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: ci-signoff ci-alloc-match ci-latency ci-flow ci-early ci-floorplan
ci-signoff:
	signoff run signoff/msp.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci

ci-alloc-match:
	bash tests/alloc_match/run.sh

# Stamp-to-commit latency, at most six cycles, on every bench run
ci-latency:
	bash tests/latency/run.sh

# The flow runs on through legalization, a minute past global placement, so
# that the checks see a legal placement.
ci-flow: $(FLOW_BUILD)/5_2_place.odb

ci-early: $(FLOW_BUILD)/5_2_place.odb
	signoff run signoff/msp.toml --early $(FLOW_BUILD)/5_2_place.odb

ci-floorplan: check_floorplan

# The ECO revision: its lock, design and bench on the patched sources, and
# the early checks on its synthesized netlist
.PHONY: ci-eco-signoff ci-eco-early
ci-eco-signoff: eco-src
	signoff run signoff/msp_eco.toml --only lock,design,bench -j 4 --out build/signoff/ci_eco

ci-eco-early: eco-synth
	signoff run signoff/msp_eco.toml --early $(ECO_SYNTH_NETLIST) --out build/signoff/ci_eco_early

# ==============================================================================
# Synthesis
# ==============================================================================

# ORFS keeps its own results by date. The stamp below changes only when the
# content of the sources or the settings changes, so a fresh checkout or a
# touched file does not resynthesize.
ORFS_RESULTS    := $(FLOW_BUILD)/orfs/results/asap7/msp/base
SYNTH_NETLIST   := $(ORFS_RESULTS)/1_2_yosys.v
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
VERILOG_FILES   ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
SYNTH_MAKE      := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                   WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/orfs NUM_CORES=$(FLOW_THREADS) \
                   VERILOG_FILES="$(abspath $(VERILOG_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"
export SYNTH_NETLIST

.PHONY: FORCE synth
FORCE:

$(FLOW_BUILD)/synth.hash: FORCE
	@mkdir -p $(@D)
	@test -n "$(VERILOG_FILES)" || { echo "synth: no RTL file list (design.json)"; exit 1; }
	@{ sha256sum $(VERILOG_FILES) flow/config.mk; echo '$(VERILOG_FILES) $(SYNTH_DONT_USE) $(FLOW_THREADS)'; } \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(FLOW_BUILD)/synth.hash
	$(SYNTH_MAKE) clean_synth
	$(SYNTH_MAKE) synth
	touch $@

synth: $(SYNTH_NETLIST)

# ==============================================================================
# Floorplan to placement
# ==============================================================================

# Each stage saves its database and stops on an error, and on a constraint
# that names nothing or that the timer drops.
STAGE_DEPS := flow/kit.tcl flow/checks.tcl flow/msp_func.sdc

define stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(OPENROAD) -log $(FLOW_BUILD)/logs/$(1).log flow/$(2).tcl > $(FLOW_BUILD)/logs/$(1).out 2>&1 \
	  || { tail -5 $(FLOW_BUILD)/logs/$(1).out; exit 1; }
	@! grep -E "^\[ERROR|^\[WARNING STA-[0-9]+\] .*(not found|no valid objects|not a valid endpoint)" \
	  $(FLOW_BUILD)/logs/$(1).log
endef

# A stage's inputs are stamped by content, so that a checkout laid anew, with
# new dates on every file, redoes only the stages whose inputs have changed.
define content_stamp
$(FLOW_BUILD)/stamps/$(1).hash: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call content_stamp,2_floorplan,flow/floorplan.tcl flow/msp_pins.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,3_pdn,flow/pdn.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,4_scan,flow/scan_swap.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,5_1_global_place,flow/global_place.tcl $(STAGE_DEPS)))
$(eval $(call content_stamp,5_2_place,flow/place.tcl flow/spares.tcl flow/spare_plan.tcl $(STAGE_DEPS)))

$(FLOW_BUILD)/2_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_BUILD)/stamps/2_floorplan.hash
	$(call stage,2_floorplan,floorplan)

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb $(FLOW_BUILD)/stamps/3_pdn.hash
	$(call stage,3_pdn,pdn)

$(FLOW_BUILD)/4_scan.odb: $(FLOW_BUILD)/3_pdn.odb $(FLOW_BUILD)/stamps/4_scan.hash
	$(call stage,4_scan,scan_swap)

$(FLOW_BUILD)/5_1_global_place.odb: $(FLOW_BUILD)/4_scan.odb $(FLOW_BUILD)/stamps/5_1_global_place.hash
	$(call stage,5_1_global_place,global_place)

$(FLOW_BUILD)/5_2_place.odb: $(FLOW_BUILD)/5_1_global_place.odb $(FLOW_BUILD)/stamps/5_2_place.hash
	$(call stage,5_2_place,place)

.PHONY: floorplan pdn scan global_place place
floorplan:    $(FLOW_BUILD)/2_floorplan.odb
pdn:          $(FLOW_BUILD)/3_pdn.odb
scan:         $(FLOW_BUILD)/4_scan.odb
global_place: $(FLOW_BUILD)/5_1_global_place.odb
place:        $(FLOW_BUILD)/5_2_place.odb

.PHONY: check_floorplan
check_floorplan: $(FLOW_BUILD)/5_2_place.odb
	CHECK_ODB=$(FLOW_BUILD)/5_2_place.odb FLOORPLAN_ODB=$(FLOW_BUILD)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# ==============================================================================
# Back end
# ==============================================================================

# Scan stitching, clock tree, routing and finishing, from the placed database
-include flow/backend.mk
-include flow/pictures.mk

# The watermark ECO revision: patched sources, synthesis and the physical ECO
# on the finished base database
-include eco/eco.mk
-include eco/flow.mk

# ==============================================================================
# Hand-off views
# ==============================================================================

# The committed views (views/) are copied from a full build of both revisions
# at the pinned thread counts; the sign-off command's rebuilt check compares
# them with every later build.
HANDOFF_FILES := msp.lef msp_slow.lib msp_typ.lib msp_fast.lib msp_pin_order.csv

.PHONY: handoff-views
handoff-views: views eco-views
	mkdir -p views/msp views/msp_eco
	cp $(addprefix $(FLOW_BUILD)/views/,$(HANDOFF_FILES)) views/msp/
	cp $(addprefix $(ECO_LAYOUT)/views/,$(HANDOFF_FILES)) views/msp_eco/

# ==============================================================================
# Sign-off
# ==============================================================================

# The whole sign-off of both revisions: for the base, the command on the
# final database and GDS, then the project's own checks of what the command
# does not measure; the ECO applied to the finished base (eco-views,
# eco/flow.mk) and the same for the ECO revision. The ECO's build reads only
# the base's finished files, so it runs beside the base's steps, with its
# output kept in $(ECO_BUILD)/eco-views.log and shown after them; the ECO's
# steps follow once it has ended. Every step runs, and the last line counts
# them.
BASE_SIGNOFF_STEPS := so-signoff so-four-state so-alloc-match so-latency so-vt-mix so-floorplan \
                      so-macro-clocks so-scan-sim so-m7 so-pictures
SIGNOFF_STEPS := $(BASE_SIGNOFF_STEPS) eco-views $(ECO_SIGNOFF_STEPS)

.PHONY: signoff $(SIGNOFF_STEPS)
signoff: views
	@mkdir -p $(ECO_BUILD); rm -f $(ECO_BUILD)/eco-views.status; \
	{ $(MAKE) --no-print-directory eco-views > $(ECO_BUILD)/eco-views.log 2>&1; \
	  echo $$? > $(ECO_BUILD)/eco-views.status; } & eco=$$!; \
	passed=0; failed=0; \
	for step in $(BASE_SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	wait $$eco; echo "==== eco-views"; cat $(ECO_BUILD)/eco-views.log; \
	if test "$$(cat $(ECO_BUILD)/eco-views.status 2>/dev/null)" = 0; then passed=$$((passed + 1)); echo "PASS eco-views"; \
	else failed=$$((failed + 1)); echo "FAIL eco-views"; fi; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "PASS $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures; the file is then committed.
SIGNOFF_ARGS ?=
so-signoff:
	signoff run signoff/msp.toml -j 8 $(SIGNOFF_ARGS)

so-four-state:
	scripts/four_state_sim.sh

so-alloc-match:
	bash tests/alloc_match/run.sh

so-latency:
	bash tests/latency/run.sh

so-vt-mix: $(FLOW_BUILD)/10_final.odb
	CHECK_ODB=$(FLOW_BUILD)/10_final.odb $(OPENROAD) scripts/check_vt_mix.tcl

so-floorplan: $(FLOW_BUILD)/10_final.odb
	CHECK_ODB=$(FLOW_BUILD)/10_final.odb FLOORPLAN_ODB=$(FLOW_BUILD)/2_floorplan.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl

# Design review R9: each macro's clock pins at or up to 30 ps before the
# registers' mean latency, at both corners, on extracted parasitics
so-macro-clocks: $(FLOW_BUILD)/10_final.odb
	CHECK_ODB=$(FLOW_BUILD)/10_final.odb CHECK_SPEF=$(FLOW_BUILD)/10_final.spef \
	  $(OPENROAD) scripts/check_macro_clocks.tcl

so-scan-sim: scan_sim

so-m7: check_m7

# Not a check: the pictures and the clock tree reports of the finished block,
# run as a step so that a failure shows in the count
so-pictures: pictures clock_tree_reports
