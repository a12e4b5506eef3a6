# DOORBELL RATE
# The bench's doorbell_rate run at four seeds, built with Verilator from the file lists of design.json. The run
# counts the doorbells taken in the 1000 cycles after the fetch table has filled, against the interface's one
# every two cycles, and every seed must end in BENCH PASS.
DOORBELL_RATE_BUILD ?= $(BUILD)/doorbell_rate
DOORBELL_RATE_SEEDS := 1 2 3 4

.PHONY: doorbell-rate

doorbell-rate:
	BUILD=$(DOORBELL_RATE_BUILD) SEEDS="$(DOORBELL_RATE_SEEDS)" PERIOD_NS=1.25 sh tests/doorbell_rate/run.sh
