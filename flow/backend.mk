# clock tree and routing
# flow/cts.tcl and flow/route.tcl read and write the folder named by the
# environment variable BUILD_DIR (build/rcs2_combiner when it is unset), so a
# trial run can work on a copy elsewhere.
openroad_version ?= $(shell openroad -version 2>/dev/null)
cts_inputs := flow/setup.tcl flow/cts.tcl $(CONSTRAINTS) $(KIT)/$(SRAM).lib $(BUILD)/3_place.odb
extraction_rules := $(foreach rules,max nom min,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rules).calibre)
route_inputs := flow/setup.tcl flow/route.tcl flow/antenna_rounds.tcl flow/extraction.tcl $(CONSTRAINTS) \
  $(KIT)/$(SRAM).lib $(extraction_rules) $(BUILD)/4_cts.odb

.PHONY: cts route

cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb

$(STAMPS)/cts.sha256: $(cts_inputs) content-hash
	$(call write_stamp,$(cts_inputs),$(openroad_version))

$(BUILD)/4_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) openroad -no_init -exit flow/cts.tcl > $(BUILD)/logs/4_cts.log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/4_cts.log; exit 1; }
	@cat $(BUILD)/reports/4_cts.rpt

$(STAMPS)/route.sha256: $(route_inputs) content-hash
	$(call write_stamp,$(route_inputs),$(openroad_version))

# Detailed routing starts only from a global route without overflow, with
# every clock trunk on its rule. ROUTE_OVERFLOW_LIMIT lets a stated overflow
# through for a trial, with the trunks on the default rule in global routing,
# and 5_route.rpt then gives the figure. ROUTE_RULED_OVERFLOW_LIMIT does the
# same for the global route with the trunks on their rule, which keep it.
# ROUTE_STOP_BEFORE_DETAILED=1 ends
# the stage after 5_1_grt.odb and its reports, so 5_route.odb is not made,
# and ROUTE_FROM_GLOBAL=1 goes on from there to the routed database.
# Without overflow, the repairs after the global route run in a session of
# their own from 5_1_grt_global.odb, and ROUTE_FROM_REPAIR=1 starts the
# stage there, from an earlier run's global route.
# The detailed router's violations levelled off after 14 passes, so
# ROUTE_ITERATIONS stops it after pass 19 (passes count from 0). Antennas
# are repaired on the global routes before and after the timing repair, and
# after detailed routing up to ROUTE_ANTENNA_ROUNDS times, each round with a
# detailed route of its own. The repairs at global route read the global
# routes, or Steiner trees with ROUTE_REPAIR_PARASITICS=placement. The
# repair after the second diodes runs up to ROUTE_FINAL_REPAIR_ROUNDS rounds
# (3 by default) until setup at ss moves by less than 0.05 ns in a round,
# and the round with the best setup goes on to detailed routing.
ROUTE_OVERFLOW_LIMIT ?= 0
ROUTE_ITERATIONS ?= 19
ROUTE_ANTENNA_ROUNDS ?= 3

$(BUILD)/5_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) ROUTE_ANTENNA_ROUNDS=$(ROUTE_ANTENNA_ROUNDS) \
	  $(if $(ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)) \
	  $(if $(ROUTE_RULED_OVERFLOW_LIMIT),ROUTE_RULED_OVERFLOW_LIMIT=$(ROUTE_RULED_OVERFLOW_LIMIT)) \
	  $(if $(ROUTE_STOP_BEFORE_DETAILED),ROUTE_STOP_BEFORE_DETAILED=$(ROUTE_STOP_BEFORE_DETAILED)) \
	  $(if $(ROUTE_FROM_GLOBAL),ROUTE_FROM_GLOBAL=$(ROUTE_FROM_GLOBAL)) \
	  $(if $(ROUTE_FROM_REPAIR),ROUTE_FROM_REPAIR=$(ROUTE_FROM_REPAIR)) \
	  $(if $(ROUTE_REPAIR_PARASITICS),ROUTE_REPAIR_PARASITICS=$(ROUTE_REPAIR_PARASITICS)) \
	  $(if $(ROUTE_FINAL_REPAIR_ROUNDS),ROUTE_FINAL_REPAIR_ROUNDS=$(ROUTE_FINAL_REPAIR_ROUNDS)) \
	  openroad -no_init -exit flow/route.tcl > $(BUILD)/logs/5_route.log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/5_route.log; exit 1; }
	@cat $(BUILD)/reports/5_route.rpt

# post-route repair
# It repairs slew, capacitance, setup and hold on the extracted wires of the
# routed database and reroutes only the nets that it changes.
# ROUTE_ECO_ANTENNA_ROUNDS limits its antenna rounds (three when unset).
route_eco_inputs := flow/setup.tcl flow/incremental_route.tcl flow/route_eco.tcl flow/extraction.tcl \
  flow/antenna_rounds.tcl $(CONSTRAINTS) $(KIT)/$(SRAM).lib $(extraction_rules) $(BUILD)/5_route.odb

.PHONY: route-eco

route-eco: $(BUILD)/5_2_eco.odb

$(STAMPS)/route_eco.sha256: $(route_eco_inputs) content-hash
	$(call write_stamp,$(route_eco_inputs),$(openroad_version))

$(BUILD)/5_2_eco.odb: $(STAMPS)/route_eco.sha256
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) ROUTE_ECO_EXTRACT=1 openroad -no_init -exit flow/route_eco.tcl > $(BUILD)/logs/5_2_eco_extract.log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/5_2_eco_extract.log; exit 1; }
	BUILD_DIR=$(BUILD) $(if $(ROUTE_ECO_ANTENNA_ROUNDS),ROUTE_ECO_ANTENNA_ROUNDS=$(ROUTE_ECO_ANTENNA_ROUNDS)) \
	  openroad -no_init -exit flow/route_eco.tcl > $(BUILD)/logs/5_2_eco.log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/5_2_eco.log; exit 1; }
	@cat $(BUILD)/reports/5_2_eco.rpt
