BUILD ?= build
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk

LANES ?= 6
RTL_FILES ?= $(shell python3 scripts/rtl_files.py)
SIGNOFF ?= signoff
CI_CHECKS ?= lock,design,bench,mutants,coverage

SYNTH := $(BUILD)/synth
PLACE := $(BUILD)/place
CHECKS := $(BUILD)/checks

.PHONY: synth floorplan place cts route gds views check-release check-release-bad check-views check-views-bad check-top-access check-top-access-bad check-log-bad check-bench-bad check-clock-slew check-clock-slew-bad drc-draws signoff feed-points check-feed-points check-floorplan check-floorplan-bad check-scan check-reset signoff-checks ci-flow ci \
    picture mutant-proofs short-reset FORCE
.DELETE_ON_ERROR:

# INPUT STAMPS
# A stage runs again when the content of its inputs or settings changes, never for a date alone: its stamp,
# a list of hashes, is rewritten only when that list differs. Each make writes its own temporary list, since two
# makes in one build folder once removed each other's and stopped.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { echo '$(2)'; sha256sum $(1); } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) constraints/func.sdc tools/synth.tcl,LANES=$(LANES))

$(SYNTH)/cli_rsrp.v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	$(call synthesize,$(SYNTH))

synth: $(SYNTH)/cli_rsrp.v

# LAYOUT STAGES
# Each stage reads the one before as a database and writes its own database and DEF. REGIONS=0 places
# without the fences of the floorplan's regions.
LAYOUT_COMMON := flow/setup.tcl flow/outline.tcl constraints/func.sdc $(SESSION_FILES)
REGIONS ?= 1
export REGIONS

define layout_stage
$(PLACE)/$(1).sha: $(3) FORCE
	$$(call stamp,$(LAYOUT_COMMON) flow/$(2).tcl $(4) $(3),$(5))

$(PLACE)/$(1).odb: $(PLACE)/$(1).sha
	$$(call layout,$(PLACE),$(1),$(2),$(3))
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH)/cli_rsrp.v))
$(eval $(call layout_stage,2_macros,macros,$(PLACE)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,pins,$(PLACE)/2_macros.odb,flow/pin_places.tsv))
$(eval $(call layout_stage,4_taps,taps,$(PLACE)/3_pins.odb))
$(eval $(call layout_stage,5_grid,power_grid,$(PLACE)/4_taps.odb))
$(eval $(call layout_stage,6_scan,scan_swap,$(PLACE)/5_grid.odb))
$(eval $(call layout_stage,7_global,global_place,$(PLACE)/6_scan.odb,flow/regions.tcl flow/region_boxes.tcl,REGIONS=$(REGIONS)))
$(eval $(call layout_stage,8_stitch,scan_stitch,$(PLACE)/7_global.odb))
$(eval $(call layout_stage,8b_spares,spares,$(PLACE)/8_stitch.odb,flow/region_boxes.tcl))
$(eval $(call layout_stage,9_placed,detail_place,$(PLACE)/8b_spares.odb))

floorplan: $(PLACE)/5_grid.odb

$(PLACE)/timing_ss.txt: $(PLACE)/9_placed.odb flow/report_timing.tcl
	$(call report_layout,$(PLACE),$(PLACE)/9_placed.odb,report_timing,SS)

$(PLACE)/timing_ff.txt: $(PLACE)/9_placed.odb flow/report_timing.tcl
	$(call report_layout,$(PLACE),$(PLACE)/9_placed.odb,report_timing,FF)

place: $(PLACE)/timing_ss.txt $(PLACE)/timing_ff.txt
	@for report in $^; do echo $$report; head -4 $$report; done

# CLOCK TREE
# Trees, port budgets from the built tree, and setup and hold repair at both corners, from the placed stage.
$(eval $(call layout_stage,10_cts,clock_tree,$(PLACE)/9_placed.odb,flow/corners.tcl flow/clock_pins.tcl))

$(PLACE)/timing_cts.txt: $(PLACE)/10_cts.odb flow/corners.tcl flow/report_clock_tree.tcl flow/region_boxes.tcl flow/clock_pins.tcl
	$(call report_layout,$(PLACE),$(PLACE)/10_cts.odb,report_clock_tree,SS)

cts: $(PLACE)/timing_cts.txt
	@grep -E '^(SS|FF) |^(clk|hclk) |^clock slew|^hold cells' $<

# ROUTING
# Global route with repair on its wires, then fill and the detailed route on M2 to M7.
$(eval $(call layout_stage,11_guides,global_route,$(PLACE)/10_cts.odb,flow/corners.tcl))
$(eval $(call layout_stage,12_route,detail_route,$(PLACE)/11_guides.odb,flow/corners.tcl))

# EXTRACTION
# A routed stage's parasitics, extracted by OpenROAD from its DEF with the rules and via resistances that
# sign-off uses. The routed repair and the routed reports read them.
$(PLACE)/%.spef: $(PLACE)/%.odb flow/extract.tcl
	DEF=$(PLACE)/$*.def SPEF=$@ $(PIN) openroad -threads $(THREADS) -no_splash -exit flow/extract.tcl \
	    > $(PLACE)/$*_extract.log 2>&1 || { tail -20 $(PLACE)/$*_extract.log; exit 1; }

# ROUTED REPAIR
# Setup and hold on extracted parasitics, then the touched nets are routed again.
$(eval $(call layout_stage,13_eco,eco,$(PLACE)/12_route.odb,flow/corners.tcl $(PLACE)/12_route.spef))
$(PLACE)/13_eco.sha: $(PLACE)/12_route.spef

$(PLACE)/timing_route_%.txt: $(PLACE)/13_eco.odb $(PLACE)/13_eco.spef flow/report_route.tcl flow/clock_pins.tcl $(SESSION_FILES)
	$(call report_layout,$(PLACE),$(PLACE)/13_eco.odb,report_route,$(shell echo $* | tr a-z A-Z))

route: $(PLACE)/timing_route_ss.txt $(PLACE)/timing_route_tt.txt $(PLACE)/timing_route_ff.txt
	@grep -E '^(routed|repaired) ' $(PLACE)/11_guides.log $(PLACE)/13_eco.log
	@grep -h -E '^(SS|TT|FF) ' $^

# GDS
# The routed database streamed with the kit's cell layouts. The SRAMs have none and stay empty cells.
FINAL := $(BUILD)/final
$(FINAL)/cli_rsrp.gds: $(PLACE)/13_eco.odb scripts/def_to_gds.py
	@mkdir -p $(FINAL)
	python3 scripts/def_to_gds.py $(PLACE)/13_eco.def $@ > $(FINAL)/gds.log 2>&1 || { tail -20 $(FINAL)/gds.log; exit 1; }

gds: $(FINAL)/cli_rsrp.gds

# HAND-OFF VIEWS
# A timing model and the SPEF for each corner, each in a session of its own, from the routed database. The SS
# session also writes the abstract, the netlist without fill, decap and tap cells, and the constraints of both
# modes. The writers' models and abstract land in raw/, and scripts turn the resets into asynchronous pins
# and cut the abstract's obstructions back to the L and away from the pins. The top's constraints for the
# models ship beside them.
VIEWS := $(BUILD)/views
# The routed stage they come from, which the view and clock slew checks read too.
ROUTED_STAGE := $(PLACE)/13_eco
ROUTED_GDS := $(FINAL)/cli_rsrp.gds
VIEW_INPUTS := $(ROUTED_STAGE).odb $(ROUTED_STAGE).spef flow/setup.tcl flow/write_views.tcl constraints/func.sdc constraints/shift.sdc

$(VIEWS)/cli_rsrp_%.lib $(VIEWS)/cli_rsrp_%.spef: $(VIEW_INPUTS) scripts/model_resets.py
	@mkdir -p $(VIEWS)
	$(call report_layout,$(VIEWS),$(ROUTED_STAGE).odb,write_views,$(shell echo $* | tr a-z A-Z))
	python3 scripts/model_resets.py $(VIEWS)/raw/cli_rsrp_$*.lib $(VIEWS)/raw/cli_rsrp_$*_resets.tsv $(VIEWS)/cli_rsrp_$*.lib

$(VIEWS)/cli_rsrp.v $(VIEWS)/cli_rsrp.sdc $(VIEWS)/cli_rsrp_shift.sdc: $(VIEWS)/cli_rsrp_ss.lib ;

$(VIEWS)/cli_rsrp.lef: $(VIEWS)/cli_rsrp_ss.lib scripts/abstract_outline.py
	python3 scripts/abstract_outline.py --lef $(VIEWS)/raw/cli_rsrp.lef --def $(ROUTED_STAGE).def \
	    --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --out $@

$(VIEWS)/cli_rsrp_top.sdc: constraints/cli_rsrp_top.sdc
	@mkdir -p $(VIEWS)
	cp $< $@

views: $(foreach corner,ss tt ff,$(VIEWS)/cli_rsrp_$(corner).lib $(VIEWS)/cli_rsrp_$(corner).spef) \
    $(VIEWS)/cli_rsrp.lef $(VIEWS)/cli_rsrp.v $(VIEWS)/cli_rsrp.sdc $(VIEWS)/cli_rsrp_shift.sdc $(VIEWS)/cli_rsrp_top.sdc \
    $(VIEWS)/cli_rsrp_routed.def.gz $(ROUTED_GDS)

# RELEASED DATABASE
# A metal-only change starts from the routed DEF of the release build, which ships compressed with the views.
# Routed databases stay out of the repository, so the SHA-256 of the released DEF and GDS are kept in runs/, and
# check-release compares a build with them. Against the hashes of release 1.1 it must fail on both files.
RELEASE_HASHES ?= runs/release_1_4.sha256

$(VIEWS)/cli_rsrp_routed.def.gz: $(ROUTED_STAGE).odb
	@mkdir -p $(VIEWS)
	gzip -n -9 -c $(ROUTED_STAGE).def > $@

check-release: $(PLACE)/13_eco.odb $(FINAL)/cli_rsrp.gds
	cd $(BUILD) && sha256sum --strict -c $(abspath $(RELEASE_HASHES))

check-release-bad: $(PLACE)/13_eco.odb $(FINAL)/cli_rsrp.gds
	@mkdir -p $(CHECKS)
	! (cd $(BUILD) && sha256sum --strict -c $(abspath runs/release_1_1.sha256)) > $(CHECKS)/release_bad.txt 2>&1
	cat $(CHECKS)/release_bad.txt
	test $$(grep -c ': FAILED$$' $(CHECKS)/release_bad.txt) -eq 2

# VIEW CHECK
# Each corner's model with the top's constraints and the abstract, read back alone, against flat timing of the
# final netlist on the same SPEF and against the routed DEF. Each damaged copy in tests/cases must fail for
# the reason given beside it.
$(CHECKS)/views_flat_%.tsv: $(VIEWS)/cli_rsrp_%.spef $(VIEWS)/cli_rsrp.v constraints/func.sdc scripts/check_views.tcl
	@mkdir -p $(CHECKS)
	FLAT=1 CORNER=$(shell echo $* | tr a-z A-Z) VIEWS=$(VIEWS) TABLE=$@ $(PIN) sta -threads $(THREADS) -no_splash -exit \
	    scripts/check_views.tcl > $(CHECKS)/views_flat_$*.log 2>&1 || { tail -20 $(CHECKS)/views_flat_$*.log; exit 1; }

check-views: views $(foreach corner,ss tt ff,$(CHECKS)/views_flat_$(corner).tsv)
	status=0; \
	for corner in SS TT FF; do \
	    table=$(CHECKS)/views_flat_$$(echo $$corner | tr A-Z a-z).tsv; \
	    CORNER=$$corner VIEWS=$(VIEWS) TABLE=$$table DEF=$(ROUTED_STAGE).def CHECK_DIR=$(CHECKS) $(PIN) openroad \
	        -threads $(THREADS) -no_splash -exit scripts/check_views.tcl > $(CHECKS)/views_$$corner.txt 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE)' $(CHECKS)/views_$$corner.txt | sed "s/^/$$corner /"; \
	    grep -q '^PASS model_timing' $(CHECKS)/views_$$corner.txt || status=1; \
	done; \
	test $$status -eq 0

# $(call view_case,CASE,REASON): the SS check on the damaged copy that tests/cases/CASE.tcl makes, which must
# fail with a line that matches REASON.
view_case = mkdir -p $(CHECKS)/$(1); \
	CORNER=SS VIEWS=$(VIEWS) TABLE=$(CHECKS)/views_flat_ss.tsv DEF=$(ROUTED_STAGE).def CHECK_DIR=$(CHECKS)/$(1) \
	    DAMAGE=tests/cases/$(1).tcl $(PIN) openroad -threads $(THREADS) -no_splash -exit scripts/check_views.tcl \
	    > $(CHECKS)/$(1).txt 2>&1 && { echo "$(1): the check passed"; exit 1; }; \
	grep -E '^FAIL' $(CHECKS)/$(1).txt | sed "s/^/$(1) /"; \
	grep -q -E '$(2)' $(CHECKS)/$(1).txt || { echo "$(1): no failure for its reason"; exit 1; }

check-views-bad: views $(CHECKS)/views_flat_ss.tsv
	@$(call view_case,views_bad,^FAIL model_pins: .*tone_data\[7\])
	@$(call view_case,views_bad_reset,^FAIL model_timing: .*(rst_n|hresetn) none (rise|fall) max \+)
	@$(call view_case,views_bad_derate,^FAIL model_timing: .*optimistic by at most ([1-9][0-9]+|[2-9])\.)
	@$(call view_case,views_bad_notch,^FAIL abstract_notch: .*M3)
	@$(call view_case,views_bad_pin_missing,^FAIL abstract_pins: .*missing 1 .*rpt_data\[5\])
	@$(call view_case,views_bad_pin_moved,^FAIL abstract_shapes: .*tone_data\[0\])
	@$(call view_case,views_bad_supply,^FAIL abstract_supply: .*VSS missing)
	@$(call view_case,views_bad_access,^FAIL abstract_access: ([0-9]+) of \1 pins)

# PIN ACCESS AT A TOP
# A trial top routes every signal pin of the abstract: one BUFx2 for each pin just outside the edge that the pin
# faces (in the notch for the tone pins) on a net with it, M2 to M7, in a die that leaves 10.8 um around the
# block. The block is routed alone in each of the four orientations that the integration notes allow, and as
# four copies around a shared pocket. scripts/check_top_access.py traces each net in the routed DEF against the
# LEF shapes, holds each pin's centre to the top's tracks and reads the router's report. The check must fail on
# an abstract with tone_data[5] under an M4 obstruction, on a routed top with the wiring of rpt_data[5] taken
# out, and on a routed MY top whose DEF names the block R0. Not part of CI or sign-off; each route takes a few
# seconds on four threads.
TOP_ACCESS := $(BUILD)/top_access
TOP_ACCESS_LEFS := --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
    --cells $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Each top lists its copies as instance, orientation and origin (lower-left corner in um). Origins on the
# 10.8 um grid put R0 pins on the M4 and M5 tracks. A mirrored copy's pins lie 0.018 um (MY, in x) or 0.024 um
# (MX, in y) past a multiple of 0.048 um from its origin in place of 0.012 um, so its origin sits 0.006 um west
# or 0.012 um south of the grid. In the four-copy top the north copies abut the south ones. The east copies
# stand 3.036 um off the west ones: abutted, their pins would miss the tracks by 0.012 um, and a gap below 3 um
# breaks the Pad spacing between the two copies' obstructions.
TOP_ACCESS_TOPS := r0 my mx r180 four
top_access_r0 := u_block R0 10.8 10.8
top_access_my := u_block MY 10.794 10.8
top_access_mx := u_block MX 10.8 10.788
top_access_r180 := u_block R180 10.794 10.788
top_access_four := u_sw R0 10.8 10.8 u_se MY 177.402 10.8 u_nw MX 10.8 180.9 u_ne R180 177.402 180.9

# $(call top_access_route,FOLDER,ABSTRACT,COPIES): the trial top with ABSTRACT and COPIES (one R0 copy at
# (10.8, 10.8) um when empty), routed in FOLDER.
top_access_route = mkdir -p $(1); rm -f $(1)/top_access.def $(1)/top_access_drc.rpt; \
    $(call router_session,$(1),top_access,scripts/top_access.tcl,ABSTRACT=$(2) OUT_DIR=$(1) \
    $(if $(3),BLOCKS='$(3)'))

# $(call top_access_check,FOLDER,ABSTRACT,OPTIONS,NAME): the check on the routed top in FOLDER, its lines in
# FOLDER/NAME.txt (check.txt when NAME is empty).
top_access_check = python3 scripts/check_top_access.py --def $(1)/top_access.def --abstract $(2) \
    --report $(1)/top_access_drc.rpt $(TOP_ACCESS_LEFS) $(3) > $(1)/$(or $(4),check).txt

# $(call top_access_top,TOP,ABSTRACT): the route of one top in $(TOP_ACCESS)/TOP and the check of each copy in it,
# the lines shown with the top's and the copy's names. A failed route stops the recipe, a failed check sets
# status.
top_access_top = $(call top_access_route,$(TOP_ACCESS)/$(1),$(2),$(top_access_$(1))) || exit 1; \
    $(foreach copy,$(filter u_%,$(top_access_$(1))), \
    $(call top_access_check,$(TOP_ACCESS)/$(1),$(2),--block $(copy) --table $(TOP_ACCESS)/$(1)/pins_$(copy).tsv,check_$(copy)); \
    result=$$?; \
    sed 's/^/$(1) $(copy) /' $(TOP_ACCESS)/$(1)/check_$(copy).txt; \
    test $$result -eq 0 && grep -q '^top access: PASS$$' $(TOP_ACCESS)/$(1)/check_$(copy).txt || status=1;)

# $(call top_access_case,CASE,ABSTRACT,REASON): the check on the bad input in $(TOP_ACCESS)/CASE, which must fail
# with a line that matches REASON.
top_access_case = $(call top_access_check,$(TOP_ACCESS)/$(1),$(2)) && { echo "$(1): the check passed"; exit 1; }; \
    grep -E '^FAIL' $(TOP_ACCESS)/$(1)/check.txt | sed 's/^/$(1) /'; \
    grep -q -E '$(3)' $(TOP_ACCESS)/$(1)/check.txt || { echo "$(1): no failure for its reason"; exit 1; }

check-top-access: private THREADS := 4
check-top-access: $(VIEWS)/cli_rsrp.lef
	@status=0; $(foreach top,$(TOP_ACCESS_TOPS),$(call top_access_top,$(top),$<)) exit $$status

check-top-access-bad: private THREADS := 4
check-top-access-bad: $(VIEWS)/cli_rsrp.lef
	@mkdir -p $(TOP_ACCESS)/covered $(TOP_ACCESS)/unrouted
	sed -f tests/cases/top_access_covered.sed $< > $(TOP_ACCESS)/covered/cli_rsrp.lef
	@$(call top_access_route,$(TOP_ACCESS)/covered,$(TOP_ACCESS)/covered/cli_rsrp.lef)
	@$(call top_access_case,covered,$(TOP_ACCESS)/covered/cli_rsrp.lef,^FAIL shorts: 1 of .*; tone_data\[5\] on M4 with obstruction)
	sed -f tests/cases/top_access_unrouted.sed $(TOP_ACCESS)/covered/top_access.def > $(TOP_ACCESS)/unrouted/top_access.def
	cp $(TOP_ACCESS)/covered/top_access_drc.rpt $(TOP_ACCESS)/unrouted/
	@$(call top_access_case,unrouted,$<,^FAIL wiring: 225 of 226 .*; no wire: rpt_data\[5\]$$)
	@$(call top_access_route,$(TOP_ACCESS)/turned,$<,$(top_access_my))
	sed -i -f tests/cases/top_access_turned.sed $(TOP_ACCESS)/turned/top_access.def
	@$(call top_access_case,turned,$<,^FAIL tracks: 102 of 226 .*M5, 0.006 um off)
	@grep -q -E '^FAIL wiring: 0 of 226 ' $(TOP_ACCESS)/turned/check.txt || { echo "turned: wiring not failed"; exit 1; }

# The log check that every synthesis and router step passes must fail on a bad log of each kind it looks for.
check-log-bad:
	@$(call log_cases,$(CHECKS)/log_cases)

# BENCH ON BAD RTL
# Bench tests that must fail on a copy of the RTL with a patch from tests/bench, each with the named checks among
# its errors: release 1.3's commit decision and status read, a COMMIT write answered with ERROR that still
# starts a second copy, which the single-copy check must see, and a bench that withdraws a held tone, which its
# own check of the tone source's holding rule must see. A patch that changes only a comment must fail the case,
# since the bench passes it.
# $(call bench_case,NAME,TEST): the bench's TEST on the RTL and bench patched by tests/bench/NAME.diff.
# The expected error patterns follow as --expect options.
bench_case = python3 scripts/bench_case.py --patch tests/bench/$(1).diff --test $(2) --seed 8 \
    --out-dir $(CHECKS)/bench_cases/$(1)

check-bench-bad:
	@mkdir -p $(CHECKS)/bench_cases
	$(call bench_case,commit_busy_late,commit_pipeline) \
	    --expect 'RES_CFG0 write in the data phase .*OKAY with 0 wait states' \
	    --expect '^pending configuration after a RES_CFG0 write'
	$(call bench_case,commit_replay,commit_pipeline) \
	    --expect '^COMMIT write in the data phase of a COMMIT write: STATUS long after the copy'
	$(call bench_case,status_unmasked,reset_reads) \
	    --expect 'STATUS read [0-9]+ .first cycle of STATUS.3.* must read 0' \
	    --expect 'SYMBOLS read [0-9]+ .first cycle of STATUS.3.* must read 0'
	$(call bench_case,tone_withdrawn,held) \
	    --expect '^tone withdrawn or changed before it transferred'
	! $(call bench_case,comment_only,commit_pipeline) --expect . > $(CHECKS)/bench_cases/comment_only.txt
	grep '^bench case comment_only: FAIL (the bench passed the bad input' $(CHECKS)/bench_cases/comment_only.txt

# CLOCK TREE SLEW
# The slew at every pin of both clock networks, at SS, TT and FF in both modes, on the final netlist and its
# extracted SPEF, against the clock-path transition limit of the mode's constraints. Each run must pass for
# both clocks. Two damaged runs at SS in functional mode must fail and name the pin: a limit below the worst
# pin, and the profile SRAM's clock buffer swapped for the smallest buffer.
CLOCK_SLEW_RUNS := $(foreach corner,SS TT FF,$(foreach mode,func shift,$(corner)_$(mode)))
CLOCK_SLEW_INPUTS := $(ROUTED_STAGE).spef scripts/check_clock_slew.tcl flow/clock_pins.tcl constraints/func.sdc constraints/shift.sdc

clock_slew_run = CORNER=$(1) MODE=$(2) TABLE=$(3) NETLIST=$(ROUTED_STAGE).v SPEF=$(ROUTED_STAGE).spef $(PIN) sta -no_splash -exit \
    scripts/check_clock_slew.tcl

$(CHECKS)/clock_slew_%.txt: $(CLOCK_SLEW_INPUTS)
	@mkdir -p $(CHECKS)
	$(call clock_slew_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(CHECKS)/clock_slew_$*.tsv) \
	    > $@.log 2>&1; echo "exit $$?" >> $@.log
	grep -E '^(PASS|FAIL|OVER|worst|arrival|exit)' $@.log > $@

check-clock-slew: $(foreach run,$(CLOCK_SLEW_RUNS),$(CHECKS)/clock_slew_$(run).txt)
	@status=0; for run in $(CLOCK_SLEW_RUNS); do \
	    grep -E '^(PASS|FAIL)' $(CHECKS)/clock_slew_$$run.txt; \
	    test $$(grep -c '^PASS clock_slew' $(CHECKS)/clock_slew_$$run.txt) -eq 2 || status=1; \
	    grep -q '^exit 0' $(CHECKS)/clock_slew_$$run.txt || status=1; \
	done; test $$status -eq 0

check-clock-slew-bad: $(CLOCK_SLEW_INPUTS) tests/cases/clock_slew_weak_branch.tcl
	@mkdir -p $(CHECKS)
	! env LIMIT=40 $(call clock_slew_run,SS,func,$(CHECKS)/clock_slew_low_limit.tsv) > $(CHECKS)/clock_slew_low_limit.txt 2>&1
	grep -E '^FAIL clock_slew SS func clk: [0-9]+ pins over 40 ps, worst [0-9.]+ ps at \S+' $(CHECKS)/clock_slew_low_limit.txt
	! env DAMAGE=tests/cases/clock_slew_weak_branch.tcl $(call clock_slew_run,SS,func,$(CHECKS)/clock_slew_weak_branch.tsv) \
	    > $(CHECKS)/clock_slew_weak_branch.txt 2>&1
	grep -E '^FAIL clock_slew SS func clk' $(CHECKS)/clock_slew_weak_branch.txt
	grep -E '^OVER SS func clk [0-9.]+ ps at u_profile_store.u_sram.u_macro/clk ' $(CHECKS)/clock_slew_weak_branch.txt

# DRC DRAWS
# The deck runs on 62 of the die's 306 windows a draw, and favours windows with more layout, so the draws follow
# the layout a little. On the release 1.2 GDS, the first 21 seeds of the release 1.1 list were drawn, and a
# greedy cover of the windows that 86 probed draws placed gave the rest: 14 more seeds of that list and six new
# ones (2004 and up). On the release 1.4 GDS those 41 left three windows, and three seeds of 48 probed draws
# (3001 and up, stopped once their clips were written) add them. Each draw runs on the final GDS in a folder of
# its own, and scripts/drc_windows.py counts the windows of the L that these passing draws cover, and fails while
# one is left; one draw alone must fail it.
# Only draws made after the GDS count, so the default draw of an earlier sign-off run is left out. Not part of
# CI: a draw takes about 10 to 15 minutes on 3 or 4 cores.
DRC_SEEDS := 2 4 5 6 7 10 15 18 21 23 24 32 36 37 39 42 43 44 45 48 51 52 78 81 88 89 90 103 104 181 187 201 \
    1011 1019 1111 2004 2011 2014 2024 2027 2037 3003 3017 3040
DRC_CORES ?= 4
DRC_CONFIG := signoff/cli_rsrp.toml
DRC_GDS := $(FINAL)/cli_rsrp.gds
DRC_DIR := $(BUILD)/drc

$(DRC_DIR)/seed%/pass: $(DRC_GDS)
	@mkdir -p $(DRC_DIR)
	$(SIGNOFF) run $(DRC_CONFIG) -j $(DRC_CORES) --only drc --seed $* --out $(DRC_DIR)/seed$* \
	    > $(DRC_DIR)/seed$*.txt 2>&1 || { tail -20 $(DRC_DIR)/seed$*.txt; exit 1; }
	grep -E '^PASS +drc' $(DRC_DIR)/seed$*.txt
	touch $@

drc-draws: $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/pass)
	! python3 scripts/drc_windows.py --jobs $(DRC_CORES) --require-all $(DRC_DIR)/seed4/drc > $(DRC_DIR)/windows_one_draw.txt
	grep '^FAIL' $(DRC_DIR)/windows_one_draw.txt
	python3 scripts/drc_windows.py --jobs $(DRC_CORES) --require-all --json $(DRC_DIR)/windows.json \
	    $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed$(seed)/drc) | tee $(DRC_DIR)/windows.txt; exit $${PIPESTATUS[0]}

# FEED POINTS
# Where the modem's grid lands on the M9 straps, for the IR drop. The committed copy is generated from the
# routed DEF by make feed-points, and sign-off stops if it no longer matches the grid.
$(BUILD)/feed_points.toml: $(PLACE)/13_eco.odb scripts/feed_points.py
	python3 scripts/feed_points.py --def $(PLACE)/13_eco.def --out $@

feed-points: $(BUILD)/feed_points.toml
	python3 scripts/feed_points.py --def $(PLACE)/13_eco.def --out signoff/feed_points.toml

check-feed-points: $(BUILD)/feed_points.toml
	tail -n +2 $< | cmp -s - <(tail -n +2 signoff/feed_points.toml) || \
	    { echo "signoff/feed_points.toml does not match the grid: run make feed-points"; exit 1; }

# SPARE CELLS
# The spares of the final layout against the list that the spare stage wrote: the same cells in place and
# FIXED, every input on a tie net of its own cluster, every output unread, the flops on their own clock with no
# gate, and a spare of each class within 45 um of every logic cell, and a flop of its own clock within 45 um of
# every register. Each bad input must fail for the reason given beside it. Damaged copies of the DEF are removed
# once they have failed.
.PHONY: check-spares check-spares-bad spare-list check-spare-list check-slvt
spare_check = python3 scripts/check_spares.py --def $(1) --list $(2) $(3)

check-spares: $(PLACE)/13_eco.odb scripts/check_spares.py
	@mkdir -p $(CHECKS)
	@$(call spare_check,$(PLACE)/13_eco.def,$(PLACE)/spares.tsv) > $(CHECKS)/spares.txt; status=$$?; \
	    cat $(CHECKS)/spares.txt; test $$status -eq 0 && grep -q '^spare check: PASS$$' $(CHECKS)/spares.txt

# $(call spare_bad,NAME,DEF,LIST,REASON,OPTIONS): the check on a bad input, which must fail with a line that
# matches REASON.
spare_bad = $(call spare_check,$(2),$(3),$(5)) > $(CHECKS)/spares_$(1).txt && { echo "spares_$(1): the check passed"; exit 1; }; \
	grep -E '^FAIL' $(CHECKS)/spares_$(1).txt | sed 's/^/$(1) /'; \
	grep -q -E '$(4)' $(CHECKS)/spares_$(1).txt || { echo "spares_$(1): no failure for its reason"; exit 1; }

# $(call spare_damaged,NAME,DAMAGE,REASON): the same on the final DEF damaged by scripts/spare_damage.py.
spare_damaged = python3 scripts/spare_damage.py --def $(PLACE)/13_eco.def --out $(CHECKS)/spares_$(1).def $(2) || exit 1; \
	$(call spare_bad,$(1),$(CHECKS)/spares_$(1).def,$(PLACE)/spares.tsv,$(3)); \
	rm $(CHECKS)/spares_$(1).def

check-spares-bad: $(PLACE)/13_eco.odb scripts/check_spares.py scripts/spare_damage.py
	@mkdir -p $(CHECKS)
	@$(call spare_damaged,removed,remove spare_regen1_buf_0,^FAIL cells: .*spare_regen1_buf_0 missing)
	@$(call spare_damaged,output_read,connect spare_lanes2_inv_3 Y,^FAIL outputs: .*spare_lanes2_inv_3 Y is on net \S+ with [0-9]+ more)
	@$(call spare_damaged,tie_cluster,move spare_peak0_flop_2 D spare_peak1_low0,^FAIL ties: .*spare_peak0_flop_2 D is on net spare_peak1_low0. listed spare_peak0_low[0-9]+)
	@$(call spare_damaged,tie_functional,move spare_seq0_inv_0 A,^FAIL ties: .*spare_seq0_inv_0 A is on net \S+. listed spare_seq0_low[0-9]+)
	@$(call spare_damaged,moved,shift spare_hub0_flop_1,^FAIL cells: .*spare_hub0_flop_1 at \([0-9.]+. [0-9.]+\). listed)
	@$(call spare_damaged,gated,move spare_bus0_flop_0 CLK --net-of u_config_regs.u_active_gate.u_icg GCLK,^FAIL flop_clocks: .*spare_bus0_flop_0: clock gate)
	@$(call spare_damaged,unparsed,break spare_bus0_low0,^FAIL def: .*unparsed connection in net spare_bus0_low0)
	@$(call spare_bad,far,$(PLACE)/13_eco.def,$(PLACE)/spares.tsv,^FAIL reach_flop: .* [1-9][0-9]* of [0-9]+ logic cells over 30 um,--bound-um 30)
	@$(call spare_bad,missing_def,$(CHECKS)/spares_missing.def,$(PLACE)/spares.tsv,^FAIL def: cannot read)
	@grep -v '^spare_' $(PLACE)/spares.tsv > $(CHECKS)/spares_empty.tsv; \
	    $(call spare_bad,empty_list,$(PLACE)/13_eco.def,$(CHECKS)/spares_empty.tsv,^FAIL list: .*lists no spares)
	@sed '/^name\t/s/\tkind\t/\ttype\t/' $(PLACE)/spares.tsv > $(CHECKS)/spares_header.tsv; \
	    $(call spare_bad,header,$(PLACE)/13_eco.def,$(CHECKS)/spares_header.tsv,^FAIL list: .*header)

# SLVT SHARE
# Of the final DEF's logic cells, counted as the floorplan check counts them at the first placement, against
# the 25% limit. A limit of 1% must fail.
check-slvt: $(PLACE)/13_eco.odb scripts/slvt_share.py
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --def $(PLACE)/13_eco.def | tee $(CHECKS)/slvt_final.txt; exit $${PIPESTATUS[0]}
	! python3 scripts/slvt_share.py --def $(PLACE)/13_eco.def --limit 1 > $(CHECKS)/slvt_low_limit.txt
	grep -E '^slvt share: FAIL \([0-9.]+% of logic cells, limit 1%\)' $(CHECKS)/slvt_low_limit.txt

# The list is committed as doc/spare_cells.tsv, so that a change starts from the spares of the released layout.
# make spare-list renews it, and check-spare-list fails while it differs from the build's.
spare-list: $(PLACE)/9_placed.odb
	{ echo "# Generated by flow/spares.tcl at insertion and copied from the build by make spare-list."; \
	    cat $(PLACE)/spares.tsv; } > doc/spare_cells.tsv

check-spare-list: $(PLACE)/9_placed.odb
	tail -n +2 doc/spare_cells.tsv | cmp -s - $(PLACE)/spares.tsv || \
	    { echo "doc/spare_cells.tsv differs from the build's spare list: run make spare-list"; exit 1; }

# SIGN-OFF
# Every stage from the RTL to the GDS, the whole sign-off run in both modes at SS, TT and FF, then the
# project's own checks on the routed netlist and the hand-off views. The own checks run whatever the verdict, and make fails if any
# part failed. RECORD=1 renews runs/signoff.csv. RELEASE=1 applies the release bars, which compare the figures with
# that record, so the two go in separate runs.
signoff: gds route check-feed-points
	@mkdir -p $(CHECKS)
	status=0; \
	$(SIGNOFF) run signoff/cli_rsrp.toml $(if $(RECORD),--record) $(if $(RELEASE),--release) > $(CHECKS)/signoff_full.txt 2>&1 || status=1; \
	tail -n 80 $(CHECKS)/signoff_full.txt; \
	grep -q -E '^SIGNOFF (PASS|OPEN)' $(CHECKS)/signoff_full.txt || status=1; \
	$(MAKE) check-floorplan check-floorplan-bad || status=1; \
	$(MAKE) check-scan check-reset NETLIST_STAGE=13_eco || status=1; \
	$(MAKE) $(BUILD)/equivalence_routed/pass || status=1; \
	$(MAKE) check-views check-views-bad || status=1; \
	$(MAKE) -j 6 check-clock-slew check-clock-slew-bad || status=1; \
	$(MAKE) check-spares check-spares-bad check-spare-list check-slvt || status=1; \
	test $$status -eq 0

# CHECKS
# The floorplan and scan check, on the first legal placement after stitching, and on damaged copies of it,
# which must fail: one with a macro, a pin and a chain out of place, one on the outline before freeze, one
# with a functional flop taken out of its chain, the same flop renamed to the spare prefix, a spare flop
# stitched into a chain, and a check that stops with an error after its first two PASS lines.
# $(call floorplan_check,OUTPUT,VARIABLES): the check on the first placement with the environment VARIABLES, its
# PASS and FAIL lines shown. It fails unless the check exits 0 and ends on its last line, so that a check that
# stops part way fails however many lines passed before.
floorplan_check = DEF=$(PLACE)/9_placed.def SCAN_DEF=$(PLACE)/6_scan.def $(2) openroad -no_splash -exit \
    scripts/check_floorplan.tcl > $(1) 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(1); \
    test $$status -eq 0 && test "$$(tail -n 1 $(1))" = 'floorplan check: all passed'

check-floorplan: $(PLACE)/9_placed.odb
	@mkdir -p $(CHECKS)
	@$(call floorplan_check,$(CHECKS)/floorplan.txt)

check-floorplan-bad: $(PLACE)/9_placed.odb
	@mkdir -p $(CHECKS)
	DEF=$(PLACE)/9_placed.def SCAN_DEF=$(PLACE)/6_scan.def DAMAGE=tests/cases/floorplan_bad.tcl openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CHECKS)/floorplan_bad.txt 2>&1 || true
	@grep -E '^FAIL' $(CHECKS)/floorplan_bad.txt
	@grep -q '^FAIL' $(CHECKS)/floorplan_bad.txt
	sed -f tests/cases/floorplan_outline_bad.sed $(PLACE)/9_placed.def > $(CHECKS)/floorplan_outline_bad.def
	DEF=$(CHECKS)/floorplan_outline_bad.def SCAN_DEF=$(PLACE)/6_scan.def openroad -no_splash -exit scripts/check_floorplan.tcl \
	    > $(CHECKS)/floorplan_outline_bad.txt 2>&1 || true
	@grep -E '^FAIL (outline|utilization)' $(CHECKS)/floorplan_outline_bad.txt
	@grep -q '^FAIL utilization' $(CHECKS)/floorplan_outline_bad.txt
	$(call floorplan_damaged,floorplan_chain_gap)
	@grep -q '^FAIL scan_chains: 1 scan flop on no chain (' $(CHECKS)/floorplan_chain_gap.txt
	$(call floorplan_damaged,floorplan_spare_renamed)
	@grep -q '^FAIL scan_chains: spare_[a-z0-9_]* is named as a spare but in use (QN drives' $(CHECKS)/floorplan_spare_renamed.txt
	$(call floorplan_damaged,floorplan_spare_stitched)
	@grep -q '^FAIL scan_chains: chain 15 passes spare flop spare_' $(CHECKS)/floorplan_spare_stitched.txt
	@! { $(call floorplan_check,$(CHECKS)/floorplan_stopped.txt,DAMAGE=tests/cases/floorplan_stopped.tcl); }
	@grep -q '^PASS' $(CHECKS)/floorplan_stopped.txt && ! grep -q '^FAIL' $(CHECKS)/floorplan_stopped.txt

# $(call floorplan_damaged,CASE): the check with tests/cases/CASE.tcl applied, its FAIL lines shown.
floorplan_damaged = DEF=$(PLACE)/9_placed.def SCAN_DEF=$(PLACE)/6_scan.def DAMAGE=tests/cases/$(1).tcl \
    openroad -no_splash -exit scripts/check_floorplan.tcl > $(CHECKS)/$(1).txt 2>&1 || true; grep -E '^FAIL' $(CHECKS)/$(1).txt

# SCAN SHIFT AND RESET
# Shift through every chain of a netlist, and four-state reset on it: the placed one in CI, the routed one at
# sign-off. Each has bad inputs that must fail for the reason given: a chain cut at one scan input, a
# functional flop left outside every chain, a functional flop named as a spare, a spare flop in a chain, and
# the fabric reset never asserted.
NETLIST_STAGE ?= 9_placed
check-scan: $(PLACE)/$(NETLIST_STAGE).odb
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift_sim.py --out-dir $(CHECKS)/scan_shift_$(NETLIST_STAGE) $(PLACE)/$(NETLIST_STAGE).v
	! python3 scripts/scan_shift_sim.py --top scan_case --out-dir $(CHECKS)/scan_cut_si tests/cases/scan_cut_si.v \
	    > $(CHECKS)/scan_cut_si.txt 2>&1
	grep 'scan shift: FAIL (chain 6' $(CHECKS)/scan_cut_si.txt
	$(call scan_case_fails,scan_unchained,scan shift: FAIL (1 scan flop outside every chain))
	$(call scan_case_fails,scan_spare_used,scan shift: FAIL (1 flop named as a spare but in use))
	$(call scan_case_fails,scan_spare_chained,scan shift: FAIL .*chain 15 passes spare flop spare_case_flop_1)

# $(call scan_case_fails,CASE,LINE): the shift check on tests/cases/CASE.v must fail with LINE.
scan_case_fails = ! python3 scripts/scan_shift_sim.py --top scan_case --out-dir $(CHECKS)/$(1) tests/cases/$(1).v \
    > $(CHECKS)/$(1).txt 2>&1 && grep '$(2)' $(CHECKS)/$(1).txt

check-reset: $(PLACE)/$(NETLIST_STAGE).odb
	@mkdir -p $(CHECKS)
	python3 scripts/reset_xcheck.py --netlist $(PLACE)/$(NETLIST_STAGE).v --out-dir $(CHECKS)/reset_$(NETLIST_STAGE)
	! python3 scripts/reset_xcheck.py --netlist $(PLACE)/$(NETLIST_STAGE).v --no-assert hresetn --out-dir $(CHECKS)/reset_bad \
	    > $(CHECKS)/reset_bad.txt 2>&1
	grep 'reset xcheck: FAIL (.*ahb_hrdata unknown' $(CHECKS)/reset_bad.txt

# LAYOUT PICTURES
# The README's floorplan, cells coloured by unit with the SRAMs, the notch and the pin sides marked, and the
# routed layout with its wires for the run records.
picture: $(PLACE)/13_eco.odb scripts/floorplan_cells.tcl scripts/floorplan_picture.py
	DEF=$(PLACE)/13_eco.def TABLE=$(PLACE)/floorplan_cells.tsv openroad -no_splash -exit scripts/floorplan_cells.tcl \
	    > $(PLACE)/floorplan_cells.log 2>&1 || { tail -20 $(PLACE)/floorplan_cells.log; exit 1; }
	python3 scripts/floorplan_picture.py --table $(PLACE)/floorplan_cells.tsv --def-file $(PLACE)/13_eco.def \
	    --image doc/layout.png
	DEF=$(PLACE)/13_eco.def ROUTED=1 IMAGE=runs/layout_routed.png QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	    scripts/layout_picture.tcl > $(PLACE)/picture.log 2>&1 || { tail -20 $(PLACE)/picture.log; exit 1; }

# CONTINUOUS INTEGRATION
# Through global placement, chain stitching, the spare cells and legalization, then the early sign-off run on
# the placed DEF, the floorplan check, the committed spare list against the build's, and equivalence of the
# placed netlist with the RTL.
$(BUILD)/equivalence/pass: $(PLACE)/9_placed.odb
	$(call equivalence,$(BUILD)/equivalence,$(PLACE)/9_placed.v,$(SYNTH)/stages)
	touch $@

$(BUILD)/equivalence_routed/pass: $(PLACE)/13_eco.odb
	$(call equivalence,$(BUILD)/equivalence_routed,$(PLACE)/13_eco.v,$(SYNTH)/stages)
	touch $@

ci-flow: $(PLACE)/9_placed.odb
	$(SIGNOFF) run signoff/cli_rsrp.toml --early $(PLACE)/9_placed.def
	$(MAKE) check-floorplan check-floorplan-bad check-spare-list
	$(MAKE) $(BUILD)/equivalence/pass

# The sign-off command's checks that need no layout, then the flow, then the scan and reset simulations.
signoff-checks:
	@mkdir -p $(CHECKS)
	$(SIGNOFF) run signoff/cli_rsrp.toml --only $(CI_CHECKS) > $(CHECKS)/signoff.txt 2>&1; status=$$?; \
	    cat $(CHECKS)/signoff.txt; test $$status -eq 0 && ! grep -q 'SIGNOFF FAIL' $(CHECKS)/signoff.txt

# MUTANT PROOFS
# Survivors of the mutant draws that no test can reach, each proved equal to the RTL at the ports, and caught
# mutants that the same proofs must find different. The three that pdr left undecided (the reciprocal,
# below_kept and report_below loads of the second draw) are proved instead with lemmas of the unmutated design,
# each strengthened proof beside a bad input that it must not pass. The bound on the regenerated estimate must
# hold for 16-bit tones and fail for 17-bit ones. The report word's proof compares rpt_data only while
# rpt_valid is 1, which the interface allows, and the same mutant compared in every cycle must differ. Not part
# of CI: the set takes about an hour and a half.
MUTANT_PROOFS := queue_pop_guard tone_length_load seq_q_load stage_index_load datapath_gate_open macro_read_reset \
    lane_tone_valid hold_valid_high report_bit7_idle lane_gate_test_inverted
MUTANT_BAD_INPUTS := stage_q_select product_first_inverted hold_valid_early report_bit7_valid \
    report_bit7_idle_unqualified lane_gate_shut
STRENGTHENED_PROOFS := reciprocal_load below_kept_load report_below_load
STRENGTHENED_SECONDS := 400
STRENGTHENED_BAD_INPUTS := reciprocal_load:reciprocal_first_skip below_kept_load:below_kept_start \
    report_below_load:report_below_above

# Four jobs of two linear-algebra threads each: unpinned, every job starts a thread for each core.
REGEN_BOUND := OPENBLAS_NUM_THREADS=2 OMP_NUM_THREADS=2 python3 tests/formal/regen_bound.py --jobs 4

mutant-proofs:
	@mkdir -p $(BUILD)/formal
	@failed=0; for name in $(MUTANT_PROOFS); do \
	    tests/formal/prove_mutant.sh $$name $(BUILD)/formal || failed=1; done; \
	for name in $(MUTANT_BAD_INPUTS); do \
	    tests/formal/prove_mutant.sh $$name $(BUILD)/formal; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "the bad input $$name was not found different"; failed=1; fi; done; \
	for name in $(STRENGTHENED_PROOFS); do \
	    PROOF_SECONDS=$(STRENGTHENED_SECONDS) tests/formal/prove_strengthened.sh $$name $$name \
	        $(BUILD)/formal_strengthened || failed=1; done; \
	for pair in $(STRENGTHENED_BAD_INPUTS); do \
	    PROOF_SECONDS=$(STRENGTHENED_SECONDS) tests/formal/prove_strengthened.sh $${pair%%:*} $${pair##*:} \
	        $(BUILD)/formal_strengthened; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "the bad input $${pair##*:} did not fail"; failed=1; fi; \
	done; \
	$(REGEN_BOUND) | tee $(BUILD)/formal/regen_bound.txt | tail -n 3; \
	grep -q '^PASS' $(BUILD)/formal/regen_bound.txt || failed=1; \
	$(REGEN_BOUND) --tone-bits 17 > $(BUILD)/formal/regen_bound_17.txt; \
	grep '^FAIL' $(BUILD)/formal/regen_bound_17.txt || { echo "the bound held for 17-bit tones"; failed=1; }; \
	exit $$failed

# SHORT COMPUTE RESETS
# rst_n held low over 0 to 34 clk edges, falling at every cycle of a two-resource measurement, each reset
# followed by a commit and a fresh measurement that are compared with a cleanly reset block at the ports, and
# by a profile read before any commit. Lengths of 32 or more must match; shorter ones are reported. A copy of
# the RTL whose datapath clock gate stays shut in reset must fail at lengths of 32 or more. Not part of CI:
# about 8 minutes with three one-thread simulations.
SHORT_RESET := $(BUILD)/short_reset
SHORT_RESET_LENGTHS ?= 0:34
SHORT_RESET_OFFSETS ?= -8:499

short-reset:
	@mkdir -p $(SHORT_RESET)
	! python3 scripts/short_reset.py --sim '$(SIM_SWEEP)' --out-dir $(SHORT_RESET)/gate_shut \
	    --patch tests/short_reset/datapath_gate_shut.diff --lengths 32:33 --offsets 34:37 > $(SHORT_RESET)/gate_shut.txt
	grep -E '^short reset: FAIL \(.*[0-9]+ points of length 32 or more differ' $(SHORT_RESET)/gate_shut.txt
	python3 scripts/short_reset.py --sim '$(SIM_SWEEP)' --out-dir $(SHORT_RESET)/sweep --lengths=$(SHORT_RESET_LENGTHS) \
	    --offsets=$(SHORT_RESET_OFFSETS) | tee $(SHORT_RESET)/sweep.txt; exit $${PIPESTATUS[0]}

ci:
	$(MAKE) check-log-bad check-bench-bad
	$(MAKE) signoff-checks
	$(MAKE) ci-flow
	$(MAKE) check-scan check-reset
