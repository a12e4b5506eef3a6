# MUTANT PROOF
# SymbiYosys proves the surviving mutant of qe_fetch_table (line 149, bit 3 of taken_left stuck at 0) equal
# to the table at every output. The fault case allows fetches of up to 15 requests, so a bounded check must
# find the outputs apart and fail on one of the same_* assertions.
MUTANT_BUILD ?= $(BUILD)/mutants

.PHONY: mutant-proof mutant-proof-fault

mutant-proof:
	sh tests/mutants/run.sh prove $(MUTANT_BUILD)/fetch_table

mutant-proof-fault:
	@mkdir -p $(MUTANT_BUILD)/fetch_table
	@if sh tests/mutants/run.sh fault $(MUTANT_BUILD)/fetch_table > $(MUTANT_BUILD)/fetch_table/fault_check.log 2>&1; then \
	  cat $(MUTANT_BUILD)/fetch_table/fault_check.log; echo "mutant-proof-fault: the relaxed miter passed"; exit 1; fi
	@cat $(MUTANT_BUILD)/fetch_table/fault_check.log
	@awk '/failed assertion/ { failed++; if ($$0 !~ /failed assertion fetch_table_miter\.same_/) other++ } \
	  /DONE \(FAIL, rc=2\)/ { done = 1 } END { exit !(done && failed > 0 && other == 0) }' \
	  $(MUTANT_BUILD)/fetch_table/fault.log || \
	  { echo "mutant-proof-fault: expected sby to fail on an output assertion (same_*) and on nothing else"; exit 1; }
	@echo "mutant-proof-fault: the relaxed miter failed at the outputs as expected"
