# Verification tool command lines

FOUR_STATE_SIMULATOR = poppy sim -nospecify --threads $(VERIFY_THREADS) --top {top} -f {files}
SHIFT_SIMULATOR = poppy sim -nospecify --threads $(VERIFY_THREADS) --top {top} -f {files}

# Equivalence of the netlist with the RTL, scan shift off and the scan outputs left out on both sides
EQUIVALENCE_DIR = $(VERIFY_DIR)/equivalence.$(NETLIST_NAME)
EQUIVALENCE_BUDGET ?= 3600
REFERENCE := $(VERIFY_DIR)/reference/$(LEVEL).v

$(REFERENCE): $(RTL_FILES) $(SETTING_FILES)
	@mkdir -p $(dir $@)
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) $(addprefix -I ,$(RTL_INCLUDE_DIRS)) \
		$(addprefix -D ,$(RTL_DEFINES)) $(addprefix --blackbox ,$(PARTITIONS)) --remove-port scan_out \
		--findings $@.findings -o $@ $(RTL_FILES)

equivalence: netlist $(REFERENCE)
	@rm -rf $(EQUIVALENCE_DIR)
	python3 tools/equivalence_job.py --folder $(EQUIVALENCE_DIR) --reference $(REFERENCE) --netlist $(NETLIST) \
		--top $(LEVEL) --lib $(LIB_FILES) $(MACRO_LIB_FILES) --clock $(CLOCK_PORTS) --constant scan_en=0 \
		--remove-port scan_out --budget $(EQUIVALENCE_BUDGET) --threads $(VERIFY_THREADS)
	@echo "equivalence: $(NETLIST) against the RTL of $(LEVEL) $(REV)"
	cd "$$(realpath $(EQUIVALENCE_DIR))" && start=$$(date +%s) && \
		{ eqcheck --config job.yaml 2>&1 | tee run.log; status=$${PIPESTATUS[0]}; } && \
		echo "equivalence: eqcheck exit $$status after $$(( $$(date +%s) - start )) s" && \
		if [ $$status -ne 0 ]; then echo "equivalence: FAIL"; exit 1; fi && echo "equivalence: PASS"
