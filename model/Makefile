# ============================================================================
# Makefile : generate, compile and run the protocol models
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  := -O2 -mcx16
THREADS := 4
LIMIT   := 300

# ============================================================================
# Models
# ============================================================================

MODELS := pcp_msg pcp_msg_same pcp_pipe

.PHONY: all ref mutants clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.pass) ref

# both queues in pipe 0, so they share one write queue
$(BUILD)/pcp_msg_same.m: pcp_msg.m | $(BUILD)
	sed 's/^  SAME_PIPE : false;/  SAME_PIPE : true; /' $< > $@
	grep -q '^  SAME_PIPE : true;' $@

$(BUILD)/pcp_msg.m $(BUILD)/pcp_pipe.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that errs, exceeds the limit or prints no verdict fails.
$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -E 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@

ref:
	python3 pcp_ref.py --self-test

$(BUILD):
	mkdir -p $@

# ============================================================================
# Mutants: each plants one known fault and must be caught
# ============================================================================

MUTANTS := msg_read_early msg_head_to_link pipe_empty_e0_e2 pipe_forward_one pipe_refill_stale

mutants: $(MUTANTS:%=$(BUILD)/mutant_%.caught)

$(BUILD)/mutant_msg_read_early.m: pcp_msg.m | $(BUILD)
	sed 's/state\[q\]\.nlink > 0 & !read_msg/far(q) > 0 \& !read_msg/' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_msg_head_to_link.m: pcp_msg.m | $(BUILD)
	sed 's/send_slot(q, state\[q\]\.hs, closed);/push_wq(q, closed);/' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_pipe_empty_e0_e2.m: pcp_pipe.m | $(BUILD)
	sed 's/ | (e3\.valid & e3\.queue = q);/;/' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_pipe_forward_one.m: pcp_pipe.m | $(BUILD)
	sed 's/elsif e4\.valid & e4\.queue = q then/elsif false then/' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_pipe_refill_stale.m: pcp_pipe.m | $(BUILD)
	sed 's/if r2\.valid & r2\.slot = state\[r2\.queue\]\.hk then/if r2.valid then/' $< > $@
	! cmp -s $< $@

$(BUILD)/mutant_%.caught: $(BUILD)/mutant_%.bin
	! timeout $(LIMIT) $< > $(BUILD)/mutant_$*.log 2>&1
	grep -q 'error(s) found' $(BUILD)/mutant_$*.log
	grep -A2 'error trace for' $(BUILD)/mutant_$*.log | tail -1 | sed 's/^[[:space:]]*/mutant_$*: /' | tee $@

clean:
	rm -rf $(BUILD)
