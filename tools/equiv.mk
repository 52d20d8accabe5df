EQUIV_WALL := 600

# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the
# resolved folder with its inputs in in/ below. Only exit 0 is a proof: 2 means no answer.
define prove_equivalence
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS)) \
	    $(addprefix --remove-port ,$(EQUIV_DROP_OUTPUTS)) \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(SYNTH_RTL_FILES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/equiv_job.py --folder "$$(realpath $(EQUIV_DIR))" --netlist $(EQUIV_NETLIST) \
	    --top $(TOP) --clock $(CLOCK_PORT) --lib $(EQUIV_LIBS) --hints $(EQUIV_HINTS) \
	    --threads $(THREADS) --wall $(EQUIV_WALL) $(if $(EQUIV_GOLDEN),--golden $(EQUIV_GOLDEN)) \
	    $(if $(EQUIV_DROP_OUTPUTS),--drop-output $(EQUIV_DROP_OUTPUTS)) \
	    $(if $(EQUIV_CONSTANTS),--constant $(EQUIV_CONSTANTS))
	cd "$$(realpath $(EQUIV_DIR))" && { \
	    $(EQUIV_RUN) job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h -E 'Found difference|Verdict' eqcheck.out; exit $$status; }
endef

# The proof must find the OR2 that swap_gate.py puts into a copy of the final netlist. Only exit 1
# with the checker's verdict counts, since a time-out (exit 2) or a refused input is no catch.
EQUIV_FAULT_NETLIST = $(BUILD_DIR)/faults/swapped_gate/$(TOP).v

.PHONY: equiv-selftest
equiv-selftest: $(FINAL_DIR)/$(TOP).v
	python3 tests/faults/swap_gate.py $< $(EQUIV_FAULT_NETLIST) --unit u_bin_in
	python3 checks/expect_failure.py --name equiv --output $(SELFTEST_DIR)/equiv.txt --status 2 \
	    --search $(BUILD_DIR)/equiv/swapped_gate/eqcheck.out \
	    --expect 'Found difference for' --expect 'Verdict: NOT-EQUIVALENT \(exit 1\)' \
	    $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_FAULT_NETLIST)
