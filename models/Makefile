BUILD ?= /var/cache/putian-qe/models
THREADS ?= 4
TIMEOUT ?= 300
RUN = BUILD=$(BUILD) THREADS=$(THREADS) TIMEOUT=$(TIMEOUT) ./run_model.sh

.PHONY: model

# Each line is one verifier run. The runs that expect a counterexample keep
# a rule as first written, or with one mechanism switched off, and show
# that the property catches it.
model:
	$(RUN) work_request pass
	$(RUN) work_request "cache holds no stale translation" MARK_FILLS=false
	$(RUN) work_request "left after the invalidation response" EPOCH_WAIT=false
	$(RUN) work_pipeline pass
	$(RUN) work_pipeline pass INDICES=4 WINDOW=3 SLOTS=3 LIMIT=2 GATES=1
	$(RUN) work_pipeline "gate table is full" GATE_RESERVATION=false
	$(RUN) completion_merge pass
	$(RUN) completion_merge pass DEAD_QUEUE=1
	$(RUN) completion_merge "completion accepted with no free slot" READY_FULL_BLOCKED=true
	$(RUN) completion_merge "live queue overflowed" LIVE_NO_OVERFLOW=true
	$(RUN) completion_merge "completion released out of order" CANCEL_SAME_CYCLE=false
	$(RUN) completion_merge "blocked queue is full or has an update coming" FORWARD_CONSUMER=false
	$(RUN) completion_merge "every live queue drains" DEAD_QUEUE=1 OVERFLOW=false
