# =============================================================================
# model.mk : Murphi model checks of the flow window
# =============================================================================

MODEL_THREADS   ?= 8
MODEL_BUILD     ?= build/model
MODEL_RUN        = MODEL_THREADS=$(MODEL_THREADS) MODEL_BUILD=$(MODEL_BUILD) sh model/run.sh
MESSAGE_MODEL    = model/fvt_message.m
PIPELINE_MODEL   = model/fvt_pipeline.m

# Pipeline model sizes that each check in under five minutes
PIPELINE_WORD    = FLOW_COUNT=2 EXPIRY=1 EVENT_DEPTH=1
PIPELINE_DELETE  = FLOW_COUNT=2 DELETES=1
PIPELINE_DRAIN   = FLOW_COUNT=2 CHECK_DRAIN=1

.PHONY: model model-faults

model:
	$(MODEL_RUN) $(MESSAGE_MODEL) message-table
	$(MODEL_RUN) $(MESSAGE_MODEL) message-seq WAY_COUNT=1 FLOW_COUNT=1 SEQ_SPAN=8
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-set
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-word $(PIPELINE_WORD)
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-delete $(PIPELINE_DELETE)
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-drain $(PIPELINE_DRAIN)
# Seeded faults that the checks must catch
	$(MODEL_RUN) $(MESSAGE_MODEL) message-fault-tombstone \
	  --expect "deleted flow never restored" FAULT=1
	$(MODEL_RUN) $(MESSAGE_MODEL) message-late-tombstone \
	  --expect "deleted flow never restored" LATE_PAST_TOMBSTONE=1
	$(MODEL_RUN) $(MESSAGE_MODEL) message-late-event \
	  --expect "no stale verdict" LATE_AFTER_REMOVAL=1
	$(MODEL_RUN) $(MESSAGE_MODEL) message-late-delete \
	  --expect "deleted flow never restored" LATE_AFTER_REMOVAL=2
	$(MODEL_RUN) $(MESSAGE_MODEL) message-seq-span \
	  --expect "4-bit seq rule" WAY_COUNT=1 FLOW_COUNT=1 SEQ_SPAN=9
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-reread \
	  --expect "data: window and SRAM" $(PIPELINE_WORD) CHECK_WAITS=0 FAULT=1

# Further seeded faults of the pipeline model, about a minute and a half each,
# and the variant with early claims for the update, which must pass
model-faults:
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-early-claims EARLY_CLAIMS=1
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-forward \
	  --expect "victim choice" $(PIPELINE_WORD) CHECK_WAITS=0 FAULT=2
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-free-way \
	  --expect "victim choice" CHECK_WAITS=0 FAULT=3
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-p2-claims \
	  --expect "operation sees a state" $(PIPELINE_WORD) CHECK_WAITS=0 FAULT=4
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-event-slot \
	  --expect "reserved" $(PIPELINE_WORD) CHECK_WAITS=0 FAULT=5
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-same-cycle \
	  --expect "operation sees a state" CHECK_WAITS=0 FAULT=7
	$(MODEL_RUN) $(PIPELINE_MODEL) pipeline-fault-ready \
	  --expect "window overflow" CHECK_WAITS=0 READY_MARGIN=1
