# ============================================================================
# eco.mk  Patched sources of the metal-only ECO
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
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases/model $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
