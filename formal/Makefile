RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/murphi
MODELS := buffer_protocol pick_pipeline

.PHONY: model model_faults proof records records_checks records_proof $(MODELS)

model: $(MODELS)

# the verifier exits 1 on a failed property, timeout exits 124 past the limit
$(MODELS):
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$@.c $(CURDIR)/$@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep "states, " $(BUILD)/$@.log

# Planted faults, each one changed line in a copy of a model. Every copy must
# fail, with the property named, within the time limit.
FAULTS := $(BUILD)/faults

define planted
	mkdir -p $(FAULTS)
	sed '$(3)' $(CURDIR)/$(2).m > $(FAULTS)/$(1).m
	! cmp -s $(CURDIR)/$(2).m $(FAULTS)/$(1).m
	$(RUMUR) --threads $(THREADS) --output $(FAULTS)/$(1).c $(FAULTS)/$(1).m
	$(CC) -O2 -mcx16 -o $(FAULTS)/$(1) $(FAULTS)/$(1).c -lpthread
	timeout $(TIME_LIMIT) $(FAULTS)/$(1) > $(FAULTS)/$(1).log 2>&1; test $$? -eq 1
	grep -qF "$(4)" $(FAULTS)/$(1).log
	@echo "$(1): $(4), as it must"
	@grep "states, " $(FAULTS)/$(1).log
endef

model_faults:
	$(call planted,claim_over_abort,buffer_protocol,s/ & !abort_waits(l)$$//,claim meets the lane's own abort)
	$(call planted,last_over_full_slots,buffer_protocol,s/^    & !end_next\[l\].valid & !pending/    \& !pending/,filling and reading buffers owned)
	$(call planted,pipeline_claim_over_abort,pick_pipeline,s/^    & !abort_waits(l);/    \& true;/,no claim over the lane's own abort)
	$(call planted,direct_abort_over_full_slot,buffer_protocol,s/^    pending\[l\].valid & !end_next\[l\].valid$$/    pending[l].valid/,filling and reading buffers owned)
	$(call planted,pipeline_slot_not_moved,pick_pipeline,s/done\[l\] := done_next\[l\];/done[l] := raised;/,filling and reading buffers owned)

# A lane never waits with a claim beside its own abort, and its claim and end
# buses hold while their events wait (k-induction). The proof takes the fifo
# bound of the lane bound check as an assumption, because a marker that meets
# a full fifo is lost. The task mutated checks a copy of the lane whose claim
# ignores its own waiting abort, and must fail. The task unbound drops the
# crossbar's grant rule and fails at step 9 (a grant of the empty fifo wraps
# its pointers), so it is not run.
MUTATED_LANE := $(CURDIR)/../build/murphi/mutated_lane/ingress_lane.sv

proof:
	mkdir -p $(BUILD) $(dir $(MUTATED_LANE))
	cd table_bus && sby -f -d $(BUILD)/table_bus table_bus.sby prove > $(BUILD)/table_bus.log 2>&1 \
	  || { tail -n 20 $(BUILD)/table_bus.log; exit 1; }
	grep -q "successful proof by k-induction" $(BUILD)/table_bus.log
	@echo "table_bus: proved"
	sed 's/ && !(end_req && end_abort);/;/' ../rtl/ingress_lane.sv > $(MUTATED_LANE)
	! cmp -s ../rtl/ingress_lane.sv $(MUTATED_LANE)
	cd table_bus && ! sby -f -d $(BUILD)/table_bus_mutated table_bus.sby mutated > $(BUILD)/table_bus_mutated.log 2>&1
	grep -q "Assert failed in table_bus_check" $(BUILD)/table_bus_mutated.log
	@echo "table_bus: the mutated lane fails, as it must"

# Burst records (records/README.rst): the bounded search for three records
# held in a lane, and pdr on the same question. Both take hours at eight
# carriers; RECORDS_TASK picks one task of records/records.sby. The tasks
# records_checks runs must reach three records (a mutated lane, and a
# symbol every five cycles).
RECORDS_TASK ?= cover
RECORDS_BUILD ?= $(BUILD)/../records

records:
	mkdir -p $(RECORDS_BUILD)
	cd records && sby -f -d $(RECORDS_BUILD)/$(RECORDS_TASK) records.sby $(RECORDS_TASK) > $(RECORDS_BUILD)/$(RECORDS_TASK).log 2>&1 \
	  || { tail -n 20 $(RECORDS_BUILD)/$(RECORDS_TASK).log; exit 1; }
	tail -n 12 $(RECORDS_BUILD)/$(RECORDS_TASK).log

records_checks:
	mkdir -p $(RECORDS_BUILD)
	for task in mutated cover_gap5; do \
	  (cd records && sby -f -d $(RECORDS_BUILD)/$$task records.sby $$task > $(RECORDS_BUILD)/$$task.log 2>&1); \
	  grep -q "reached cover statement records_check.three_held" $(RECORDS_BUILD)/$$task.log \
	    || { echo "$$task: three records not reached"; exit 1; }; \
	  echo "$$task: three records reached, as they must be"; \
	done

# Unbounded proof of the burst records (records/README.rst, section Proof):
# the APB request spacing that the harness assumes, then pdr on the
# control-only model at each accepted carrier count, then the lane whose
# records are never retired, which must fail. A task that is not proved
# within RECORDS_PROOF_TIME seconds, or ends in any other way, fails the
# target.
RECORDS_PROOF_TASKS ?= proof_n6 proof_n7 proof_n8
RECORDS_PROOF_TIME ?= 14400

records_proof:
	mkdir -p $(RECORDS_BUILD)
	cd records && sby -f -d $(RECORDS_BUILD)/access_spacing access_spacing.sby prove > $(RECORDS_BUILD)/access_spacing.log 2>&1 \
	  || { tail -n 20 $(RECORDS_BUILD)/access_spacing.log; exit 1; }
	grep -q "successful proof by k-induction" $(RECORDS_BUILD)/access_spacing.log
	cd records && sby -f -d $(RECORDS_BUILD)/access_spacing_mutated access_spacing.sby mutated > $(RECORDS_BUILD)/access_spacing_mutated.log 2>&1
	grep -q "Assert failed in access_spacing_check: spaced" $(RECORDS_BUILD)/access_spacing_mutated.log
	@echo "access_spacing: proved, and the crossing without busy fails, as it must"
	for task in $(RECORDS_PROOF_TASKS); do \
	  (cd records && timeout $(RECORDS_PROOF_TIME) sby -f -d $(RECORDS_BUILD)/$$task records.sby $$task > $(RECORDS_BUILD)/$$task.log 2>&1); \
	  grep -q "DONE (PASS, rc=0)" $(RECORDS_BUILD)/$$task.log && grep -q "(abc pdr) returned pass" $(RECORDS_BUILD)/$$task.log \
	    || { echo "$$task: not proved"; tail -n 4 $(RECORDS_BUILD)/$$task.log; exit 1; }; \
	  echo "$$task: proved"; \
	done
	(cd records && timeout $(RECORDS_PROOF_TIME) sby -f -d $(RECORDS_BUILD)/proof_mutated records.sby proof_mutated > $(RECORDS_BUILD)/proof_mutated.log 2>&1) || true
	grep -q "DONE (FAIL" $(RECORDS_BUILD)/proof_mutated.log && grep -q "failed assertion records_check.not_three" $(RECORDS_BUILD)/proof_mutated.log \
	  || { echo "proof_mutated: the lane without retirement did not fail"; exit 1; }
	@echo "proof_mutated: fails, as it must"
