RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
TIME_LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/murphi
MODELS := buffer_protocol pick_pipeline

.PHONY: model model_faults proof lane_bound $(MODELS)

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
	$(call planted,last_over_full_slots,buffer_protocol,s/^    & !end_next\[l\].valid$$/    \& true/,filling and reading buffers owned)
	$(call planted,slot_not_moved,buffer_protocol,s/^  end_bus\[l\] := end_next\[l\];$$/  clear_message(end_bus[l]);/,filling and reading buffers owned)
	$(call planted,abort_keeps_words,buffer_protocol,s/^    remove_record(l. i);$$/    if bursts[l][i].claim = asking then & end;/,one owner a buffer)
	$(call planted,pipeline_claim_over_abort,pick_pipeline,s/^    & !abort_waits(l);/    \& true;/,no claim over the lane's own abort)
	$(call planted,pipeline_abort_dropped,pick_pipeline,s/^    elsif taken_abort\[l\] then$$/    elsif true then/,filling and reading buffers owned)
	$(call planted,pipeline_abort_keeps_words,pick_pipeline,s/^        remove\[youngest\] := true;$$/        remove[youngest] := abort_remove;/,one owner a buffer)
	$(call planted,pipeline_write_register_held,pick_pipeline,s/^      clear_write(write_stage\[l\]);$$/      write_stage[l] := write_stage[l];/,bank write owned by its burst)

# A lane never waits with a claim beside its own abort, and its claim,
# completion and abort buses hold while their events wait (k-induction). The
# proof takes the fifo bound of the lane bound check as an assumption, because
# a word or a completion marker that meets a full fifo is lost. The task
# mutated checks a copy of the lane whose claim ignores its own waiting abort,
# and must fail. The task unbound drops the crossbar's grant rule and fails at
# step 9 (a grant of the empty fifo wraps its pointers), so it is not run.
MUTATED_LANE := $(CURDIR)/../build/murphi/mutated_lane/ingress_lane.sv

proof:
	mkdir -p $(BUILD) $(dir $(MUTATED_LANE))
	cd table_bus && sby -f -d $(BUILD)/table_bus table_bus.sby prove > $(BUILD)/table_bus.log 2>&1 \
	  || { tail -n 20 $(BUILD)/table_bus.log; exit 1; }
	grep -q "successful proof by k-induction" $(BUILD)/table_bus.log
	@echo "table_bus: proved"
	sed 's/ = abort_req || direct_abort || claimed_abort;/ = direct_abort || claimed_abort;/' ../rtl/ingress_lane.sv > $(MUTATED_LANE)
	! cmp -s ../rtl/ingress_lane.sv $(MUTATED_LANE)
	cd table_bus && ! sby -f -d $(BUILD)/table_bus_mutated table_bus.sby mutated > $(BUILD)/table_bus_mutated.log 2>&1
	grep -q "Assert failed in table_bus_check" $(BUILD)/table_bus_mutated.log
	@echo "table_bus: the mutated lane fails, as it must"

# Lane bound (lane_bound/lane_bound.sby): one lane whose requests are served
# within the arbiters' waits, at most one symbol in SYMBOL_GAP cycles. No
# burst start may find every record busy, no entry may meet a full fifo and
# no record may be held HOLD_LIMIT cycles after its burst's end. The task
# bmc_gap3 sends a symbol every three cycles and must fail; the proof task
# must pass within LANE_BOUND_TIME seconds, and any other end fails the
# target. The burst-record harness of the whole block (records/) reads the
# lane of commit bf6acbd and runs at that commit.
LANE_BOUND_TASK ?= prove_ctl
LANE_BOUND_TIME ?= 14400
LANE_BOUND_BUILD ?= $(BUILD)/../lane_bound

lane_bound:
	mkdir -p $(LANE_BOUND_BUILD)
	(cd lane_bound && timeout 3600 sby -f -d $(LANE_BOUND_BUILD)/bmc_gap3 lane_bound.sby bmc_gap3 > $(LANE_BOUND_BUILD)/bmc_gap3.log 2>&1) || true
	grep -q "DONE (FAIL" $(LANE_BOUND_BUILD)/bmc_gap3.log && grep -q "failed assertion lane_bound_check" $(LANE_BOUND_BUILD)/bmc_gap3.log \
	  || { echo "bmc_gap3: a symbol every three cycles did not fail"; tail -n 4 $(LANE_BOUND_BUILD)/bmc_gap3.log; exit 1; }
	@echo "bmc_gap3: fails, as it must"
	(cd lane_bound && timeout $(LANE_BOUND_TIME) sby -f -d $(LANE_BOUND_BUILD)/$(LANE_BOUND_TASK) lane_bound.sby $(LANE_BOUND_TASK) > $(LANE_BOUND_BUILD)/$(LANE_BOUND_TASK).log 2>&1) || true
	grep -q "DONE (PASS, rc=0)" $(LANE_BOUND_BUILD)/$(LANE_BOUND_TASK).log \
	  || { echo "$(LANE_BOUND_TASK): not proved"; tail -n 4 $(LANE_BOUND_BUILD)/$(LANE_BOUND_TASK).log; exit 1; }
	@echo "$(LANE_BOUND_TASK): proved"
