DESIGN := rcs2_combiner

# Results depend on the thread count, so it is fixed here and not taken from
# the environment. A lighter run may still pass NUM_THREADS on the command line.
NUM_THREADS := 8
export NUM_THREADS

.DELETE_ON_ERROR:

BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
KIT := build/kit
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
KIT_VIEWS := $(KIT)/$(SRAM).lef $(KIT)/$(SRAM).lib
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v

CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: all synth floorplan place bench model proof early ci-flow signoff content-hash

all: place

# content stamps
# A stage is redone when the sha256 of its inputs or its tool changes. The
# stamp is rewritten only then, so a touched but unchanged file redoes nothing.
define write_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.$$$$.new; echo "tool: $(2)" >> $@.$$$$.new; \
if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

content-hash:

# run-time SRAM views
kit_inputs := flow/kit_views.py $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(SRAM).lef

$(STAMPS)/kit.sha256: $(kit_inputs) content-hash
	$(call write_stamp,$(kit_inputs),$(shell python3 --version))

$(KIT_VIEWS) &: $(STAMPS)/kit.sha256
	python3 flow/kit_views.py $(KIT)

# synthesis
synth_inputs := design.json $(RTL) flow/synth.tcl $(CELL_LIB) $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
synth_timing_inputs := flow/synth_timing.tcl $(SYNTH_NETLIST) $(CONSTRAINTS) $(KIT)/$(SRAM).lib

$(STAMPS)/synth.sha256: $(synth_inputs) content-hash
	$(call write_stamp,$(synth_inputs),$(shell yosys -V))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha256
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD) yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	@cat $(@D)/cells_by_unit.txt

$(STAMPS)/synth_timing.sha256: $(synth_timing_inputs) content-hash
	$(call write_stamp,$(synth_timing_inputs),$(shell sta -version))

$(BUILD)/synth/timing_summary.txt: $(STAMPS)/synth_timing.sha256
	BUILD_DIR=$(BUILD) sta -no_init -no_splash -exit flow/synth_timing.tcl > $(BUILD)/synth/sta.log
	@cat $@

synth: $(SYNTH_NETLIST) $(BUILD)/synth/timing_summary.txt

# floorplan and placement
ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
else
floorplan place:
	@echo "flow/pnr.mk is missing, so $@ cannot run" >&2
	@exit 1
endif

# clock tree, routing, finishing, views, kit update, its ECO and own checks
include flow/backend.mk
include flow/finish.mk
include flow/kit_update.mk
include flow/eco.mk
include flow/checks.mk

# testbench
ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
bench:
	@echo "tb/bench.mk is missing, so the testbench cannot run" >&2
	@exit 1
endif

# protocol models
model:
	$(MAKE) -C formal model

proof:
	$(MAKE) -C formal proof

# sign-off
EARLY_DATABASE ?= $(BUILD)/3_place.odb

early: $(EARLY_DATABASE)
	signoff run signoff/$(DESIGN).toml --early $(EARLY_DATABASE)

ci-flow: synth place

# hand-off views of both levels
.PHONY: handoff

handoff: views eco-views

# Both levels are rebuilt to GDS with their views, and each gets the sign-off
# command and the own checks. Every step runs even when an earlier one fails,
# and the target fails when any of them does. The frozen level is built
# first, since the ECO starts from its database; then the two levels go on
# side by side (make -j2): the frozen level's sign-off run and checks while
# the ECO level is built, and the ECO level's own after it. The clock-tree
# and SRAM-slew checks of each level take that level's own sign-off
# parasitics when they are newer than its database, so each level's sign-off
# run comes before its own checks. `make release` does the same and runs the
# command with --release on each level as well (build/signoff_release/NAME).
SIGNOFF_MISSES := build/signoff_misses.txt
SIGNOFF_RELEASE ?= 0
# cores for each sign-off run (the command's own default when empty)
SIGNOFF_JOBS ?=

# The command exits 0 on SIGNOFF OPEN as well, so its last line is read:
# only SIGNOFF PASS counts as signed off. Arguments: configuration name,
# log name, further options.
define signoff_verdict
signoff run signoff/$(1).toml $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(3) > build/signoff_run_$(2).log 2>&1; status=$$?; tail -n 25 build/signoff_run_$(2).log; \
if [ $$status -ne 0 ] || ! tail -n 1 build/signoff_run_$(2).log | grep -q '^SIGNOFF PASS'; then \
  echo "$(2): signoff run ($$(tail -n 1 build/signoff_run_$(2).log))" >> $(SIGNOFF_MISSES); fi
endef

# With SIGNOFF_RELEASE=1 the run with --release goes side by side with the
# level's plain run, since each is about 21 minutes (signoff-9), most of it
# the DRC; its output is shown after the plain run's. Argument: configuration
# name.
define signoff_runs
if [ "$(SIGNOFF_RELEASE)" = 1 ]; then { $(call signoff_verdict,$(1),$(1)_release,--release --out build/signoff_release/$(1)); } \
  > build/signoff_release_$(1).out 2>&1 & fi; \
$(call signoff_verdict,$(1),$(1)); wait; \
if [ "$(SIGNOFF_RELEASE)" = 1 ]; then cat build/signoff_release_$(1).out; fi
endef

.PHONY: release signoff-frozen-level signoff-eco-level

signoff:
	@mkdir -p build && rm -f $(SIGNOFF_MISSES)
	$(MAKE) finish views || echo "$(DESIGN): build and views" >> $(SIGNOFF_MISSES)
	$(MAKE) -j2 --output-sync=target signoff-frozen-level signoff-eco-level
	@if [ -s $(SIGNOFF_MISSES) ]; then echo "make signoff failed in:"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "make signoff: every level built, and the sign-off command and the own checks passed on each"

release:
	$(MAKE) signoff SIGNOFF_RELEASE=1

# One branch a level; neither fails, so that the other goes on, and each
# writes what failed to $(SIGNOFF_MISSES).
signoff-frozen-level:
	@$(call signoff_runs,$(DESIGN))
	$(MAKE) checks || echo "$(DESIGN): own checks" >> $(SIGNOFF_MISSES)

signoff-eco-level:
	$(MAKE) eco-views || echo "$(ECO_DESIGN): build and views" >> $(SIGNOFF_MISSES)
	$(MAKE) eco-counts || echo "$(ECO_DESIGN): banned and changed instances" >> $(SIGNOFF_MISSES)
	@$(call signoff_runs,$(ECO_DESIGN))
	$(MAKE) eco-checks || echo "$(ECO_DESIGN): own checks" >> $(SIGNOFF_MISSES)
