# ============================================================================
# check_abstract.mk  LEF abstract routed to at a top
# ============================================================================
ABSTRACT_CHECK_LEF     ?= $(HANDOFF_DIR)/psw.lef
ABSTRACT_TOP_DIR       ?= $(HANDOFF_DIR)/top
ABSTRACT_THREADS       ?= 4
ABSTRACT_TIMEOUT       ?= 300
ABSTRACT_RUN            = timeout $(ABSTRACT_TIMEOUT)

# The platform's technology, tracks and routing layers. The margin is a
# whole number of every track step and of the row height, so the block's
# pins stay on the top's tracks.
ABSTRACT_PLATFORM       = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                          MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                          FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl
ABSTRACT_MARGIN_UM     ?= 17.28

check-abstract: private NUM_CORES = $(ABSTRACT_THREADS)

.PHONY: check-abstract

# ============================================================================
# Abstract at a top
# ============================================================================
# The check passes only on its own PASS line and a clean exit. A crash or a
# time-out leaves neither, and fails with the end of the log.
check-abstract: $(ABSTRACT_CHECK_LEF)
	@mkdir -p $(ABSTRACT_TOP_DIR)
	@log=$(ABSTRACT_TOP_DIR)/check_abstract.log; \
	 $(ABSTRACT_PLATFORM) ABSTRACT_LEF=$(abspath $<) TOP_DIR=$(ABSTRACT_TOP_DIR) \
	 TOP_MARGIN_UM=$(ABSTRACT_MARGIN_UM) \
	    $(ABSTRACT_RUN) $(PNR_CMD) flow/check_abstract.tcl > $$log 2>&1; \
	 status=$$?; \
	 line=$$(grep -h "^CHECK abstract " $$log | tail -1); \
	 case "$$status $$line" in \
	    "0 CHECK abstract PASS "*) echo "$$line";; \
	    *) [ -n "$$line" ] || tail -8 $$log; \
	       echo "$${line:-CHECK abstract FAIL none, exit status $$status}"; exit 1;; \
	 esac
