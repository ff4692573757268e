# ============================================================================
# equivalence.mk  Equivalence of the last netlist against the RTL
# ============================================================================
# The checker refuses a path through a link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
EQ_DIR        = $(realpath $(BUILD))/eq
EQ_NETLIST   ?= $(ROUTE_DB)
EQ_LIBS       = $(foreach vt,LVT SLVT RVT, \
                  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
EQ_WALL_S    ?= 1800

.PHONY: equivalence
equivalence: $(EQ_NETLIST) $(SYNTH_NET)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top psw $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) > $(EQ_DIR)/ref.log 2>&1
	STAGE_DB=$(EQ_NETLIST) STAGE_NETLIST=$(EQ_DIR)/stage.v $(PNR_CMD) flow/write_netlist.tcl > $(EQ_DIR)/netlist.log 2>&1
	$(PYTHON) flow/strip_ports.py $(EQ_DIR)/stage.v $(EQ_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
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
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: exit $$status (only 0 passes)"; exit 1; fi
