# ============================================================================
# check_pins.mk  Die and pins held to release 1.3
# ============================================================================
PINS_RELEASE_LIST := flow/pins_release_1_3.txt
PINS_RELEASE_SUM  := eco/base_release.sha256
PINS_RELEASE_NAME := release 1.3, run r11, commit ffee33d
PINS_RELEASE_DEF  ?= $(FINAL_DEF)
PINS_DEF          ?= $(FINAL_DEF)
PINS_DIR          ?= $(BUILD_DIR)/checks/pins
PINS_CASE_DIR     ?= $(BUILD_DIR)/checks/cases/pins
PINS_CASE_PIN     := index_data[40]

.PHONY: pins-release check-pins check-pins-case

# ============================================================================
# Release list
# ============================================================================
# Written once from the final DEF of release 1.3, which must match the
# checksum that the ECO starts from.
pins-release:
	@test -s $(PINS_RELEASE_DEF) || { echo "no layout $(PINS_RELEASE_DEF)"; exit 1; }
	@sum=$$(awk '{ print $$1 }' $(PINS_RELEASE_SUM)); \
	 test -n "$$sum" || { echo "no checksum in $(PINS_RELEASE_SUM)"; exit 1; }; \
	 test "$$(sha256sum < $(PINS_RELEASE_DEF) | awk '{ print $$1 }')" = "$$sum" || \
	 { echo "$(PINS_RELEASE_DEF) is not the final DEF of release 1.3 (checksum in $(PINS_RELEASE_SUM))"; exit 1; }
	$(PYTHON) flow/pin_list.py write $(PINS_RELEASE_DEF) $(PINS_RELEASE_LIST) \
	    --source "$(PINS_RELEASE_NAME)" --target pins-release

# ============================================================================
# Final layout
# ============================================================================
# No prerequisite, so that a layout given by PINS_DEF or FINAL_DEF is
# checked as it is and never rebuilt. A missing layout fails.
check-pins:
	@mkdir -p $(PINS_DIR)
	@rm -f $(PINS_DIR)/pins.txt $(PINS_DIR)/check_pins.log
	@log=$(PINS_DIR)/check_pins.log; \
	 $(PYTHON) flow/pin_list.py check $(PINS_DEF) $(PINS_DIR)/pins.txt --release $(PINS_RELEASE_LIST) \
	    --target check-pins > $$log 2>&1; \
	 $(call exit_verdict,pins,$$log,grep -v "^CHECK pins " $$log | tail -12;)

# ============================================================================
# Bad input
# ============================================================================
# One pin of a copy of the layout is moved by one track along its edge. The
# case counts as caught only when the layout passes and the copy fails with
# that pin moved.
PINS_CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-pins

check-pins-case:
	@rm -rf $(PINS_CASE_DIR) && mkdir -p $(PINS_CASE_DIR)
	@$(PINS_CASE_MAKE) PINS_DEF=$(PINS_DEF) PINS_DIR=$(PINS_CASE_DIR)/layout \
	    > $(PINS_CASE_DIR)/layout.txt 2>&1 && layout=0 || layout=1; \
	 $(PYTHON) tests/cases/checks/pins_moved.py $(PINS_DEF) $(PINS_CASE_DIR)/pins_moved.def "$(PINS_CASE_PIN)" \
	    > $(PINS_CASE_DIR)/pins_moved.log 2>&1 || { cat $(PINS_CASE_DIR)/pins_moved.log; echo "CASE pins_moved not made"; exit 1; }; \
	 $(PINS_CASE_MAKE) PINS_DEF=$(PINS_CASE_DIR)/pins_moved.def PINS_DIR=$(PINS_CASE_DIR)/moved \
	    > $(PINS_CASE_DIR)/verdict.txt 2>&1 && moved=0 || moved=1; \
	 line=$$(grep -h "^CHECK pins " $(PINS_CASE_DIR)/verdict.txt); \
	 named=$$(grep -h "^PINS moved " $(PINS_CASE_DIR)/verdict.txt | grep -F " $(PINS_CASE_PIN) moved "); \
	 case "$$layout $$moved $$line" in \
	    "0 1 CHECK pins FAIL 1 of "*) [ -n "$$named" ] && echo "CASE pins_moved caught: $$line" && exit 0;; \
	 esac; \
	 echo "CASE pins_moved not caught: $${line:-no line}, layout: $$(grep -h "^CHECK pins " $(PINS_CASE_DIR)/layout.txt)"; \
	 exit 1
