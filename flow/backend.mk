# clock tree and routing
# flow/cts.tcl and flow/route.tcl read and write the folder named by the
# environment variable BUILD_DIR (build/rcs2_combiner when it is unset), so a
# trial run can work on a copy elsewhere.
openroad_version ?= $(shell openroad -version 2>/dev/null)
cts_inputs := flow/setup.tcl flow/cts.tcl $(CONSTRAINTS) $(KIT)/$(SRAM).lib $(BUILD)/3_place.odb
route_inputs := flow/setup.tcl flow/route.tcl $(CONSTRAINTS) $(KIT)/$(SRAM).lib \
  $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules $(BUILD)/4_cts.odb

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

# A global route that overflows stops the stage before detailed routing,
# unless ROUTE_OVERFLOW_LIMIT allows the figure. The detailed router cleared
# all but 137 violations on an overflow of 873, most of it at the banks' pin
# edges (run route-5a), so up to 1,000 is let through. Its violations levelled
# off after 14 passes, so ROUTE_ITERATIONS stops it after pass 19 (passes
# count from 0). The antenna repair after detailed routing is left out by
# default: its incremental global route marks the guides congested, and the
# second detailed route then stops with DRT-0352 (runs route-3 and route-5a).
ROUTE_OVERFLOW_LIMIT ?= 1000
ROUTE_ITERATIONS ?= 19
ROUTE_ANTENNA_REPAIR ?= 0

$(BUILD)/5_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(BUILD)/logs
	BUILD_DIR=$(BUILD) ROUTE_OVERFLOW_LIMIT=$(ROUTE_OVERFLOW_LIMIT) ROUTE_ANTENNA_REPAIR=$(ROUTE_ANTENNA_REPAIR) \
	  $(if $(ROUTE_ITERATIONS),ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)) \
	  openroad -no_init -exit flow/route.tcl > $(BUILD)/logs/5_route.log 2>&1 \
	  || { tail -n 40 $(BUILD)/logs/5_route.log; exit 1; }
	@cat $(BUILD)/reports/5_route.rpt
