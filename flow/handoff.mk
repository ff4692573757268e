# ============================================================================
# handoff.mk  Views of the routed block for chip integration
# ============================================================================
HANDOFF_DIR       ?= $(BUILD_DIR)/handoff
HANDOFF_WORK       = $(HANDOFF_DIR)/work
HANDOFF_DB        ?= $(RESULTS)/6_final.odb
HANDOFF_DEF       ?= $(FINAL_DEF)
HANDOFF_GDS       ?= $(FINAL_GDS)
HANDOFF_THREADS   ?= 4
HANDOFF_TIMEOUT   ?= 900
HANDOFF_RUN        = timeout $(HANDOFF_TIMEOUT)
HANDOFF_RCX_RULES  = $(PLATFORM_DIR)/rcx_patterns.rules
TCLSH             ?= tclsh

SPEF_CORNERS      := SS TT FF
MODEL_CORNERS     := SS FF
HANDOFF_MODES     := func shift

# Functional models keep their release names (psw_SS.lib), the others carry
# their mode (psw_shift_SS.lib).
MODEL_TAGS     = $(MODEL_CORNERS) $(MODEL_CORNERS:%=shift_%)

# The functional constraints of the default 1.6 GHz grade keep their
# release name, and those of the 1.45 GHz grade carry it.
GRADE_1450_SDC = constraints/psw_grade_1450.sdc constraints/psw_func.sdc

HANDOFF_VIEWS  = $(addprefix $(HANDOFF_DIR)/,psw.gds psw.lef psw.v psw_physical.v psw_scan_chains.txt \
                   $(MODEL_TAGS:%=psw_%.lib) $(SPEF_CORNERS:%=psw_%.spef) $(HANDOFF_MODES:%=psw_%.sdc) \
                   psw_func_1450.sdc)
MODEL_REPORTS  = $(MODEL_TAGS:%=$(HANDOFF_DIR)/model_compare_%.txt)

$(HANDOFF_DIR)/%: private NUM_CORES = $(HANDOFF_THREADS)

.PHONY: handoff scan-chains check-pin-order check-pin-order-case

# The views, then their read-back: the pin order, the abstract routed at a
# top and held against the block's metal, the models against flat timing
# and the reset constraint at a top, each check with its bad inputs.
handoff: $(HANDOFF_VIEWS) $(MODEL_REPORTS) check-pin-order check-abstract check-abstract-case \
         check-abstract-layout check-abstract-layout-case check-model-case \
         check-reset-constraint check-reset-constraint-case
	@grep -h "^CHECK model_compare " $(MODEL_REPORTS)

# The routed database is written with its DEF.
$(HANDOFF_DB): $(HANDOFF_DEF) ;

# ============================================================================
# Session of one view
# ============================================================================
# A view is made only when its file is written and not empty. A failed or
# timed-out run removes the file, so that a later make does not take it as
# done. The end of the log is shown on a failure.
define view_run
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $@
	@$(1) $(HANDOFF_RUN) $(PNR_CMD) $(2) > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 || \
	 { tail -8 $(HANDOFF_WORK)/$(notdir $@).log; rm -f $@; echo "$(notdir $@) failed"; exit 1; }
	@test -s $@ || { tail -8 $(HANDOFF_WORK)/$(notdir $@).log; rm -f $@; echo "$(notdir $@) missing or empty"; exit 1; }
	@echo "wrote $@"
endef

# Libraries of one corner, the extracted layout and one mode's constraints
session = CORNER=$(1) SPEF=$(2) SDC="$(3)" STAGE_DB=$(HANDOFF_DB) LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)"

# ============================================================================
# Layout
# ============================================================================
$(HANDOFF_DIR)/psw.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	@rm -f $@
	cp $< $@
	@test -s $@ || { rm -f $@; echo "psw.gds missing or empty"; exit 1; }

$(HANDOFF_DIR)/psw.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl
	$(call view_run,STAGE_DB=$(HANDOFF_DB) LEF=$@,flow/handoff_abstract.tcl)

# ============================================================================
# Netlists
# ============================================================================
# Without taps, fill and decap, and with them and the supply connections
$(HANDOFF_DIR)/psw.v: $(HANDOFF_DB) signoff/checks/write_netlist.tcl
	$(call view_run,STAGE_DB=$(HANDOFF_DB) NETLIST=$@,signoff/checks/write_netlist.tcl)

$(HANDOFF_DIR)/psw_physical.v: $(HANDOFF_DB) flow/handoff_netlist.tcl
	$(call view_run,STAGE_DB=$(HANDOFF_DB) NETLIST=$@,flow/handoff_netlist.tcl)

# ============================================================================
# Scan chains
# ============================================================================
# The order and polarity of every chain, traced in the hand-off netlist. The
# script removes the old file first and writes the new one whole, so a
# failed run leaves none.
$(HANDOFF_DIR)/psw_scan_chains.txt: $(HANDOFF_DIR)/psw.v flow/scan_chains.py
	@mkdir -p $(HANDOFF_WORK)
	@$(PYTHON) flow/scan_chains.py --chains $(SCAN_CHAINS) $< $@ > $(HANDOFF_WORK)/$(notdir $@).log 2>&1 || \
	 { tail -8 $(HANDOFF_WORK)/$(notdir $@).log; echo "$(notdir $@) failed"; exit 1; }
	@tail -1 $(HANDOFF_WORK)/$(notdir $@).log

scan-chains: $(HANDOFF_DIR)/psw_scan_chains.txt

# ============================================================================
# Parasitics
# ============================================================================
$(HANDOFF_DIR)/psw_%.spef: $(HANDOFF_DB) flow/handoff_extract.tcl
	$(call view_run,STAGE_DB=$(HANDOFF_DB) RCX_RULES=$(HANDOFF_RCX_RULES) SPEF=$@,flow/handoff_extract.tcl)

# ============================================================================
# Constraints
# ============================================================================
# Each mode as the timer reads it after the tree, at SS, with the port
# budgets bound to the register nearest the mean clock arrival.
$(HANDOFF_DIR)/psw_%.sdc: constraints/psw_%.sdc $(HANDOFF_DIR)/psw_SS.spef $(HANDOFF_DB) \
                          flow/handoff_session.tcl signoff/checks/timing_inputs.tcl flow/handoff_sdc.tcl
	$(call view_run,$(call session,SS,$(HANDOFF_DIR)/psw_SS.spef,$<) OUTPUT_SDC=$@,flow/handoff_sdc.tcl)

$(HANDOFF_DIR)/psw_func_1450.sdc: $(GRADE_1450_SDC) $(HANDOFF_DIR)/psw_SS.spef $(HANDOFF_DB) \
                                  flow/handoff_session.tcl signoff/checks/timing_inputs.tcl flow/handoff_sdc.tcl
	$(call view_run,$(call session,SS,$(HANDOFF_DIR)/psw_SS.spef,$(GRADE_1450_SDC)) OUTPUT_SDC=$@,flow/handoff_sdc.tcl)

# ============================================================================
# Timing model
# ============================================================================
# The model counts the clock port's driving cell into every arc, so the model
# and its comparison read a copy of the mode's constraints without
# set_driving_cell. The shift copy also drops the case analysis on scan_en,
# which gives scan_en its arcs in the shift models. The other arcs can only
# widen by the paths that the case analysis would remove.
MODEL_EDIT_func   = -e '/^[[:space:]]*set_driving_cell/d'
MODEL_EDIT_shift  = $(MODEL_EDIT_func) -e '/^[[:space:]]*set_case_analysis.*scan_en/d'

$(HANDOFF_WORK)/psw_%_model.sdc: constraints/psw_%.sdc
	@mkdir -p $(@D)
	@rm -f $@
	sed $(MODEL_EDIT_$*) $< > $@.new
	@grep -q set_driving_cell $< && ! grep -q set_driving_cell $@.new || \
	 { rm -f $@.new; echo "set_driving_cell not found in $< or left in $@"; exit 1; }
	@test $* != shift || { grep -q 'set_case_analysis.*scan_en' $< && ! grep -q 'set_case_analysis.*scan_en' $@.new; } || \
	 { rm -f $@.new; echo "scan_en case analysis not found in $< or left in $@"; exit 1; }
	@mv $@.new $@

model_mode   = $(if $(findstring _,$(1)),$(firstword $(subst _, ,$(1))),func)
model_corner = $(lastword $(subst _, ,$(1)))

# One corner and one mode in each session. With several corners loaded,
# the fast model takes the slow clock to output. The timer leaves the OCV
# derates out of the clock-to-output and clock tree arcs, so
# model_derate.py scales them by the constraints' derates before the model
# is handed off.
define model_rules
$(HANDOFF_WORK)/psw_$(1)_tool.lib: $(HANDOFF_DIR)/psw_$(3).spef $(HANDOFF_WORK)/psw_$(2)_model.sdc $(HANDOFF_DB) \
                                   flow/handoff_session.tcl signoff/checks/timing_inputs.tcl flow/handoff_model.tcl
	$$(call view_run,$$(call session,$(3),$$<,$(HANDOFF_WORK)/psw_$(2)_model.sdc) LIBRARY=psw_$(1) LIBERTY=$$@,flow/handoff_model.tcl)

$(HANDOFF_DIR)/psw_$(1).lib: $(HANDOFF_WORK)/psw_$(1)_tool.lib $(HANDOFF_WORK)/psw_$(2)_model.sdc flow/model_derate.py
	@rm -f $$@
	@$(PYTHON) flow/model_derate.py --sdc $(HANDOFF_WORK)/psw_$(2)_model.sdc $$< $$@.new || \
	 { rm -f $$@.new; echo "psw_$(1).lib failed"; exit 1; }
	@mv $$@.new $$@
	@echo "wrote $$@"

$(HANDOFF_WORK)/port_timing_$(1).tsv: $(HANDOFF_DIR)/psw_$(3).spef $(HANDOFF_WORK)/psw_$(2)_model.sdc $(HANDOFF_DB) \
                                      flow/handoff_session.tcl signoff/checks/timing_inputs.tcl flow/port_timing.tcl
	$$(call view_run,$$(call session,$(3),$$<,$(HANDOFF_WORK)/psw_$(2)_model.sdc) OUTPUT=$$@,flow/port_timing.tcl)
endef

$(foreach tag,$(MODEL_TAGS),$(eval $(call model_rules,$(tag),$(call model_mode,$(tag)),$(call model_corner,$(tag)))))

.SECONDARY: $(MODEL_TAGS:%=$(HANDOFF_WORK)/psw_%_tool.lib) $(MODEL_TAGS:%=$(HANDOFF_WORK)/port_timing_%.tsv) \
            $(HANDOFF_MODES:%=$(HANDOFF_WORK)/psw_%_model.sdc)

# A failed comparison keeps its report beside the target as .failed.
$(HANDOFF_DIR)/model_compare_%.txt: $(HANDOFF_DIR)/psw_%.lib $(HANDOFF_WORK)/port_timing_%.tsv flow/model_compare.py
	@rm -f $@ $@.failed
	@$(PYTHON) flow/model_compare.py --name psw_$* --mode $(call model_mode,$*) $< $(HANDOFF_WORK)/port_timing_$*.tsv > $@.new; \
	 status=$$?; \
	 grep -h "^CHECK model_compare " $@.new || echo "CHECK model_compare psw_$* FAIL no summary line"; \
	 if [ $$status -ne 0 ]; then mv $@.new $@.failed; echo "report in $@.failed"; exit 1; fi
	@mv $@.new $@

# The case passes only when every model passes and the comparison fails on
# each model as the timer writes it, with optimistic arcs and nothing else,
# and on a model and flat timing that both lack one port's arcs.
MODEL_CASE_DIR = $(HANDOFF_DIR)/cases

.PHONY: check-model-case

check-model-case: $(MODEL_REPORTS) $(MODEL_TAGS:%=$(HANDOFF_WORK)/psw_%_tool.lib)
	@mkdir -p $(MODEL_CASE_DIR)
	@result=0; \
	 for tag in $(MODEL_TAGS); do \
	    report=$(MODEL_CASE_DIR)/model_compare_$${tag}_tool.txt; \
	    case $$tag in shift_*) mode=shift;; *) mode=func;; esac; \
	    $(PYTHON) flow/model_compare.py --name psw_$${tag}_tool --mode $$mode $(HANDOFF_WORK)/psw_$${tag}_tool.lib \
	        $(HANDOFF_WORK)/port_timing_$$tag.tsv > $$report 2>&1; \
	    status=$$?; \
	    line=$$(grep -h "^CHECK model_compare " $$report); \
	    case "$$status $$line" in \
	       "1 CHECK model_compare psw_$${tag}_tool FAIL "[1-9]*" arcs optimistic over 1 ps, 0 one-sided, 0 untimed, 0 unread;"*) \
	          echo "CASE model_tool_$$tag caught: $$line";; \
	       *) echo "CASE model_tool_$$tag not caught: $${line:-no line}"; result=1;; \
	    esac; \
	 done; \
	 $(PYTHON) tests/cases/checks/model_port_dropped.py $(HANDOFF_DIR)/psw_SS.lib $(HANDOFF_WORK)/port_timing_SS.tsv \
	    $(MODEL_CASE_DIR)/model_port_dropped.lib $(MODEL_CASE_DIR)/model_port_dropped.tsv || result=1; \
	 $(PYTHON) flow/model_compare.py --name model_port_dropped --mode func $(MODEL_CASE_DIR)/model_port_dropped.lib \
	    $(MODEL_CASE_DIR)/model_port_dropped.tsv > $(MODEL_CASE_DIR)/model_port_dropped.txt 2>&1; \
	 status=$$?; \
	 line=$$(grep -h "^CHECK model_compare " $(MODEL_CASE_DIR)/model_port_dropped.txt); \
	 case "$$status $$line" in \
	    "1 CHECK model_compare model_port_dropped FAIL 0 of "*" 0 one-sided, 4 untimed, 0 unread;"*) \
	       echo "CASE model_port_dropped caught: $$line";; \
	    *) echo "CASE model_port_dropped not caught: $${line:-no line}"; result=1;; \
	 esac; \
	 exit $$result

# ============================================================================
# Reset constraint of the top
# ============================================================================
# A top holding the block's model takes the reset constraint of the
# integration notes at each grade, and the bound must end at the block's pin
# at the bound of the grade's hand-off constraints. The models serve both
# grades. The case leaves the model's setup arc on rst_n in place, which
# moves the bound.
RESET_TOP_DIR  = $(HANDOFF_DIR)/reset_top
RESET_GRADES  := 1600 1450
RESET_TOP_1600 = tests/cases/checks/reset_top.sdc
RESET_TOP_1450 = tests/cases/checks/reset_top_1450.sdc
RESET_SDC_1600 = $(HANDOFF_DIR)/psw_func.sdc
RESET_SDC_1450 = $(HANDOFF_DIR)/psw_func_1450.sdc
reset_check = MODEL_LIB=$(HANDOFF_DIR)/psw_$(1).lib TOP_NETLIST=tests/cases/checks/reset_top.v TOP_SDC=$(2) \
              BLOCK_SDC=$(3) $(HANDOFF_RUN) $(PNR_CMD) flow/check_reset_constraint.tcl

.PHONY: check-reset-constraint check-reset-constraint-case

check-reset-constraint: private NUM_CORES = 1
check-reset-constraint: $(MODEL_CORNERS:%=$(HANDOFF_DIR)/psw_%.lib) $(foreach grade,$(RESET_GRADES),$(RESET_SDC_$(grade)))
	@mkdir -p $(RESET_TOP_DIR)
	@result=0; \
	 $(foreach grade,$(RESET_GRADES),$(foreach corner,$(MODEL_CORNERS), \
	    log=$(RESET_TOP_DIR)/$(corner)_$(grade).log; \
	    $(call reset_check,$(corner),$(RESET_TOP_$(grade)),$(RESET_SDC_$(grade))) > $$log 2>&1 || result=1; \
	    grep -h "^CHECK reset_constraint " $$log || { tail -5 $$log; result=1; };)) \
	 exit $$result

check-reset-constraint-case: private NUM_CORES = 1
check-reset-constraint-case: $(HANDOFF_DIR)/psw_SS.lib $(RESET_SDC_1600)
	@mkdir -p $(RESET_TOP_DIR)
	@sed '/set_disable_timing/d' $(RESET_TOP_1600) > $(RESET_TOP_DIR)/arc_kept.sdc
	@$(call reset_check,SS,$(RESET_TOP_DIR)/arc_kept.sdc,$(RESET_SDC_1600)) > $(RESET_TOP_DIR)/arc_kept.log 2>&1; \
	 status=$$?; \
	 line=$$(grep -h "^CHECK reset_constraint " $(RESET_TOP_DIR)/arc_kept.log); \
	 case "$$status $$line" in \
	    "1 CHECK reset_constraint FAIL psw_SS required "*) echo "CASE reset_arc_kept caught: $$line";; \
	    *) echo "CASE reset_arc_kept not caught: $${line:-no line}"; exit 1;; \
	 esac

# ============================================================================
# Pin order
# ============================================================================
PIN_CHECK_LEF ?= $(HANDOFF_DIR)/psw.lef

check-pin-order: $(PIN_CHECK_LEF)
	@$(TCLSH) flow/check_pin_order.tcl $(PIN_CHECK_LEF) flow/pin_order.tcl

# The case passes only when the check passes on the written LEF and fails
# on the copy with two pins exchanged.
PIN_CASE_DIR = $(HANDOFF_DIR)/cases

$(PIN_CASE_DIR)/pin_order_swap.lef: $(HANDOFF_DIR)/psw.lef tests/cases/checks/pin_order_swap.tcl
	@mkdir -p $(@D)
	$(TCLSH) tests/cases/checks/pin_order_swap.tcl $< $@

check-pin-order-case: $(PIN_CASE_DIR)/pin_order_swap.lef
	@$(TCLSH) flow/check_pin_order.tcl $(HANDOFF_DIR)/psw.lef flow/pin_order.tcl > $(PIN_CASE_DIR)/layout.txt 2>&1; \
	 layout=$$?; \
	 $(TCLSH) flow/check_pin_order.tcl $< flow/pin_order.tcl > $(PIN_CASE_DIR)/pin_order_swap.txt 2>&1; \
	 status=$$?; \
	 line=$$(grep -h "^CHECK pin_order " $(PIN_CASE_DIR)/pin_order_swap.txt); \
	 case "$$layout $$status $$line" in \
	    "0 1 CHECK pin_order FAIL "*) echo "CASE pin_order_swap caught: $$line";; \
	    *) cat $(PIN_CASE_DIR)/layout.txt; echo "CASE pin_order_swap not caught: $${line:-no line}"; exit 1;; \
	 esac
