# ============================================================================
# Makefile : generate, compile and run the protocol models
# ============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  := -O2 -mcx16
THREADS := 2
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

MUTANTS := msg_read_early msg_head_to_link \
           pipe_claim_e1 pipe_forward_one pipe_read_in_wq pipe_late_close \
           pipe_keep_entry pipe_no_merge pipe_cut_same

mutants: $(MUTANTS:%=$(BUILD)/mutant_%.caught)

# mutant name, source model, sed expression
define mutant
$(BUILD)/mutant_$(1).m: $(2) | $(BUILD)
	sed '$(3)' $$< > $$@
	! cmp -s $$< $$@
endef

$(eval $(call mutant,msg_read_early,pcp_msg.m,s/^    !queued(pipe_of(q), head_next(q))/    true/))
$(eval $(call mutant,msg_head_to_link,pcp_msg.m,s/send_slot(q, state\[q\]\.hs, closed);/push_wq(q, closed);/))
$(eval $(call mutant,pipe_claim_e1,pcp_pipe.m,s/d1_next\.seen := inc(d1_next\.seen)/d1_next.seen := d1_next.seen/))
$(eval $(call mutant,pipe_forward_one,pcp_pipe.m,s/^        e1_next\.data := e2\.word;/        undefine e1_next.data;/))
$(eval $(call mutant,pipe_read_in_wq,pcp_pipe.m,s/fetch_first := !queued(look);/fetch_first := true;/))
$(eval $(call mutant,pipe_late_close,pcp_pipe.m,s/elsif sw_valid \& sw_queue = r1\.queue \& sw_slot = s then/elsif false then/))
$(eval $(call mutant,pipe_keep_entry,pcp_pipe.m,s/^    if op_eff \& retire then/    if false then/))
$(eval $(call mutant,pipe_no_merge,pcp_pipe.m,s/if same \& !e_drop then/if false then/))
$(eval $(call mutant,pipe_cut_same,pcp_pipe.m,s/ct_want := !same \& e2_room/ct_want := e2_room/))

$(BUILD)/mutant_%.caught: $(BUILD)/mutant_%.bin
	! timeout $(LIMIT) $< > $(BUILD)/mutant_$*.log 2>&1
	grep -q 'error(s) found' $(BUILD)/mutant_$*.log
	grep -A2 'error trace for' $(BUILD)/mutant_$*.log | tail -1 | sed 's/^[[:space:]]*/mutant_$*: /' | tee $@

clean:
	rm -rf $(BUILD)
