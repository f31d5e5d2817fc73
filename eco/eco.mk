# ------------------------------------------------------------------------------
# eco.mk: watermark ECO sources and synthesis
# ------------------------------------------------------------------------------

ECO_BUILD ?= build/eco
ECO_SRC   := $(ECO_BUILD)/src

# ==============================================================================
# Patched sources
# ==============================================================================

# The frozen RTL, models and bench are copied and patched under the build
# folder, never in place. The stamp follows the content of every input, so a
# fresh checkout or a touched file does not rebuild the copy.
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)

$(ECO_BUILD)/stamps/src.hash: FORCE
	@mkdir -p $(@D)
	@{ find rtl sim tb -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# The copy is built aside and moved into place only when every patch applied,
# so a rejected hunk never leaves a half-patched tree behind.
$(ECO_SRC)/.patched: $(ECO_BUILD)/stamps/src.hash
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl sim tb $(ECO_SRC).new/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 -s -N --no-backup-if-mismatch -i $(CURDIR)/$$patch_file || exit 1; \
	done
	touch $(ECO_SRC).new/.patched
	mv $(ECO_SRC).new $(ECO_SRC)

.PHONY: eco-src
eco-src: $(ECO_SRC)/.patched

# ==============================================================================
# Synthesis
# ==============================================================================

# Same settings as the base revision's synthesis: only the RTL files and the
# work folder differ. eco/design.json names the copy under build/eco, which
# is mapped onto ECO_BUILD here.
ECO_ORFS_RESULTS  := $(ECO_BUILD)/flow/orfs/results/asap7/msp/base
ECO_SYNTH_NETLIST := $(ECO_ORFS_RESULTS)/1_2_yosys.v
ECO_VERILOG_FILES := $(patsubst build/eco/%,$(ECO_BUILD)/%,$(shell $(PYTHON_EXE) -c \
  "import json; print(' '.join(json.load(open('eco/design.json'))['files']))" 2>/dev/null))
ECO_SYNTH_MAKE     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                     WORK_HOME=$(abspath $(ECO_BUILD))/flow/orfs NUM_CORES=$(FLOW_THREADS) \
                     VERILOG_FILES="$(abspath $(ECO_VERILOG_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)"
export ECO_SYNTH_NETLIST

$(ECO_BUILD)/synth.hash: $(ECO_SRC)/.patched FORCE
	@mkdir -p $(@D)
	@test -n "$(ECO_VERILOG_FILES)" || { echo "eco-synth: no RTL file list (eco/design.json)"; exit 1; }
	@{ sha256sum $(ECO_VERILOG_FILES) flow/config.mk; echo '$(ECO_VERILOG_FILES) $(SYNTH_DONT_USE) $(FLOW_THREADS)'; } \
	  | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SYNTH_NETLIST): $(ECO_BUILD)/synth.hash
	$(ECO_SYNTH_MAKE) clean_synth
	$(ECO_SYNTH_MAKE) synth
	touch $@

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)
