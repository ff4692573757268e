# ============================================================================
# eco_equivalence.mk  Checker runs of the metal-only ECO
# ============================================================================
# The checker refuses a path through a link and inputs in its working
# folder, so each run is in the real build folder with its inputs one below.
ECO_DIFF_DIR  = $(realpath $(BUILD))/eco/diff
ECO_EQ_DIR    = $(realpath $(BUILD))/eco/equivalence
ECO_EQ_WALL_S ?= 1800

# ============================================================================
# Changed registers
# ============================================================================
# The base and patched netlists are compared register by register, with
# registers paired by name. Every differing point is listed, so the list is
# the change.
$(ECO_CHANGED): $(ECO_SYNTH_NET) $(ECO_DIR)/base.md5 tools/eco_equivalence.mk tools/eco_points.py
	$(call eco_start,comparison)
	rm -rf $(ECO_DIFF_DIR)
	mkdir -p $(ECO_DIFF_DIR)/in
	cp $(SYNTH_NET) $(ECO_DIFF_DIR)/in/base.v
	cp $(ECO_SYNTH_NET) $(ECO_DIFF_DIR)/in/patched.v
	{ echo "input_paths: ['in/base.v', 'in/patched.v']"; \
	  echo "verilog_design1_top: 'psw'"; \
	  echo "verilog_design2_top: 'psw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['clk']"; \
	  echo "max_reported_differences: 100000"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(ECO_EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_DIFF_DIR)/job.yaml
	cd $(ECO_DIFF_DIR) && eqcheck --config job.yaml > run.log 2>&1; \
	    $(PYTHON) $(CURDIR)/tools/eco_points.py report.json $$? $@.new
	mv $@.new $@
	$(call eco_end,comparison)

# ============================================================================
# ECO netlist against the patched RTL
# ============================================================================
# Spares that the ECO left unused are taken off a copy of the netlist, as
# are the scan outputs, which the RTL lacks.
$(ECO_EQ_RESULT): $(ECO_NETLIST) $(ECO_SYNTH_NET) $(ECO_SPARES) tools/eco_equivalence.mk eco/eco_strip_spares.py
	$(call eco_start,equivalence)
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	gatesyn ref --top psw $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(ECO_EQ_DIR)/in/findings.txt -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL) > $(ECO_EQ_DIR)/ref.log 2>&1
	$(PYTHON) eco/eco_strip_spares.py $(ECO_NETLIST) $(ECO_SPARES) $(ECO_EQ_DIR)/stripped.v
	$(PYTHON) flow/strip_ports.py $(ECO_EQ_DIR)/stripped.v $(ECO_EQ_DIR)/in/net.v scan_out
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'psw'"; \
	  echo "verilog_design2_top: 'psw'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(ECO_EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	    if [ $$status -eq 0 ]; then echo "equivalence PASS (patched RTL against the ECO netlist)"; \
	    else echo "equivalence FAIL (exit $$status, only 0 passes)"; fi > $@.new
	cat $@.new
	mv $@.new $@
	$(call eco_end,equivalence)
