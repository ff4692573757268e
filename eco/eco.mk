# ============================================================================
# eco.mk  Metal-only ECO stage on the finished layout
# ============================================================================
ECO_DIR      := $(BUILD_DIR)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)) $(wildcard tests/cases/model/*)

.PHONY: eco-source
eco-source: $(ECO_SRC)/.patched

# The committed rtl/, tb/ and model/ stay those of the base release. The
# patches apply in name order to a copy, which every ECO step reads.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	@test -n "$(ECO_PATCHES)" || { echo "ECO: no patch in eco/, so there is no change to build"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases/model $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Files
# ============================================================================
# The base is the finished layout of the build. It is read but never named
# as a prerequisite, so that no rule of the flow builds it again. The ECO
# layout is a flow variant of its own, so that the GDS merge finds the LEF
# views from its DEF as it does for the base.
ECO_BASE_DB    = $(RESULTS)/6_final.odb
ECO_BASE_DEF   = $(RESULTS)/6_final.def
ECO_BASE_GDS   = $(RESULTS)/6_final.gds
ECO_RESULTS   := $(ORFS_WORK)/results/asap7/psw/eco
ECO_LOGS      := $(ORFS_WORK)/logs/asap7/psw/eco
ECO_TIMES     := $(ECO_DIR)/times

ECO_CHANGED    = $(ECO_DIR)/changed_registers.txt
ECO_FUNCTIONS  = $(ECO_DIR)/functions.txt
ECO_TRACE      = $(ECO_DIR)/trace.txt
ECO_GATES      = $(ECO_DIR)/gates.txt
ECO_SPARES     = $(ECO_DIR)/spares_used.txt
ECO_NETS       = $(ECO_DIR)/changed_nets.txt
ECO_PATCHED    = $(ECO_DIR)/patched.def
ECO_ROUTED     = $(ECO_DIR)/routed_nets.def
ECO_DEF        = $(ECO_RESULTS)/6_final.def
ECO_DB         = $(ECO_RESULTS)/6_final.odb
ECO_NETLIST    = $(ECO_RESULTS)/6_final.v
ECO_GDS        = $(ECO_RESULTS)/6_final.gds
ECO_WIRING     = $(ECO_DIR)/wiring.txt
ECO_XOR        = $(ECO_DIR)/xor.txt
ECO_TIMING     = $(ECO_DIR)/timing/done
ECO_EQ_RESULT  = $(ECO_DIR)/equivalence.txt
ECO_REPORT     = $(ECO_DIR)/eco_report.txt

# Slow-corner views of every flavour, for cell functions and the spare map
ECO_LIBS       = $(foreach vt,LVT SLVT RVT, \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

ORFS_ECO       = $(ORFS_ROUTED) FLOW_VARIANT=eco
ECO_RUN        = $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/$(1).tcl) RUN_LOG_NAME_STEM=$(1) > /dev/null

# Wall time of each step, for the report
eco_start      = @mkdir -p $(ECO_TIMES) && date +%s.%N > $(ECO_TIMES)/$(1).start
eco_end        = @date +%s.%N > $(ECO_TIMES)/$(1).end

.PHONY: eco eco-synth eco-changes eco-patch eco-route eco-layout eco-check eco-check-case eco-base-case

eco_base_check = sum=$$(awk '{ print $$1 }' $(ECO_BASE_SUM)); \
                 test -n "$$sum" || { echo "ECO: no checksum in $(ECO_BASE_SUM)"; exit 1; }; \
                 test "$$(sha256sum < $(1) | awk '{ print $$1 }')" = "$$sum" || \
                 { echo "ECO: $(1) is not the base release's layout (checksum in $(ECO_BASE_SUM))"; exit 1; }

eco: $(ECO_REPORT)
	@cat $(ECO_REPORT)

# The base is read by content, so that a new base layout redoes the stage.
# Its DEF must be the signed-off one of the base release, whose checksum
# ECO_BASE_SUM keeps. The GDS is merged from that DEF and carries the time
# of its writing, so it is not summed.
ECO_BASE_SUM := eco/base_release.sha256

$(ECO_DIR)/base.md5: FORCE
	@mkdir -p $(@D)
	@for file in $(SYNTH_NET) $(ECO_BASE_DB) $(ECO_BASE_DEF) $(ECO_BASE_GDS); do \
	    test -s $$file || { echo "ECO: no base $$file, run make final first"; exit 1; }; \
	 done
	@$(call eco_base_check,$(ECO_BASE_DEF)) || exit 1
	@md5sum $(SYNTH_NET) $(ECO_BASE_DB) $(ECO_BASE_DEF) $(ECO_BASE_GDS) | sed "s|  $(BUILD_DIR)/|  build/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Patched synthesis
# ============================================================================
# Exactly the base release's script, settings and libraries, on the patched
# copy of the RTL.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NET := $(ECO_SYNTH_DIR)/psw.v
ECO_RTL        = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

eco-synth: $(ECO_SYNTH_NET)

$(ECO_SYNTH_NET): $(ECO_SRC)/.patched $(SYNTH_SCRIPT) $(SYNTH_SDC) tools/tools.mk
	$(call eco_start,synthesis)
	@mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_TOP=psw SYNTH_RTL="$(ECO_RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_OUT_DIR=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_CMD) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	@grep -m1 "cells" $(ECO_SYNTH_DIR)/cells.rpt
	$(call eco_end,synthesis)

# ============================================================================
# Change
# ============================================================================
# The changed registers come from the register-by-register comparison of
# tools/eco_equivalence.mk, and their new functions from the patched
# netlist's fan-in cones.
eco-changes: $(ECO_FUNCTIONS)

$(ECO_FUNCTIONS): $(ECO_CHANGED) eco/eco_function.py eco/eco_liberty.py
	$(call eco_start,function)
	cd eco && $(PYTHON) eco_function.py $(ECO_SYNTH_NET) $(ECO_CHANGED) $@ $(SYNTH_LIBS)
	$(call eco_end,function)

# ============================================================================
# Trace, map and patch
# ============================================================================
$(ECO_TRACE): $(ECO_FUNCTIONS) $(ECO_DIR)/base.md5 flow/metal_eco_trace.tcl
	$(call eco_start,trace)
	rm -f $@
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_FUNCTIONS=$(ECO_FUNCTIONS) ECO_TRACE=$@ \
	    $(call ECO_RUN,metal_eco_trace)
	@grep "^ECO trace" $(ECO_LOGS)/metal_eco_trace.log || true
	@test -s $@ || { tail -5 $(ECO_LOGS)/metal_eco_trace.log; exit 1; }
	$(call eco_end,trace)

# The groups stand on a grid that puts a spare of every type within about
# 14 um of any row position. A gate whose spare lies farther is mapped
# again from the other types.
ECO_REACH_UM := 14

$(ECO_GATES): $(ECO_TRACE) eco/eco_map.py eco/eco_liberty.py
	$(call eco_start,map)
	cd eco && $(PYTHON) eco_map.py $(ECO_TRACE) $(ECO_DIR)/map $@ $(ECO_REACH_UM) $(ECO_LIBS)
	$(call eco_end,map)

eco-patch: $(ECO_PATCHED)

$(ECO_PATCHED): $(ECO_GATES) flow/metal_eco_patch.tcl
	$(call eco_start,patch)
	rm -f $@ $(ECO_SPARES) $(ECO_NETS)
	ECO_BASE_DB=$(ECO_BASE_DB) ECO_TRACE=$(ECO_TRACE) ECO_GATES=$(ECO_GATES) ECO_SPARES=$(ECO_SPARES) \
	ECO_CHANGED_NETS=$(ECO_NETS) ECO_PATCHED_DEF=$@ \
	    $(call ECO_RUN,metal_eco_patch)
	@grep "^ECO patch" $(ECO_LOGS)/metal_eco_patch.log || true
	@test -s $@ || { tail -5 $(ECO_LOGS)/metal_eco_patch.log; exit 1; }
	$(call eco_end,patch)

# ============================================================================
# Metal-only route
# ============================================================================
eco-route: $(ECO_DEF)

# The changed nets stay below M6, so that M6 to M9 and their vias keep the
# base release's masks.
ECO_MAX_ROUTING_LAYER := M5

$(ECO_ROUTED): $(ECO_PATCHED) flow/metal_eco_route.tcl
	$(call eco_start,route)
	rm -f $@
	ECO_PATCHED_DEF=$(ECO_PATCHED) ECO_CHANGED_NETS=$(ECO_NETS) ECO_ROUTED_DEF=$@ \
	ECO_DRC_REPORT=$(ECO_DIR)/route_drc.rpt ECO_MAX_ROUTING_LAYER=$(ECO_MAX_ROUTING_LAYER) \
	    $(call ECO_RUN,metal_eco_route)
	@grep "^ECO route\|Number of violations" $(ECO_LOGS)/metal_eco_route.log | tail -2 || true
	@test -s $@ || { tail -5 $(ECO_LOGS)/metal_eco_route.log; exit 1; }
	$(call eco_end,route)

$(ECO_DEF): $(ECO_ROUTED) eco/eco_splice.py
	$(call eco_start,splice)
	@mkdir -p $(ECO_RESULTS)
	$(PYTHON) eco/eco_splice.py $(ECO_PATCHED) $(ECO_ROUTED) $(ECO_NETS) $@
	$(call eco_end,splice)

# ============================================================================
# ECO layout
# ============================================================================
# The database and netlist are read back from the spliced DEF, whose wiring
# must be whole and free of router violations.
eco-layout: $(ECO_GDS)

$(ECO_DB): $(ECO_DEF) flow/metal_eco_finish.tcl
	$(call eco_start,finish)
	rm -f $@ $(ECO_WIRING)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_DEF=$(ECO_DEF) ECO_CHANGED_NETS=$(ECO_NETS) ECO_DRC_REPORT=$(ECO_DIR)/drc.rpt \
	ECO_WIRING=$(ECO_WIRING) ECO_ENDPOINTS=$(ECO_DIR)/endpoints.txt ECO_DB=$@ ECO_NETLIST=$(ECO_NETLIST) \
	    $(call ECO_RUN,metal_eco_finish)
	@grep "^ECO finish" $(ECO_LOGS)/metal_eco_finish.log || true
	@test -s $@ || { tail -5 $(ECO_LOGS)/metal_eco_finish.log; exit 1; }
	$(call eco_end,finish)

$(ECO_NETLIST): $(ECO_DB)

# The GDS is merged as the base's is, from the DEF in its results folder.
$(ECO_GDS): $(ECO_DB)
	$(call eco_start,gds)
	$(ORFS_ECO) do-gds > $(ECO_LOGS)/7_gds.log 2>&1 || { tail -5 $(ECO_LOGS)/7_gds.log; exit 1; }
	$(call eco_end,gds)

$(ECO_XOR): $(ECO_GDS) eco/eco_xor.py
	$(call eco_start,xor)
	test -s $(ECO_BASE_GDS) || { echo "ECO: no base GDS $(ECO_BASE_GDS)"; exit 1; }
	$(PYTHON) eco/eco_xor.py $(ECO_BASE_GDS) $(ECO_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt $@.new \
	    > $(ECO_DIR)/xor.log 2>&1 || { tail -5 $(ECO_DIR)/xor.log; exit 1; }
	mv $@.new $@
	$(call eco_end,xor)

# ============================================================================
# Timing
# ============================================================================
# Base and ECO are extracted and timed alike, one corner and mode a run,
# with sign-off's corners: setup and hold at SS and FF in both modes. The
# eight runs go side by side on one thread each.
ECO_TIMING_THREADS ?= 1
ECO_TIMING_LIBS     = $(ECO_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
ECO_TIMING_RUNS    := $(foreach layout,base eco,$(foreach corner,SS FF,$(foreach mode,func shift,$(layout)-$(corner)-$(mode))))

$(ECO_TIMING): $(ECO_DB) flow/metal_eco_timing.tcl
	$(call eco_start,timing)
	rm -rf $(@D) && mkdir -p $(@D)
	@for run in $(ECO_TIMING_RUNS); do \
	    set -- $$(echo $$run | tr - ' '); \
	    if [ $$1 = base ]; then db=$(ECO_BASE_DB); else db=$(ECO_DB); fi; \
	    if [ $$2 = SS ]; then libs="$(ECO_TIMING_LIBS)"; else libs="$(subst _SS_,_FF_,$(ECO_TIMING_LIBS))"; fi; \
	    TIMING_LIBS="$$libs" PLATFORM_DIR=$(PLATFORM_DIR) SDC=constraints/psw_$$3.sdc STAGE_DB=$$db \
	    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules OUTPUT=$(@D)/$$run \
	    timeout 900 $(PNR_EXE) -threads $(ECO_TIMING_THREADS) -exit flow/metal_eco_timing.tcl \
	        > $(@D)/$$run.log 2>&1 & \
	 done; wait
	@for run in $(ECO_TIMING_RUNS); do \
	    for check in setup hold; do \
	        test -s $(@D)/$${run}_$$check.txt || { echo "ECO timing: $$run gave no $$check report"; exit 1; }; \
	    done; \
	 done
	touch $@
	$(call eco_end,timing)

# ============================================================================
# Report and check
# ============================================================================
include tools/eco_equivalence.mk

# Targets of release 1.4: spares, rerouted nets, the layers that may
# change, and the largest loss of slack off the changed paths
ECO_MAX_SPARES  := 8
ECO_MAX_NETS    := 16
ECO_MAX_LOSS_PS := 2
ECO_LAYERS      := M1 M2 M3 M4 M5 V0 V1 V2 V3 V4
ECO_CHECK        = $(PYTHON) eco/eco_check.py --dir $(ECO_DIR) --base-def $(ECO_BASE_DEF) \
                     --max-spares $(ECO_MAX_SPARES) --max-nets $(ECO_MAX_NETS) \
                     --max-loss-ps $(ECO_MAX_LOSS_PS) --layers "$(ECO_LAYERS)"

$(ECO_REPORT): $(ECO_XOR) $(ECO_TIMING) $(ECO_EQ_RESULT) $(ECO_DB) eco/eco_check.py eco/eco_results.py
	$(ECO_CHECK) --eco-def $(ECO_DEF) --report $@

# Fails on a missed target, or on any cell added, removed, moved or resized
# against the base.
eco-check: $(ECO_REPORT)
	$(ECO_CHECK) --eco-def $(ECO_DEF)

# The check must fail on an ECO layout with one cell moved by one site.
eco-check-case: $(ECO_REPORT)
	@mkdir -p $(ECO_DIR)/cases
	awk '!done && / \+ PLACED \( [0-9]+ [0-9]+ \)/ && $$2 !~ /^spare_/ { \
	        for (i = 1; i <= NF; i++) if ($$i == "(") { $$(i + 1) += 54; break }; done = 1 } { print }' \
	    $(ECO_DEF) > $(ECO_DIR)/cases/moved.def
	@if $(ECO_CHECK) --eco-def $(ECO_DIR)/cases/moved.def > $(ECO_DIR)/cases/moved.log 2>&1; then \
	    cat $(ECO_DIR)/cases/moved.log; echo "CASE moved not caught"; exit 1; \
	 elif grep -q "^FAIL cells added, removed, resized, moved: .* 1 moved" $(ECO_DIR)/cases/moved.log; then \
	    grep "^FAIL cells" $(ECO_DIR)/cases/moved.log; echo "CASE moved caught"; \
	 else cat $(ECO_DIR)/cases/moved.log; echo "CASE moved failed for another reason"; exit 1; fi

# ============================================================================
# Bench of the patched sources
# ============================================================================
ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_BENCH_RTL  ?= $(ECO_SRC)/rtl
ECO_BENCH_RUNS := workload idle index_stall packed_stall config segment repeat reset random random_seed2 \
                  cases masks masks_random

eco-bench: private NUM_CORES = $(CHECK_THREADS)

# The runs start in the copy, whose bench reads its own packages and case
# files by their paths from the copy's root. The case files must be those
# that the copy's model writes.
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/.patched
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	@cd $(ECO_SRC) && $(PYTHON) -B model/psw_model.py --cases $(ECO_BENCH_DIR)/cases > /dev/null
	@diff -rq $(ECO_BENCH_DIR)/cases $(ECO_SRC)/tests/cases/model || \
	    { echo "eco-bench: the copy's case files differ from what its model writes"; exit 1; }
	@cd $(ECO_SRC) && failed=""; \
	 for run in $(ECO_BENCH_RUNS); do \
	    case $$run in \
	       *_seed*) arguments="+test=$${run%_seed*} +seed=$${run##*_seed}";; \
	       *)       arguments="+test=$$run";; \
	    esac; \
	    log=$(ECO_BENCH_DIR)/$$run.log; \
	    $(CHECK_RUN) $(SIM_CMD) $(SIM_TOP) psw_tb tb/psw_tb*.sv $(ECO_BENCH_RTL)/*.sv tb/macros/*.sv tb/cells/*.sv \
	        $$arguments > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log || [ "$$(grep "^BENCH " $$log | tail -1)" != "BENCH PASS" ]; then \
	        grep -m 3 "^BENCH FAIL" $$log; \
	        echo "eco-bench: $$run FAIL"; \
	        failed="$$failed $$run"; \
	    else \
	        echo "eco-bench: $$run PASS"; \
	    fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "eco-bench: FAIL:$$failed"; exit 1; fi; \
	 echo "eco-bench: PASS"

# The start check must stop on a base DEF with one byte changed.
eco-base-case:
	@mkdir -p $(ECO_DIR)/cases
	@test -s $(ECO_BASE_DEF) || { echo "ECO: no base $(ECO_BASE_DEF)"; exit 1; }
	@$(call eco_base_check,$(ECO_BASE_DEF)) || { echo "CASE base_changed not tried: the base itself fails"; exit 1; }
	@sed '0,/^DESIGN psw/s//DESIGN psx/' $(ECO_BASE_DEF) > $(ECO_DIR)/cases/base_changed.def
	@if ( $(call eco_base_check,$(ECO_DIR)/cases/base_changed.def) ) > $(ECO_DIR)/cases/base_changed.log 2>&1; then \
	    echo "CASE base_changed not caught"; exit 1; \
	 else echo "CASE base_changed caught: $$(cat $(ECO_DIR)/cases/base_changed.log)"; fi

# ============================================================================
# Sign-off of the ECO
# ============================================================================
# The ECO layout, its own checks and cases, sign-off on the configuration
# that an ECO adds (ECO_CONFIG, with its frozen table), the project's own
# checks on the ECO layout with the patched RTL, and the hand-off views
# written from the ECO database and read back. A failure of any fails the
# target, after all have run.
ECO_SPEF = $(ECO_DIR)/timing/eco-SS-func.spef

ECO_CHECK_VARS = CHECK_DB=$(ECO_DB) CHECK_SPEF=$(ECO_SPEF) CHECKS_BUILD=$(ECO_DIR)/checks \
                 X_RTL_DIR=$(ECO_SRC)/rtl UNIT_GATE_RTL_DIR=$(ECO_SRC)/rtl LOST_RTL_DIR=$(ECO_SRC)/rtl \
                 X_NETLIST=$(ECO_SYNTH_NET) LOST_NETLIST=$(ECO_SYNTH_NET)
ECO_HANDOFF_VARS = HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_DB=$(ECO_DB) HANDOFF_DEF=$(ECO_DEF) \
                   HANDOFF_GDS=$(ECO_GDS)

.PHONY: eco-signoff eco-checks eco-handoff

eco-checks: $(ECO_REPORT)
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS)

eco-handoff: $(ECO_REPORT)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

ECO_CONFIG ?= signoff/psw_eco.toml

eco-signoff:
	@test -s $(ECO_CONFIG) || { echo "ECO: no sign-off configuration $(ECO_CONFIG)"; exit 1; }
	@status=0; \
	 $(MAKE) --no-print-directory eco eco-check eco-check-case eco-base-case eco-bench || status=1; \
	 signoff run $(ECO_CONFIG) -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	 $(MAKE) --no-print-directory eco-checks || status=1; \
	 $(MAKE) --no-print-directory eco-handoff || status=1; \
	 exit $$status
