# ============================================================================
# Makefile : generate, compile and run the protocol models
# ============================================================================

BUILD   ?= ../build/model
CASES   ?= ../tests/cases
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  := -O2 -mcx16
THREADS := 2
LIMIT   := 300

# ============================================================================
# Models
# ============================================================================

MODELS := pcp_msg pcp_msg_same pcp_pipe pcp_pipe_far

.PHONY: all ref faults clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.pass) ref

# source and size edits of each run
SOURCE_pcp_msg      := pcp_msg.m
SOURCE_pcp_msg_same := pcp_msg.m
SOURCE_pcp_pipe     := pcp_pipe.m
SOURCE_pcp_pipe_far := pcp_pipe.m

EDIT_pcp_msg      := -e ''
EDIT_pcp_pipe     := -e ''

# both queues in pipe 0, so they share one write queue
EDIT_pcp_msg_same := -e 's/^  SAME_PIPE : false;/  SAME_PIPE : true; /'
CHECK_pcp_msg_same := '^  SAME_PIPE : true;'

# One queue with four pointers reaches far words. The races that need a
# second queue are left out.
EDIT_pcp_pipe_far := \
  -e 's/^  QUEUES     : 2; .*/  QUEUES     : 1;/' \
  -e 's/^  POINTERS   : 3;/  POINTERS   : 4;/' \
  -e 's/^  COUNTS     : 4; .*/  COUNTS     : 5;/' \
  -e 's/^  WQ_STORE   : 3; .*/  WQ_STORE   : 4;/' \
  -e '/cover "cut-through gives way on the bus"/d' \
  -e '/cover "background refill cancelled"/d' \
  -e 's/^    --far cover/    cover/'
CHECK_pcp_pipe_far := '^  WQ_STORE   : 4;'

$(MODELS:%=$(BUILD)/%.m): $(BUILD)/%.m: pcp_msg.m pcp_pipe.m | $(BUILD)
	sed $(EDIT_$*) $(SOURCE_$*) > $@
	$(if $(CHECK_$*),grep -q $(CHECK_$*) $@)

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
# Planted faults: each patch must be reported with its own error
# ============================================================================

FAULTS := msg_fault_head_to_link msg_fault_read_in_wq msg_fault_next_over_far \
          msg_fault_retire_stall msg_fault_pop_keeps msg_fault_join_index \
          pipe_fault_claim_e1 pipe_fault_forward_one pipe_fault_late_close \
          pipe_fault_keep_entry pipe_fault_no_merge pipe_fault_open_left \
          pipe_fault_read_in_wq pipe_fault_far_cleared pipe_fault_next_over_far \
          pipe_fault_load_early

faults: $(FAULTS:%=$(BUILD)/fault_%.caught)
	@cat $^

# fault, model run, expected report
define fault
$(BUILD)/fault_$(1).m: $(CASES)/model_$(1).patch pcp_msg.m pcp_pipe.m | $(BUILD)
	rm -rf $(BUILD)/fault_$(1).d
	mkdir -p $(BUILD)/fault_$(1).d/model
	cp pcp_msg.m pcp_pipe.m $(BUILD)/fault_$(1).d/model/
	patch -s -p1 -d $(BUILD)/fault_$(1).d < $$<
	sed $(EDIT_$(2)) $(BUILD)/fault_$(1).d/model/$(SOURCE_$(2)) > $$@
	$(if $(CHECK_$(2)),grep -q $(CHECK_$(2)) $$@)
EXPECT_$(1) := $(3)
endef

$(eval $(call fault,msg_fault_head_to_link,pcp_msg,read of undefined value))
$(eval $(call fault,msg_fault_read_in_wq,pcp_msg,link read of an entry not written))
$(eval $(call fault,msg_fault_next_over_far,pcp_msg,link read of an entry not written))
$(eval $(call fault,msg_fault_retire_stall,pcp_msg,deadlock))
$(eval $(call fault,msg_fault_pop_keeps,pcp_msg,pointer answered that the queue does not hold))
$(eval $(call fault,msg_fault_join_index,pcp_msg,pointer answered out of order))
$(eval $(call fault,pipe_fault_claim_e1,pcp_pipe,empty answer while the queue holds a pointer))
$(eval $(call fault,pipe_fault_forward_one,pcp_pipe,read of undefined value))
$(eval $(call fault,pipe_fault_late_close,pcp_pipe,read of undefined value))
$(eval $(call fault,pipe_fault_keep_entry,pcp_pipe,slot write to a slot that holds no word of the queue))
$(eval $(call fault,pipe_fault_no_merge,pcp_pipe,read of undefined value))
$(eval $(call fault,pipe_fault_open_left,pcp_pipe,deadlock))
$(eval $(call fault,pipe_fault_read_in_wq,pcp_pipe_far,link read of an entry not written))
$(eval $(call fault,pipe_fault_far_cleared,pcp_pipe_far,pointer answered out of order))
$(eval $(call fault,pipe_fault_next_over_far,pcp_pipe_far,a loaded next word only before far words))
$(eval $(call fault,pipe_fault_load_early,pcp_pipe_far,link read of an entry not written))

# One thread, so that the first error found, and its report, never change
$(BUILD)/fault_%.c: $(BUILD)/fault_%.m
	$(RUMUR) --quiet --threads 1 --output $@ $<

# A fault that runs to the limit, passes or errs otherwise is not caught.
$(BUILD)/fault_%.caught: $(BUILD)/fault_%.bin
	! timeout $(LIMIT) $< > $(BUILD)/fault_$*.log 2>&1
	grep -q 'error(s) found' $(BUILD)/fault_$*.log
	grep -q -F '$(EXPECT_$*)' $(BUILD)/fault_$*.log
	grep -E 'states, .* rules fired' $(BUILD)/fault_$*.log | \
	  sed 's/^[[:space:]]*/$*: $(EXPECT_$*), /' | tee $@

clean:
	rm -rf $(BUILD)
