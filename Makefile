BUILD ?= build
export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

LANES ?= 8
RTL_FILES ?= $(shell python3 scripts/rtl_files.py)
SIGNOFF ?= signoff

SYNTH := $(BUILD)/synth
PLACE := $(BUILD)/place
CHECKS := $(BUILD)/checks

.PHONY: synth floorplan place check-floorplan check-floorplan-bad ci-flow FORCE
.DELETE_ON_ERROR:

# INPUT STAMPS
# A stage runs again when the content of its inputs or settings changes, never for a date alone: its stamp,
# a list of hashes, is rewritten only when that list differs.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl,LANES=$(LANES))

$(SYNTH)/cli_rsrp.v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	$(call synthesize,$(SYNTH))

synth: $(SYNTH)/cli_rsrp.v

# LAYOUT STAGES
# Each stage reads the one before as a database and writes its own database and DEF.
LAYOUT_COMMON := flow/setup.tcl flow/outline.tcl constraints/func.sdc

define layout_stage
$(PLACE)/$(1).sha: $(3) FORCE
	$$(call stamp,$(LAYOUT_COMMON) flow/$(2).tcl $(3),)

$(PLACE)/$(1).odb: $(PLACE)/$(1).sha
	$$(call layout,$(PLACE),$(1),$(2),$(3))
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH)/cli_rsrp.v))
$(eval $(call layout_stage,2_macros,macros,$(PLACE)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,pins,$(PLACE)/2_macros.odb))
$(eval $(call layout_stage,4_taps,taps,$(PLACE)/3_pins.odb))
$(eval $(call layout_stage,5_grid,power_grid,$(PLACE)/4_taps.odb))
$(eval $(call layout_stage,6_scan,scan_swap,$(PLACE)/5_grid.odb))
$(eval $(call layout_stage,7_global,global_place,$(PLACE)/6_scan.odb))
$(eval $(call layout_stage,8_stitch,scan_stitch,$(PLACE)/7_global.odb))
$(eval $(call layout_stage,9_placed,detail_place,$(PLACE)/8_stitch.odb))

floorplan: $(PLACE)/5_grid.odb

$(PLACE)/timing.txt: $(PLACE)/9_placed.odb flow/report_timing.tcl
	$(call report_layout,$(PLACE),$(PLACE)/9_placed.odb,report_timing)

place: $(PLACE)/timing.txt
	@head -4 $<

# CHECKS
# The floorplan and scan check, on the first legal placement after stitching and on a damaged copy of it,
# which must fail.
check-floorplan: $(PLACE)/9_placed.odb
	@mkdir -p $(CHECKS)
	DEF=$(PLACE)/9_placed.def SCAN_DEF=$(PLACE)/6_scan.def openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS)/floorplan.txt | \
	    grep -E '^(PASS|FAIL)'
	@! grep -q '^FAIL' $(CHECKS)/floorplan.txt

check-floorplan-bad: $(PLACE)/9_placed.odb
	@mkdir -p $(CHECKS)
	DEF=$(PLACE)/9_placed.def SCAN_DEF=$(PLACE)/6_scan.def DAMAGE=tests/cases/floorplan_bad.tcl openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CHECKS)/floorplan_bad.txt 2>&1 || true
	@grep -E '^FAIL' $(CHECKS)/floorplan_bad.txt
	@grep -q '^FAIL' $(CHECKS)/floorplan_bad.txt

# CONTINUOUS INTEGRATION
# Through global placement, chain stitching and legalization, then the early sign-off run on the placed DEF,
# the floorplan check, and equivalence of the placed netlist with the RTL.
$(BUILD)/equivalence/pass: $(PLACE)/9_placed.odb
	$(call equivalence,$(BUILD)/equivalence,$(PLACE)/9_placed.v,$(SYNTH)/stages)
	touch $@

ci-flow: $(PLACE)/9_placed.odb
	$(SIGNOFF) run signoff/cli_rsrp.toml --early $(PLACE)/9_placed.def
	$(MAKE) check-floorplan check-floorplan-bad
	$(MAKE) $(BUILD)/equivalence/pass
