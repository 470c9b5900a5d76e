# Command lines of the four tools. Every target in the Makefile reaches them through these variables.
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8
PIN ?= taskset -c 0-$(shell expr $(THREADS) - 1)

PLATFORM := $(FLOW_HOME)/platforms/asap7
SLOW_LIBS := $(foreach vt,LVT SLVT,$(foreach name,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(name))) \
    $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib $(PLATFORM)/lib/NLDM/fakeram7_128x64.lib

# $(call synthesize,FOLDER): the netlist, its stages and reports in FOLDER.
synthesize = $(PIN) $(GATESYN) --run-record $(1)/run.json tools/synth.tcl $(1) $(LANES) $(RTL_FILES) \
    > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }; tools/check_log.sh $(1)/synth.log

# Files that every router session reads besides its flow script, for the stages' input stamps.
SESSION_FILES := tools/session.tcl

# $(call layout,FOLDER,STAGE,SCRIPT,INPUT): one layout stage, from a netlist or from the stage before. Each router
# session runs the flow script through session.tcl, which sets the timer as sign-off times.
layout = env STAGE_DIR=$(1) $(if $(filter %.odb,$(4)),STAGE_IN=$(4),NETLIST=$(4)) FLOW_SCRIPT=flow/$(3).tcl $(PIN) \
    $(LAYPNR) -threads $(THREADS) -exit tools/session.tcl > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }; \
    tools/check_log.sh $(1)/$(2).log

# $(call report_layout,FOLDER,INPUT,SCRIPT,CORNER): a report on a saved stage, with functional constraints.
report_layout = env STAGE_DIR=$(1) STAGE_IN=$(2) CORNER=$(4) FUNCTIONAL_TIMING=1 FLOW_SCRIPT=flow/$(3).tcl $(PIN) \
    $(LAYPNR) -threads $(THREADS) -exit tools/session.tcl > $(1)/$(3)_$(4).log 2>&1 || { tail -30 $(1)/$(3)_$(4).log; exit 1; }

# Simulator templates for the scan and reset checks: {top} is the bench, {files} a file list.
SIM ?= $(POPPY) sim --threads 4 --top {top} -f {files}
SIM_GATE ?= $(POPPY) sim -nospecify --threads 4 --top {top} -f {files}
# One thread a run, for sweeps that start several runs side by side (make short-reset).
SIM_SWEEP ?= $(POPPY) sim --threads 1 --top {top} -f {files}

# $(call equivalence,FOLDER,NETLIST,STAGES): the netlist against the RTL, scan held off and its outputs left out.
equivalence = THREADS=$(THREADS) tools/equivalence.sh $(1) $(2) $(3) "$(SLOW_LIBS)" "$(LANES)" "$(RTL_FILES)"

# $(call router_session,FOLDER,NAME,SCRIPT,VARIABLES): a router session on a script from any folder, with the
# environment VARIABLES, logged as FOLDER/NAME.log.
router_session = env $(4) FLOW_SCRIPT=$(3) $(PIN) $(LAYPNR) -threads $(THREADS) -exit tools/session.tcl \
    > $(1)/$(2).log 2>&1 || { tail -30 $(1)/$(2).log; exit 1; }; tools/check_log.sh $(1)/$(2).log

# $(call log_cases,FOLDER): check_log.sh on two made-up logs, a constraint that matches nothing and violations
# that the router leaves out of its report, each of which it must fail.
log_cases = mkdir -p $(1); \
    echo '[WARNING STA-0363] pin u_missing/A not found.' > $(1)/unmatched.log; \
    echo '[WARNING DRT-9916] 67 violation(s) of 2 kind(s) are not counted.' > $(1)/uncounted.log; \
    for case in unmatched uncounted; do \
        if tools/check_log.sh $(1)/$$case.log > /dev/null; then echo "check_log.sh passed $$case.log"; exit 1; fi; \
    done; echo "check_log.sh failed both bad logs"
