MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_RUN = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) sh model/run.sh

.PHONY: model model-replay

model:
	$(MODEL_RUN) messages_order model/messages.m pass LIVE=false
	$(MODEL_RUN) messages_live model/messages.m pass REQS=2
	$(MODEL_RUN) messages_events model/messages.m pass REQS=2 EVENTS=1 BACKPRESSURE=true
	$(MODEL_RUN) messages_wbuf model/messages.m pass CBUF=2 WSTORE=2 READS=false
	$(MODEL_RUN) pipeline_hazards model/pipeline.m pass
	$(MODEL_RUN) pipeline_hold model/pipeline.m pass WRITE_IN_ISSUE_CYCLE=false BYPASS=false HOLD=2 COLS=1
	$(MODEL_RUN) pipeline_age model/pipeline.m pass WIN=3 COLS=1 WRITES=false CHECK_BOUNDS=true

# each run clears one rule and must find that rule's failing case
model-replay:
	$(MODEL_RUN) replay_slot_at_issue model/messages.m "R out of order for its ID" FIX_SLOT_AT_INSERT=false RSLOTS=1 REQS=2
	$(MODEL_RUN) replay_field_flags model/messages.m "write data stream out of step" FIX_FIELD_FLAGS=false READS=false
	$(MODEL_RUN) replay_phase_reset model/messages.m "inbound slot|owner's cycle|another read's line|expects none" FIX_PHASE_KEEP=false REQS=2 EVENTS=1
	$(MODEL_RUN) replay_buffer_wait model/messages.m "every request is answered" FIX_AGE=false REQS=2
	$(MODEL_RUN) replay_default_latency model/messages.m "inbound slot|another read's line|expects none" FIX_RELOAD=false REQS=2 EVENTS=1
	$(MODEL_RUN) replay_entry_free model/messages.m "write line launched into a busy chiplet entry" FIX_ENTRY_FREE=false READS=false
	$(MODEL_RUN) replay_b_at_issue model/messages.m "read returned stale or foreign data" FIX_B_AT_ARRIVAL=false REQS=2 EVENTS=1
	$(MODEL_RUN) replay_late_shadow_write model/pipeline.m "command breaks a timing rule at the device" WRITE_IN_ISSUE_CYCLE=false
	$(MODEL_RUN) replay_no_bypass model/pipeline.m "command breaks a timing rule at the device" BYPASS=false
	$(MODEL_RUN) replay_hold_short model/pipeline.m "command breaks a timing rule at the device" WRITE_IN_ISSUE_CYCLE=false BYPASS=false HOLD=1
	$(MODEL_RUN) replay_pick_unmasked model/pipeline.m "command for a request that has already issued" PICK_MASKS_CHECK=false
	$(MODEL_RUN) replay_no_age model/pipeline.m "oldest request leaves within the bound" FIX_AGE=false WIN=3 COLS=1 WRITES=false CHECK_BOUNDS=true
	$(MODEL_RUN) replay_aged_hits model/pipeline.m "oldest request leaves within the bound" AGED_HOLDS_HITS=false WIN=3 COLS=1 WRITES=false CHECK_BOUNDS=true
	$(MODEL_RUN) replay_refresh_bank model/pipeline.m "refresh is issued within the bound" REFRESH_BLOCKS_BANK=false WIN=3 COLS=1 WRITES=false CHECK_BOUNDS=true
