# ============================================================================
# Makefile    Murphi model checks
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
CFLAGS  := -O2 -mcx16 -pthread
THREADS ?= 4
LIMIT   ?= 300

MODELS := flush_handshake stamp_pipeline

# Plan variants: model, constant set true, message the checker must report
VARIANTS := \
  flush_handshake:RAISE_OVER_ACK:acknowledge_in_a_state_that_does_not_expect_it \
  flush_handshake:EXHAUST_LEVEL:request_low_during_a_resolve_pass \
  flush_handshake:ECO_UNMASKED:request_low_during_a_resolve_pass \
  flush_handshake:FINAL_ON_LAST:request_low_during_a_resolve_pass \
  flush_handshake:NO_TILE_CLOSE:stamp_of_the_next_tile_left_the_input_buffer \
  flush_handshake:STALE_COUNT:watermark_request_with_the_pool_above_the_watermark \
  stamp_pipeline:READ_FROM_S0:free_of_a_slot_that_is_already_free \
  stamp_pipeline:NO_HELD_MERGE:slot_leaked_or_free_while_owned

RUMUR_FLAGS := --deadlock-detection off --colour off

.PHONY: all variants clean tool
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

tool:
	@command -v $(RUMUR) >/dev/null || { echo "FAIL rumur not found (Debian package rumur)"; exit 1; }

$(BUILD)/%.c: %.m | tool
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# The verifier exits non-zero on any error, an unreached cover or a
# liveness failure, and timeout makes a run past the limit fail too.
$(BUILD)/%.pass: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -q "No error found" $(BUILD)/$*.log || status=1; \
	grep -E "states, .* rules fired" $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'; \
	if [ $$status -ne 0 ]; then echo "FAIL $* (exit $$status, $$((end - start)) s, see $(BUILD)/$*.log)"; exit 1; fi; \
	echo "PASS $* ($$((end - start)) s)"; touch $@

# Each variant must be caught with its own message.  One thread keeps the
# search breadth-first, so the trace is a shortest one.
variants: | tool
	@mkdir -p $(BUILD)/variants
	@fail=0; \
	for entry in $(VARIANTS); do \
	  model=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; message=$$(echo $${rest#*:} | tr _ ' '); \
	  base=$(BUILD)/variants/$${model}_$$name; \
	  sed "s/^\(  $$name *:\) false;/\1 true;/" $$model.m > $$base.m; \
	  grep -q "^  $$name *: true;" $$base.m || { echo "FAIL $$model $$name: constant not found"; fail=1; continue; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $$base.c $$base.m >/dev/null && $(CC) $(CFLAGS) -o $$base $$base.c || { echo "FAIL $$model $$name: build"; fail=1; continue; }; \
	  timeout $(LIMIT) $$base > $$base.log 2>&1; \
	  if grep "failed" $$base.log | grep -q "$$message"; then \
	    echo "PASS $$model $$name caught: $$message ($$(grep -c '^Rule' $$base.log) edges)"; \
	  else \
	    echo "FAIL $$model $$name not caught"; fail=1; \
	  fi; \
	done; \
	exit $$fail

clean:
	rm -rf $(BUILD)
