RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/murphi
MODELS := buffer_protocol pick_pipeline

.PHONY: model proof records records_checks $(MODELS)

model: $(MODELS)

# the verifier exits 1 on a failed property, timeout exits 124 past the limit
$(MODELS):
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $(BUILD)/$@.c $(CURDIR)/$@.m
	$(CC) -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep "states, " $(BUILD)/$@.log

# A lane never waits with a claim beside its own abort, and its claim and end
# buses hold while their events wait (k-induction). The task mutated checks
# a copy of the lane whose claim ignores its own waiting abort, and must
# fail. The task unbound, which drops the crossbar's grant rule, passes its
# 12 steps on this lane and is not run.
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
