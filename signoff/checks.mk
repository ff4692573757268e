# ============================================================================
# checks.mk  Project checks beside the sign-off command
# ============================================================================
include tools/checks_tools.mk

CHECKS        := x_after_reset scan_shift clock_report utilization slvt_share hold_buffers idle_power \
                 lost_edges unit_gates buffer_schedule
CHECKS_BUILD  := $(BUILD_DIR)/checks
CHECK_TIMEOUT ?= 1800
CHECK_RUN      = timeout $(CHECK_TIMEOUT)
CHECK_THREADS ?= 4

$(addprefix check-,$(subst _,-,$(CHECKS))): private NUM_CORES = $(CHECK_THREADS)
$(CHECKS_BUILD)/cases/%: private NUM_CORES = $(CHECK_THREADS)

# The routed database by default. CHECK_STAGE=4_cts judges the clock tree
# before routing, with parasitics estimated from the placement.
CHECK_STAGE   ?= 6_final
CHECK_DB      ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF    ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(RESULTS)/6_final.spef)
CHECK_SDC     := constraints/psw_func.sdc
STITCH_LOG    ?= $(LOGS)/3_1_place_gp_skip_io.log

MODEL_LIBS     = $(sort $(wildcard $(foreach vt,LVT SLVT RVT,$(LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*)))
MACRO_MODELS   = $(sort $(wildcard tb/macros/*.sv))
BENCH_FILES    = $(sort $(wildcard tb/psw_tb*.sv))

# ============================================================================
# Limits
# ============================================================================
# The specification's targets. The outline starts at 62% utilization on the
# floorplan, within the rounding of the core height to groups of eight rows
# (2.16 um, 0.55 points).
UTILIZATION_PCT           := 62
UTILIZATION_TOLERANCE_PCT := 0.6

# The outline was frozen with the RTL at 62.43%. The hash banks' write
# registers and the position buffers' output stages of release 2.1 fill
# it to 64.95% at the start, a miss listed in the specification (section
# 14). The check passes at that figure alone and fails on any other.
UTILIZATION_LISTED_PCT    := 64.95
SLVT_SHARE_PCT        := 35
HOLD_AREA_PCT         := 7
INSERTION_PS          := 380
SKEW_PS               := 60
CLOCK_SLEW_PS         := 100
IDLE_RATIO_PCT        := 15
SRAM_CLOCK_PINS       := 36

# ============================================================================
# Common steps
# ============================================================================
# Each check starts from an empty folder, so no earlier result is read. Its
# steps go on after a failure, and the check's own script then fails on the
# missing or unfinished result.
prepare = rm -rf $(CHECKS_BUILD)/$(1) && mkdir -p $(CHECKS_BUILD)/$(1)

# A check passes only on its own PASS line. A crash or a time-out leaves
# none, and fails. A failure shows the end of the check's log first.
define verdict
	@log=$(CHECKS_BUILD)/$(1)/$(1).log; \
	 line=$$(grep -h "^CHECK $(1) " $$log 2>/dev/null | tail -1); \
	 case "$$line" in \
	    "CHECK $(1) PASS "*|"CHECK $(1) LISTED "*) echo "$$line";; \
	    *) grep -sv "^CHECK \|^\[" $$log | tail -8; echo "$${line:-CHECK $(1) FAIL none $(2)}"; exit 1;; \
	 esac
endef

# Cell models from Liberty, the netlist of the checked database, and a
# figure that the testbench prints
models  = python3 signoff/checks/liberty_models.py $(1)/cell_models.v $(MODEL_LIBS) > $(1)/models.log 2>&1
netlist = STAGE_DB=$(CHECK_DB) NETLIST=$(1)/netlist.v \
          $(CHECK_RUN) $(PNR_CMD) signoff/checks/write_netlist.tcl > $(1)/netlist.log 2>&1
figure  = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(1))

.PHONY: checks $(addprefix check-,$(subst _,-,$(CHECKS)))
checks:
	@failed=0; \
	 for check in $(subst _,-,$(CHECKS)); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check || failed=1; \
	 done; \
	 exit $$failed

# ============================================================================
# Four-state reset
# ============================================================================
X_DIR      = $(CHECKS_BUILD)/x_after_reset
X_TB       = signoff/checks/x_after_reset_tb.sv
X_RTL_DIR ?= rtl
X_RTL      = $(sort $(wildcard $(X_RTL_DIR)/*.sv) $(wildcard tb/cells/*.sv))
X_NETLIST ?= $(SYNTH_NET)

check-x-after-reset:
	@$(call prepare,x_after_reset)
	@$(call models,$(X_DIR)) || true
	@$(CHECK_RUN) $(SIM_CMD) $(SIM_TOP) x_after_reset_tb $(X_TB) $(X_RTL) $(MACRO_MODELS) \
	    > $(X_DIR)/rtl.log 2>&1 || true
	@$(CHECK_RUN) $(SIM_CMD) $(SIM_NETLIST) $(SIM_TOP) x_after_reset_tb $(X_TB) $(X_NETLIST) \
	    $(X_DIR)/cell_models.v $(MACRO_MODELS) > $(X_DIR)/netlist.log 2>&1 || true
	@python3 signoff/checks/x_after_reset.py $(X_DIR)/rtl.log $(X_DIR)/netlist.log > $(X_DIR)/x_after_reset.log 2>&1 || true
	$(call verdict,x_after_reset,0)

# ============================================================================
# Unit clock gates
# ============================================================================
# Every bench run is simulated twice on the RTL, as designed and with the
# enable of every u_gate_unit forced to 1, and the output ports must agree
# at every edge. In the idle run every unit gate must stay closed but for
# the edges of the reset, since a gate held open changes no output. The two simulations of a run go side by side, with one
# thread each, because the simulator's build adds about one more core to
# each and the check must stay within CHECK_THREADS.
UNIT_GATE_DIR      = $(CHECKS_BUILD)/unit_gates
UNIT_GATE_RTL_DIR ?= rtl
UNIT_GATE_RTL      = $(sort $(wildcard $(UNIT_GATE_RTL_DIR)/*.sv) $(wildcard tb/cells/*.sv))
UNIT_GATE_TB       = signoff/checks/unit_gate_trace.sv signoff/checks/unit_gate_probe.sv
UNIT_GATE_RUNS    ?= workload idle index_stall packed_stall config segment repeat reset random random_seed2 cases \
                     masks masks_random
UNIT_GATE_SHARE   ?= workload,idle
UNIT_GATE_IDLE_PCT := 1
UNIT_GATE_THREADS ?= 1

check-unit-gates: private NUM_CORES = $(UNIT_GATE_THREADS)

# A run named NAME_seedN is the test NAME with seed N
unit_gate_run = $(CHECK_RUN) $(SIM_CMD) $(SIM_TOP) psw_tb $(BENCH_FILES) $(UNIT_GATE_RTL) $(MACRO_MODELS) \
                $(UNIT_GATE_TB) $$arguments +port_trace=$(UNIT_GATE_DIR)/$$run.$(1).trace

.PHONY: check-unit-gates check-unit-gates-case check-unit-gates-one
check-unit-gates:
	@$(call prepare,unit_gates)
	@for run in $(UNIT_GATE_RUNS); do \
	    case $$run in \
	       *_seed*) arguments="+test=$${run%_seed*} +seed=$${run##*_seed}";; \
	       *)       arguments="+test=$$run";; \
	    esac; \
	    $(call unit_gate_run,designed) > $(UNIT_GATE_DIR)/$$run.designed.log 2>&1 & \
	    $(call unit_gate_run,open) +unit_gates_open > $(UNIT_GATE_DIR)/$$run.open.log 2>&1 & \
	    wait; \
	 done
	@python3 signoff/checks/unit_gates.py --folder $(UNIT_GATE_DIR) --share $(UNIT_GATE_SHARE) \
	    --idle-limit $(UNIT_GATE_IDLE_PCT) $(UNIT_GATE_RUNS) \
	    > $(UNIT_GATE_DIR)/unit_gates.log 2>&1 || true
	@sed -n '/^Open share/,/^$$/p' $(UNIT_GATE_DIR)/unit_gates.log
	$(call verdict,unit_gates,0)

# ============================================================================
# Scan shift
# ============================================================================
# The check reads the chain file of the hand-off on the final layout, and
# on any other stage writes one from its own netlist. The testbench reads
# every listed flop through a probe module written from that file, and the
# chain lengths are held to the stitch report, whose lengths the stitch
# after the tree keeps.
SCAN_DIR         = $(CHECKS_BUILD)/scan_shift
SCAN_HANDOFF     = $(HANDOFF_DIR)/psw_scan_chains.txt
SCAN_CHAIN_FILE ?= $(if $(filter 6_final,$(CHECK_STAGE)),$(SCAN_HANDOFF),$(SCAN_DIR)/psw_scan_chains.txt)

check-scan-shift:
	@$(call prepare,scan_shift)
	@$(call models,$(SCAN_DIR)) || true
	@$(call netlist,$(SCAN_DIR)) || true
	@case "$(SCAN_CHAIN_FILE)" in \
	    $(SCAN_HANDOFF)) $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-chains;; \
	    $(SCAN_DIR)/*)   python3 flow/scan_chains.py --chains $(SCAN_CHAINS) $(SCAN_DIR)/netlist.v $(SCAN_CHAIN_FILE);; \
	 esac > $(SCAN_DIR)/chains.log 2>&1 || true
	@python3 signoff/checks/scan_probe.py $(SCAN_CHAIN_FILE) $(SCAN_DIR)/scan_shift_probe.sv > $(SCAN_DIR)/probe.log 2>&1 || true
	@$(CHECK_RUN) $(SIM_CMD) $(SIM_NETLIST) $(SIM_TOP) scan_shift_tb $(SCAN_DIR)/scan_shift_probe.sv \
	    signoff/checks/scan_shift_tb.sv $(SCAN_DIR)/netlist.v $(SCAN_DIR)/cell_models.v $(MACRO_MODELS) \
	    > $(SCAN_DIR)/shift.log 2>&1 || true
	@{ grep -hs "^scan_chains: \|^scan_probe: \|failed$$" $(SCAN_DIR)/chains.log $(SCAN_DIR)/probe.log; \
	   python3 signoff/checks/scan_shift.py --chains $(SCAN_CHAIN_FILE) --stitch-log $(STITCH_LOG) \
	       --netlist $(SCAN_DIR)/netlist.v $(SCAN_DIR)/shift.log; } > $(SCAN_DIR)/scan_shift.log 2>&1 || true
	$(call verdict,scan_shift,0)

# ============================================================================
# Clock tree
# ============================================================================
CLOCK_DIR    = $(CHECKS_BUILD)/clock_report
CLOCK_TABLE  = $(CLOCK_DIR)/psw_clock.txt
CLOCK_MODES := func shift
CLOCK_SDC_func  = $(CHECK_SDC)
CLOCK_SDC_shift = constraints/psw_shift.sdc

# Insertion and skew are read once per corner in the functional mode, since
# they do not depend on the period. The slew is read in both modes.
clock_session = CORNER=$(1) STAGE_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC="$(2)" LIB_DIR=$(LIB_DIR) \
                MACROS="$(MACROS)" PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_RUN) $(PNR_CMD)

check-clock-report:
	@$(call prepare,clock_report)
	@for corner in SS FF TT; do \
	    OUTPUT=$(CLOCK_DIR)/$$corner.tsv $(call clock_session,$$corner,$(CLOCK_SDC_func)) \
	        signoff/checks/clock_latency.tcl > $(CLOCK_DIR)/$$corner.log 2>&1 || true; \
	    $(foreach mode,$(CLOCK_MODES), \
	    OUTPUT=$(CLOCK_DIR)/slew_$(mode)_$$corner.tsv $(call clock_session,$$corner,$(CLOCK_SDC_$(mode))) \
	        signoff/checks/clock_slew.tcl > $(CLOCK_DIR)/slew_$(mode)_$$corner.log 2>&1 || true;) \
	 done
	@python3 signoff/checks/clock_report.py --stage $(CHECK_STAGE) --insertion-ps $(INSERTION_PS) \
	    --skew-ps $(SKEW_PS) --slew-ps $(CLOCK_SLEW_PS) --srams $(SRAM_CLOCK_PINS) --table $(CLOCK_TABLE) \
	    --run "$(LAYOUT_RUN)" $(foreach mode,$(CLOCK_MODES),$(foreach corner,SS FF TT, \
	    --slews $(mode)/$(corner)=$(CLOCK_DIR)/slew_$(mode)_$(corner).tsv)) \
	    SS=$(CLOCK_DIR)/SS.tsv FF=$(CLOCK_DIR)/FF.tsv TT=$(CLOCK_DIR)/TT.tsv > $(CLOCK_DIR)/clock_report.log 2>&1 || true
	@grep -h "^ITEM " $(CLOCK_DIR)/clock_report.log || true
	$(call verdict,clock_report,$(INSERTION_PS)ps/$(SKEW_PS)ps/$(CLOCK_SLEW_PS)ps)

# The hand-off copy of the table, committed with the run that made it
LAYOUT_RUN   ?= commit $(shell git rev-parse --short HEAD 2>/dev/null)
CLOCK_REPORT := runs/psw_clock_report.txt

.PHONY: clock-report
clock-report: check-clock-report
	cp $(CLOCK_TABLE) $(CLOCK_REPORT)

# ============================================================================
# Area and cell mix
# ============================================================================
UTILIZATION_DB ?= $(FLOORPLAN_DB)

check-utilization:
	@$(call prepare,utilization)
	@STAGE_DB=$(UTILIZATION_DB) UTILIZATION_PCT=$(UTILIZATION_PCT) UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) \
	    UTILIZATION_LISTED_PCT=$(UTILIZATION_LISTED_PCT) \
	    $(CHECK_RUN) $(PNR_CMD) signoff/checks/utilization.tcl > $(CHECKS_BUILD)/utilization/utilization.log 2>&1 || true
	$(call verdict,utilization,$(UTILIZATION_PCT)+-$(UTILIZATION_TOLERANCE_PCT))

check-slvt-share:
	@$(call prepare,slvt_share)
	@STAGE_DB=$(CHECK_DB) SLVT_SHARE_PCT=$(SLVT_SHARE_PCT) \
	    $(CHECK_RUN) $(PNR_CMD) signoff/checks/slvt_share.tcl > $(CHECKS_BUILD)/slvt_share/slvt_share.log 2>&1 || true
	$(call verdict,slvt_share,$(SLVT_SHARE_PCT))

check-hold-buffers:
	@$(call prepare,hold_buffers)
	@STAGE_DB=$(CHECK_DB) HOLD_AREA_PCT=$(HOLD_AREA_PCT) \
	    $(CHECK_RUN) $(PNR_CMD) signoff/checks/hold_buffers.tcl > $(CHECKS_BUILD)/hold_buffers/hold_buffers.log 2>&1 || true
	$(call verdict,hold_buffers,$(HOLD_AREA_PCT))

# ============================================================================
# Idle power
# ============================================================================
# The testbench runs on the netlist of the checked database. Each run is
# made twice. The first gives the start of its measured window, and the
# second records the activity from there to the end of the run, which for
# the workload includes its drain.
IDLE_DIR       = $(CHECKS_BUILD)/idle_power
IDLE_TEST     ?= idle
WORKLOAD_TEST ?= workload
SAIF_SCOPE    := psw_tb/dut

# The same activity is priced at each speed grade, with the grade's own
# constraints, and the check passes only when every grade does. The
# simulation has no delays, so its period sets only the time scale of the
# activity, which the power script moves to the grade's period.
IDLE_GRADES         := 1600 1450
IDLE_SDC_1600        = $(CHECK_SDC)
IDLE_SDC_1450        = constraints/psw_grade_1450.sdc $(CHECK_SDC)
IDLE_SIM_PERIOD_NS  := 0.69

bench_run = $(CHECK_RUN) $(SIM_CMD) $(SIM_NETLIST) $(SIM_TOP) psw_tb $(BENCH_FILES) \
            $(IDLE_DIR)/netlist.v $(IDLE_DIR)/cell_models.v $(MACRO_MODELS) +test=$(1) +period_ns=$(IDLE_SIM_PERIOD_NS)

idle_grade = mkdir -p $(IDLE_DIR)/$(1); \
             STAGE_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC="$(IDLE_SDC_$(1))" LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" \
             PLATFORM_DIR=$(PLATFORM_DIR) SAIF_SCOPE=$(SAIF_SCOPE) IDLE_SAIF=$(IDLE_DIR)/idle.saif \
             WORKLOAD_SAIF=$(IDLE_DIR)/workload.saif SIM_PERIOD_NS=$(IDLE_SIM_PERIOD_NS) SAIF_DIR=$(IDLE_DIR)/$(1) \
             IDLE_RATIO_PCT=$(IDLE_RATIO_PCT) $(CHECK_RUN) $(PNR_CMD) signoff/checks/idle_power.tcl

# One line for all grades, with the largest ratio first
idle_verdict = awk -v grades=$(words $(IDLE_GRADES)) -v limit=$(IDLE_RATIO_PCT) \
    '$$1 == "GRADE" { found++; failed += $$3 != "PASS"; if ($$4 > worst) worst = $$4; \
                      figures = figures ", grade " $$2 " " $$6 " " $$7 " " $$8 " " $$9 } \
     END { if (found) printf "CHECK idle_power %s %.2f %s%s\n", \
                             found == grades && !failed ? "PASS" : "FAIL", worst, limit, figures }'

check-idle-power:
	@$(call prepare,idle_power)
	@$(call models,$(IDLE_DIR)) || true
	@$(call netlist,$(IDLE_DIR)) || true
	@$(call bench_run,$(IDLE_TEST)) > $(IDLE_DIR)/idle_window.log 2>&1 || true
	@$(call bench_run,$(WORKLOAD_TEST)) > $(IDLE_DIR)/workload_window.log 2>&1 || true
	@start=$(call figure,$(IDLE_DIR)/idle_window.log,$(IDLE_TEST)_start_ns); \
	 [ -z "$$start" ] || $(call bench_run,$(IDLE_TEST)) \
	    $(call SIM_ACTIVITY,$(IDLE_DIR)/idle.saif,psw_tb.dut,$$(($$start * 1000))) > $(IDLE_DIR)/idle_bench.log 2>&1 || true
	@start=$(call figure,$(IDLE_DIR)/workload_window.log,$(WORKLOAD_TEST)_start_ns); \
	 [ -z "$$start" ] || $(call bench_run,$(WORKLOAD_TEST)) \
	    $(call SIM_ACTIVITY,$(IDLE_DIR)/workload.saif,psw_tb.dut,$$(($$start * 1000))) > $(IDLE_DIR)/workload_bench.log 2>&1 || true
	@for run in idle workload; do \
	    grep -qs "^BENCH PASS" $(IDLE_DIR)/$${run}_bench.log || echo "the $$run run on the netlist did not pass"; \
	 done > $(IDLE_DIR)/idle_power.log
	@test -s $(IDLE_DIR)/idle_power.log || { \
	 $(foreach grade,$(IDLE_GRADES),$(call idle_grade,$(grade)) >> $(IDLE_DIR)/idle_power.log 2>&1;) } || true
	@line=$$($(idle_verdict) $(IDLE_DIR)/idle_power.log); echo "$$line" >> $(IDLE_DIR)/idle_power.log
	$(call verdict,idle_power,$(IDLE_RATIO_PCT))

# Standard-cell power by group, on the activity that the idle-power check
# recorded for the default grade, so that check runs first
POWER_DIR   = $(CHECKS_BUILD)/power_groups
POWER_GRADE = $(firstword $(IDLE_GRADES))

.PHONY: power-groups
power-groups: private NUM_CORES = $(CHECK_THREADS)
power-groups:
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@test -s $(IDLE_DIR)/$(POWER_GRADE)/idle.saif && test -s $(IDLE_DIR)/$(POWER_GRADE)/workload.saif || \
	    (echo "no activity in $(IDLE_DIR)/$(POWER_GRADE): run make check-idle-power first"; exit 1)
	STAGE_DB=$(CHECK_DB) SPEF=$(CHECK_SPEF) SDC="$(IDLE_SDC_$(POWER_GRADE))" LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" \
	    PLATFORM_DIR=$(PLATFORM_DIR) SAIF_SCOPE=$(SAIF_SCOPE) IDLE_SAIF=$(IDLE_DIR)/$(POWER_GRADE)/idle.saif \
	    WORKLOAD_SAIF=$(IDLE_DIR)/$(POWER_GRADE)/workload.saif \
	    $(CHECK_RUN) $(PNR_CMD) signoff/checks/power_groups.tcl > $(POWER_DIR)/power_groups.log 2>&1 || \
	    (tail -5 $(POWER_DIR)/power_groups.log; exit 1)
	@sed -n '/ run, /,/^POWER GROUPS/p' $(POWER_DIR)/power_groups.log

# ============================================================================
# Lost clock edges
# ============================================================================
# Every run of the testbench and the unit gate cases, on the RTL and on the
# synthesized netlist. Every clock gate is watched in both. On the netlist,
# the flops clocked straight from a unit gate are watched too, from a list
# that the search writes into the check's folder.
LOST_DIR       = $(CHECKS_BUILD)/lost_edges
LOST_RTL_DIR  ?= rtl
LOST_RTL       = $(sort $(wildcard $(LOST_RTL_DIR)/*.sv) $(wildcard tb/cells/*.sv))
LOST_NETLIST  ?= $(SYNTH_NET)
LOST_MONITOR  := signoff/checks/lost_edges.sv
LOST_CASES_TB := signoff/checks/unit_gate_cases_tb.sv
LOST_RUNS     := workload_1 idle_1 index_stall_1 packed_stall_1 config_1 segment_1 repeat_1 reset_1 \
                 random_1 random_2 cases_1 masks_1 masks_random_1
LOST_LOGS      = $(foreach view,rtl netlist,$(foreach run,$(LOST_RUNS) unit_gate_cases,$(LOST_DIR)/$(view)_$(run).log))

lost_rtl     = $(CHECK_RUN) $(SIM_CMD) $(SIM_TOP) $(1) $(LOST_RTL) $(MACRO_MODELS) $(LOST_MONITOR)
lost_netlist = $(CHECK_RUN) $(SIM_CMD) $(SIM_NETLIST) $(SIM_TOP) $(1) $(LOST_NETLIST) $(LOST_DIR)/cell_models.v \
               $(MACRO_MODELS) $(LOST_MONITOR) $(LOST_DIR)/unit_flops.sv

check-lost-edges:
	@$(call prepare,lost_edges)
	@$(call models,$(LOST_DIR)) || true
	@python3 signoff/checks/unit_flops.py $(LOST_NETLIST) $(LOST_DIR)/unit_flops.sv > $(LOST_DIR)/unit_flops.log 2>&1 || true
	@for run in $(LOST_RUNS); do \
	    test=$${run%_*}; seed=$${run##*_}; \
	    $(call lost_rtl,psw_tb $(BENCH_FILES)) +test=$$test +seed=$$seed > $(LOST_DIR)/rtl_$$run.log 2>&1; \
	    $(call lost_netlist,psw_tb $(BENCH_FILES)) +test=$$test +seed=$$seed > $(LOST_DIR)/netlist_$$run.log 2>&1; \
	 done || true
	@$(call lost_rtl,unit_gate_cases_tb $(LOST_CASES_TB)) > $(LOST_DIR)/rtl_unit_gate_cases.log 2>&1 || true
	@$(call lost_netlist,unit_gate_cases_tb $(LOST_CASES_TB)) > $(LOST_DIR)/netlist_unit_gate_cases.log 2>&1 || true
	@python3 signoff/checks/lost_edges.py --flops $(LOST_DIR)/unit_flops.log $(LOST_LOGS) > $(LOST_DIR)/lost_edges.log 2>&1 || true
	$(call verdict,lost_edges,0)

# ============================================================================
# Bad inputs
# ============================================================================
# Each script in tests/cases/checks edits a copy of a database, and each
# patch a copy of the RTL, so that one check must fail on it.
CASE_DB ?= $(CHECK_DB)

$(CHECKS_BUILD)/cases/%.rtl: tests/cases/checks/%.patch FORCE
	rm -rf $@ && mkdir -p $@ && cp $(RTL) $@
	patch -s -d $@ -p1 < $<

# The unit gate case counts as caught only on a FAIL line with the unit
# gates found, so a copy that does not build or has lost its gates is not
# taken for a catch.
UNIT_GATE_CASES    = unit_gates_upstream_dropped unit_gates_always_awake
UNIT_GATE_CASE    ?= unit_gates_upstream_dropped
UNIT_GATE_CASE_DIR = $(CHECKS_BUILD)/cases/$(UNIT_GATE_CASE)

check-unit-gates-case:
	@failed=0; \
	 for case in $(UNIT_GATE_CASES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-unit-gates-one UNIT_GATE_CASE=$$case || failed=1; \
	 done; \
	 exit $$failed

check-unit-gates-one: $(UNIT_GATE_CASE_DIR).rtl
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-unit-gates \
	    CHECKS_BUILD=$(UNIT_GATE_CASE_DIR).check UNIT_GATE_RTL_DIR=$< > $(UNIT_GATE_CASE_DIR).txt 2>&1; \
	 status=$$?; \
	 line=$$(grep -h "^CHECK unit_gates " $(UNIT_GATE_CASE_DIR).txt | tail -1); \
	 case "$$status $$line" in \
	    "2 CHECK unit_gates FAIL "[0-9]*) echo "CASE $(UNIT_GATE_CASE) caught: $$line";; \
	    *) tail -8 $(UNIT_GATE_CASE_DIR).txt; echo "CASE $(UNIT_GATE_CASE) not caught: $${line:-no line}"; exit 1;; \
	 esac

$(CHECKS_BUILD)/cases/%.odb: tests/cases/checks/%.tcl FORCE
	@mkdir -p $(@D)
	STAGE_DB=$(CASE_DB) OUTPUT=$@ $(CHECK_RUN) $(PNR_CMD) $< > $(@:.odb=.log) 2>&1 || (tail -5 $(@:.odb=.log); exit 1)

# Each clock case counts as caught only when its own item of the clock
# report fails on the copy and passes on the layout.
CLOCK_CASES    = clock_late_sram:insertion clock_weak_leaf:slew
CLOCK_CASE_DIR = $(CHECKS_BUILD)/cases

.PHONY: check-clock-cases
check-clock-cases: $(foreach pair,$(CLOCK_CASES),$(CLOCK_CASE_DIR)/$(firstword $(subst :, ,$(pair))).odb)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-report \
	    > $(CLOCK_CASE_DIR)/clock_layout.txt 2>&1 || true
	@failed=0; \
	 for pair in $(CLOCK_CASES); do \
	    case=$${pair%%:*}; item=$${pair##*:}; \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-report \
	        CHECK_DB=$(CLOCK_CASE_DIR)/$$case.odb CHECKS_BUILD=$(CLOCK_CASE_DIR)/$$case.check \
	        > $(CLOCK_CASE_DIR)/$$case.txt 2>&1; \
	    line=$$(grep -h "^ITEM $$item FAIL " $(CLOCK_CASE_DIR)/$$case.check/clock_report/clock_report.log); \
	    if [ -n "$$line" ] && grep -qs "^ITEM $$item PASS " $(CLOCK_DIR)/clock_report.log; then \
	        echo "CASE $$case caught: $$line"; \
	    else \
	        grep -h "^ITEM $$item " $(CLOCK_DIR)/clock_report.log || tail -5 $(CLOCK_CASE_DIR)/clock_layout.txt; \
	        echo "CASE $$case not caught: $${line:-$$(tail -1 $(CLOCK_CASE_DIR)/$$case.txt)}"; failed=1; \
	    fi; \
	 done; \
	 if [ $$failed = 0 ]; then echo "CHECK clock_cases PASS $(words $(CLOCK_CASES)) cases"; \
	 else echo "CHECK clock_cases FAIL"; exit 1; fi

# Each bad copy of the chain file runs the whole scan shift check, probes,
# simulation and comparison, in a folder of its own. A case is caught only
# when the check passes on the file itself and fails on the copy with
# faults of the case's own kind alone.
SCAN_CASE_DIR   = $(CHECKS_BUILD)/cases/scan_chains
SCAN_CASES      = scan_chain_swap scan_chain_polarity
SCAN_CASE_scan_chain_swap     = 0 length, 0 scan_out, 2 order, 0 polarity, 0 value
SCAN_CASE_scan_chain_polarity = 0 length, 0 scan_out, 0 order, 1 polarity, 0 value

scan_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift \
                CHECKS_BUILD=$(SCAN_CASE_DIR)/$(1).check SCAN_CHAIN_FILE=$(SCAN_CASE_DIR)/$(1).txt \
                > $(SCAN_CASE_DIR)/$(1).log 2>&1; \
            status=$$?; \
            line=$$(grep -hs "^CHECK scan_shift " $(SCAN_CASE_DIR)/$(1).check/scan_shift/scan_shift.log | tail -1); \
            case "$$status $$line" in \
               "2 CHECK scan_shift FAIL "*"; $(SCAN_CASE_$(1))") echo "CASE $(1) caught: $$line";; \
               *) tail -5 $(SCAN_CASE_DIR)/$(1).log; echo "CASE $(1) not caught: $${line:-no line}"; failed=1;; \
            esac

.PHONY: check-scan-shift-case
check-scan-shift-case: private NUM_CORES = $(CHECK_THREADS)
check-scan-shift-case:
	@rm -rf $(SCAN_CASE_DIR) && mkdir -p $(SCAN_CASE_DIR)
	@failed=0; \
	 $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-shift > $(SCAN_CASE_DIR)/layout.log 2>&1 || \
	    { tail -5 $(SCAN_CASE_DIR)/layout.log; failed=1; }; \
	 python3 tests/cases/checks/scan_chain_faults.py $(SCAN_CHAIN_FILE) $(SCAN_CASE_DIR) || failed=1; \
	 $(foreach case,$(SCAN_CASES),$(call scan_case,$(case));) \
	 exit $$failed

# The lost-edge case needs a netlist of its patched RTL, synthesized as the
# flow does. It is caught only when the check fails with lost edges, so a
# crash or a missing unit gate does not count.
LOST_CASE     := lost_edges_wake_term
LOST_CASE_RTL  = $(CHECKS_BUILD)/cases/$(LOST_CASE).rtl
LOST_CASE_NET  = $(CHECKS_BUILD)/cases/$(LOST_CASE).synth

.PHONY: check-lost-edges-case
check-lost-edges-case: private NUM_CORES = $(CHECK_THREADS)
check-lost-edges-case: $(LOST_CASE_RTL)
	@rm -rf $(LOST_CASE_NET) && mkdir -p $(LOST_CASE_NET)
	@SYNTH_TOP=psw SYNTH_RTL="$$(ls $(LOST_CASE_RTL)/*.sv)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	 SYNTH_OUT_DIR=$(LOST_CASE_NET) SYNTH_THREADS=$(SYNTH_THREADS) \
	 $(CHECK_RUN) $(SYNTH_CMD) > $(LOST_CASE_NET)/synth.log 2>&1 || (tail -20 $(LOST_CASE_NET)/synth.log; exit 1)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-lost-edges \
	        LOST_RTL_DIR=$(LOST_CASE_RTL) LOST_NETLIST=$(LOST_CASE_NET)/psw.v > $(LOST_CASE_NET)/check.log 2>&1; then \
	    echo "CASE $(LOST_CASE) not caught: the check passed"; exit 1; \
	 fi
	@line=$$(grep -h "^CHECK lost_edges " $(LOST_DIR)/lost_edges.log | tail -1); \
	 case "$$line" in \
	    "CHECK lost_edges FAIL 0 "*|"") echo "CASE $(LOST_CASE) not caught: $${line:-no verdict}"; exit 1;; \
	    *) echo "CASE $(LOST_CASE) caught: $$line";; \
	 esac

# ============================================================================
# Buffer schedules
# ============================================================================
# Every bench run on the RTL with monitors bound into the hash banks and the
# position buffers, which flag a write register that holds an insert with
# the port free, a lane whose held row is not readable, and a macro write
# that the output stage had room for. These faults change only the rate,
# so no output check sees them. A run fails on any flagged cycle, a
# nonzero exit or a missing BENCH PASS.
SCHEDULE_DIR     = $(CHECKS_BUILD)/buffer_schedule
SCHEDULE_RTL_DIR ?= rtl
SCHEDULE_MONITOR := signoff/checks/buffer_schedule.sv
SCHEDULE_RUNS    := workload idle index_stall packed_stall config segment repeat reset random cases masks masks_random
SCHEDULE_CASES   := schedule_parked_held schedule_drain_off

.PHONY: check-buffer-schedule check-buffer-schedule-case
check-buffer-schedule: private NUM_CORES = 1
check-buffer-schedule:
	@rm -rf $(SCHEDULE_DIR) && mkdir -p $(SCHEDULE_DIR)
	@flagged=0; failed=""; \
	 for run in $(SCHEDULE_RUNS); do \
	    log=$(SCHEDULE_DIR)/$$run.log; \
	    $(CHECK_RUN) $(SIM_CMD) $(SIM_TOP) psw_tb $(BENCH_FILES) $(sort $(wildcard $(SCHEDULE_RTL_DIR)/*.sv)) \
	        $(MACRO_MODELS) tb/cells/*.sv $(SCHEDULE_MONITOR) +test=$$run > $$log 2>&1; status=$$?; \
	    count=$$(grep -c "^SCHEDULE " $$log); flagged=$$((flagged + count)); \
	    if [ $$status -ne 0 ] || [ $$count -ne 0 ] || [ "$$(grep "^BENCH " $$log | tail -1)" != "BENCH PASS" ]; then \
	        failed="$$failed $$run"; grep -m 2 "^SCHEDULE \|^BENCH FAIL" $$log; \
	    fi; \
	 done; \
	 if [ -n "$$failed" ]; then \
	    echo "CHECK buffer_schedule FAIL $$flagged 0, runs failed:$$failed"; exit 1; \
	 fi; \
	 echo "CHECK buffer_schedule PASS 0 0 ($(words $(SCHEDULE_RUNS)) runs)"

# Each case patches a copy of the RTL and counts as caught when the check
# fails on it
check-buffer-schedule-case:
	@failed=0; \
	 for case in $(SCHEDULE_CASES); do \
	    dir=$(CHECKS_BUILD)/cases/$$case; rm -rf $$dir && mkdir -p $$dir && cp $(RTL) $$dir && \
	    patch -s -d $$dir -p1 < tests/cases/checks/$$case.patch || { echo "CASE $$case not applied"; failed=1; continue; }; \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-buffer-schedule \
	           SCHEDULE_RTL_DIR=$$dir SCHEDULE_RUNS="workload repeat" CHECKS_BUILD=$$dir/checks > $$dir/check.log 2>&1; then \
	        echo "CASE $$case missed: $$(grep '^CHECK' $$dir/check.log)"; failed=1; \
	    else \
	        echo "CASE $$case caught: $$(grep '^CHECK' $$dir/check.log)"; \
	    fi; \
	 done; \
	 exit $$failed
