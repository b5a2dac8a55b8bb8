RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
BUILD ?= ../build/model

RUMURFLAGS = --threads $(THREADS)
CFLAGS = -O2 -mcx16

PASS = dll_link dll_link_reset dll_link_early_timeout dll_link_single_error replay_pipeline
FAIL = dll_link_held_ack dll_link_nak_again dll_link_early_dl_down replay_pipeline_eight_tlps \
       replay_pipeline_dw_room replay_pipeline_commit_lcrc

.PHONY: model clean
.SECONDARY:

model: $(PASS:%=$(BUILD)/%.pass) $(FAIL:%=$(BUILD)/%.fail)
	@for run in $(PASS) $(FAIL); do \
	  printf '%-28s %s\n' $$run "$$(grep 'states, ' $(BUILD)/$$run.log | sed 's/^[[:space:]]*//')"; \
	done

$(BUILD):
	mkdir -p $@

# MODEL VARIANTS
$(BUILD)/dll_link.m $(BUILD)/replay_pipeline.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# The reset run is cut down to a 2-TLP buffer and 1-message channels, to stay under five minutes.
$(BUILD)/dll_link_reset.m: dll_link.m | $(BUILD)
	sed -e 's/^  LINK_RESET : false;/  LINK_RESET : true;/' \
	    -e 's/^  BUFFER_TLPS : 3;/  BUFFER_TLPS : 2;/' \
	    -e 's/^  CHANNEL_DEPTH : 2;/  CHANNEL_DEPTH : 1;/' $< > $@
	grep -q '^  LINK_RESET : true;' $@
	grep -q '^  BUFFER_TLPS : 2;' $@
	grep -q '^  CHANNEL_DEPTH : 1;' $@

$(BUILD)/dll_link_held_ack.m: dll_link.m | $(BUILD)
	sed 's/^  DUPLICATE_RULE : ACK_AT_ONCE;/  DUPLICATE_RULE : HELD_ACK;/' $< > $@
	grep -q '^  DUPLICATE_RULE : HELD_ACK;' $@

# A timeout that meets a TLP or DLLP in flight is checked on a 2-TLP buffer, to stay under five minutes.
$(BUILD)/dll_link_early_timeout.m: dll_link.m | $(BUILD)
	sed -e 's/^  QUIET_TIMEOUT : true;/  QUIET_TIMEOUT : false;/' \
	    -e 's/^  BUFFER_TLPS : 3;/  BUFFER_TLPS : 2;/' $< > $@
	grep -q '^  QUIET_TIMEOUT : false;' $@
	grep -q '^  BUFFER_TLPS : 2;' $@

# Five TLPs in the buffer give the four Naks that roll REPLAY_NUM over under the previous rule.
$(BUILD)/dll_link_single_error.m: dll_link.m | $(BUILD)
	sed -e 's/^  SINGLE_ERROR : false;/  SINGLE_ERROR : true;/' \
	    -e 's/^  SEQ_SPACE : 8;/  SEQ_SPACE : 10;/' \
	    -e 's/^  HALF_SPACE : 4;/  HALF_SPACE : 5;/' \
	    -e 's/^  BUFFER_TLPS : 3;/  BUFFER_TLPS : 5;/' $< > $@
	grep -q '^  SINGLE_ERROR : true;' $@
	grep -q '^  SEQ_SPACE : 10;' $@
	grep -q '^  HALF_SPACE : 5;' $@
	grep -q '^  BUFFER_TLPS : 5;' $@

$(BUILD)/dll_link_nak_again.m: $(BUILD)/dll_link_single_error.m
	sed -e 's/^  DUPLICATE_RULE : ACK_AT_ONCE;/  DUPLICATE_RULE : NAK_AGAIN;/' \
	    -e 's/^  NAK_LOSS_ONLY : false;/  NAK_LOSS_ONLY : true;/' $< > $@
	grep -q '^  DUPLICATE_RULE : NAK_AGAIN;' $@
	grep -q '^  NAK_LOSS_ONLY : true;' $@

$(BUILD)/dll_link_early_dl_down.m: $(BUILD)/dll_link_reset.m
	sed 's/^  EARLY_DL_DOWN : false;/  EARLY_DL_DOWN : true;/' $< > $@
	grep -q '^  EARLY_DL_DOWN : true;' $@

$(BUILD)/replay_pipeline_eight_tlps.m: replay_pipeline.m | $(BUILD)
	sed 's/^  OLD_GROUPS : false;/  OLD_GROUPS : true;/' $< > $@
	grep -q '^  OLD_GROUPS : true;' $@

$(BUILD)/replay_pipeline_dw_room.m: replay_pipeline.m | $(BUILD)
	sed 's/^  ROOM_BY_BEAT : true;/  ROOM_BY_BEAT : false;/' $< > $@
	grep -q '^  ROOM_BY_BEAT : false;' $@

$(BUILD)/replay_pipeline_commit_lcrc.m: replay_pipeline.m | $(BUILD)
	sed 's/^  COMMIT_MARKERS : true;/  COMMIT_MARKERS : false;/' $< > $@
	grep -q '^  COMMIT_MARKERS : false;' $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.run: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RESULTS
$(BUILD)/%.pass: $(BUILD)/%.run
	$< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	touch $@

# These must fail with the named error, which shows the rule they replace.
$(BUILD)/dll_link_held_ack.fail: EXPECT = liveness property
$(BUILD)/dll_link_nak_again.fail: EXPECT = never roll REPLAY_NUM over
$(BUILD)/dll_link_early_dl_down.fail: EXPECT = liveness property
$(BUILD)/replay_pipeline_eight_tlps.fail: EXPECT = deadlock
$(BUILD)/replay_pipeline_dw_room.fail: EXPECT = beat write clobbers a live DW
$(BUILD)/replay_pipeline_commit_lcrc.fail: EXPECT = slice rewrite overwrites the DW in front

$(BUILD)/%.fail: $(BUILD)/%.run
	! $< > $(BUILD)/$*.log 2>&1
	grep -q '$(EXPECT)' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)
