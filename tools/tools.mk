SYNTH := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIV := eqcheck

# the router runs openroad scripts, and the stock flow finds it by this name
OPENROAD_EXE := $(shell command -v $(ROUTER))

PNR = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS)
SIM_RUN = $(SIMULATOR) sim
EQUIV_RUN = $(EQUIV) --config

# synthesis
SYNTH_EFFORT := high

# leak_price prices an slvt cell above its lvt twin, which keeps slvt well under the third that is allowed.
# latency 0 because port budgets count from the mean clock arrival at the registers, not from the clock port.
SYNTH_FIGURES := leak_price 0.15 latency 0
SYNTH_VERSION = $(shell $(SYNTH) --version)

# an sdc line that synthesis cannot run is only a warning (SDC-002), so the log is searched for it
define synthesize
	SYNTH_TOP=$(TOP) \
	SYNTH_DIR=$(SYNTH_DIR) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_RESET=$(RESET_PORT) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_FIGURES="$(SYNTH_FIGURES)" \
	SYNTH_RTL="$(SYNTH_RTL_FILES)" \
	SYNTH_INCLUDES="$(RTL_INCLUDES)" \
	SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_SDC_DIR=$(SDC_HELPER_DIR) \
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -E 'SDC-[0-9]+' $(SYNTH_DIR)/synth.log
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log
endef

# four-state simulation: $(1) top, $(2) sources, $(3) log
# the simulator exits 1 on $error, $fatal or a failed assertion
define simulate
	$(SIM_RUN) --threads $(THREADS) --seed 1 --top $(1) $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# netlist simulation with the kit's cell models: $(1) top, $(2) sources, $(3) log, $(4) plusargs
# -nospecify leaves out the models' zero-delay paths and timing checks
define simulate_gates
	$(SIM_RUN) --threads $(THREADS) --seed 1 -nospecify --top $(1) $(2) $(4) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

include tools/equiv.mk

# simulation with a value dump of every signal and array: $(1) top, $(2) sources, $(3) log, $(4) dump, $(5) plusargs
define simulate_dump
	$(SIM_RUN) --threads $(THREADS) --seed 1 --top $(1) -vcd $(4) +vcd_arrays $(2) $(5) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# a cone of a change in metal alone, mapped onto the spare cells' masters
# The caller appends the cone's Verilog, its top, the netlist to write and the cells that may be used.
MAP_CONE = MAP_CONE_LIBS="$(LIBS_LVT_SS)" $(SYNTH) tools/map_cone.tcl
