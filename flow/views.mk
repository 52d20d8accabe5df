VIEWS_STAGE   ?= final
VIEWS_DIR     ?= $(FLOW_BUILD)/views
VIEWS_WORK    ?= $(VIEWS_DIR)/work
VIEWS_DB      ?= $(if $(filter final,$(VIEWS_STAGE)),$(FLOW_BUILD)/final/$(DESIGN_NAME).odb,$(FLOW_BUILD)/$(VIEWS_STAGE)/$(VIEWS_STAGE).odb)
VIEWS_DEF     ?= $(VIEWS_DB:.odb=.def)
VIEWS_GDS     ?= $(FLOW_BUILD)/final/$(DESIGN_NAME).gds
VIEWS_SHIFT_SDC ?= constraints/$(DESIGN_NAME)_shift.sdc
VIEWS_MACROS  := fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64

# A placed stage is timed with an ideal clock and wires estimated from placement. Stages
# between the clock tree and detailed routing have neither wires nor an ideal clock.
VIEWS_PLACED_STAGES := floorplan pins macros tapcells pdn scan_swap global_place scan_stitch detail_place spares
VIEWS_ROUTED_STAGES := droute eco final
VIEWS_LAYOUT  := $(or $(if $(filter $(VIEWS_STAGE),$(VIEWS_PLACED_STAGES)),placed), \
                      $(if $(filter $(VIEWS_STAGE),$(VIEWS_ROUTED_STAGES)),routed), \
                      $(error views are written from a placed or a routed stage, not $(VIEWS_STAGE)))

# the platform's extraction rules hold one model, which serves both corners
VIEWS_RC_MODEL_ss := 0
VIEWS_RC_MODEL_ff := 0

VIEWS_LEF     := $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_NETLIST := $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEWS_LIBS    := $(VIEWS_DIR)/$(DESIGN_NAME)_ss.lib $(VIEWS_DIR)/$(DESIGN_NAME)_ff.lib
VIEWS_SPEFS   := $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef $(VIEWS_DIR)/$(DESIGN_NAME)_ff.spef
VIEWS_SDCS    := $(VIEWS_DIR)/$(DESIGN_NAME).sdc $(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc
VIEWS_CHAINS  := $(VIEWS_DIR)/$(DESIGN_NAME)_chains.tsv
VIEWS_FILES   := $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_CHAINS)
VIEWS_STITCH  ?= $(PLACE_BUILD)/scan_stitch/chains.tsv
VIEWS_SPARES  := $(VIEWS_DIR)/$(DESIGN_NAME)_spares.tsv $(VIEWS_DIR)/$(DESIGN_NAME)_clock_leaves.tsv

# $(1) script, $(2) log, $(3) settings of the session
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LAYOUT=$(VIEWS_LAYOUT) $(3) \
	    $(PNR) $(FLOW_DIR)/views/$(1) > $(VIEWS_WORK)/$(2) 2>&1 \
	    || { tail -n 30 $(VIEWS_WORK)/$(2) ; exit 1 ; }
endef

# a placed layout has no gds yet
.PHONY: views views-check views-check-selftest
views: $(VIEWS_FILES) $(if $(filter routed,$(VIEWS_LAYOUT)),$(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_SPARES))

# abstract and scan netlist
$(VIEWS_LEF) $(VIEWS_NETLIST) &: $(VIEWS_DB) $(FLOW_DIR)/views/abstract.tcl
	$(call views_session,abstract.tcl,abstract.log,VIEWS_LEF=$(VIEWS_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST))

# chain table for the top's test flow, traced in the netlist
$(VIEWS_CHAINS): $(VIEWS_NETLIST) $(FLOW_DIR)/views/scan_table.tcl
	$(call views_session,scan_table.tcl,scan_table.log,VIEWS_NETLIST=$< VIEWS_SCAN_TABLE=$@)

# Timing models are written from the func constraints without set_driving_cell, since the
# chip brings its own drivers and one on clk would be counted into every arc. The case
# analysis on scan_en is dropped too, so that scan_en keeps its setup and hold arcs.
$(VIEWS_WORK)/timing_model.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_case_analysis .*scan_en/d' $< > $@.new
	! grep -n 'set_driving_cell\|set_case_analysis' $@.new
	mv $@.new $@

# each corner has a session of its own, since with both loaded the fast model gets the slow clock-to-output
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef: $(VIEWS_DB) $(VIEWS_WORK)/timing_model.sdc \
        $(FLOW_DIR)/views/timing_model.tcl $(FLOW_DIR)/views/read_corner.tcl
	$(call views_session,timing_model.tcl,timing_model_$*.log,VIEWS_CORNER=$* VIEWS_RC_MODEL=$(VIEWS_RC_MODEL_$*) \
	    VIEWS_SDC=$(VIEWS_WORK)/timing_model.sdc VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef \
	    VIEWS_LIB=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.lib)

# constraints of each mode as read on this layout
VIEWS_CONSTRAINT_DEPS := $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef \
    $(FLOW_DIR)/views/constraints.tcl $(FLOW_DIR)/views/read_corner.tcl
VIEWS_CONSTRAINT_SETTINGS = VIEWS_CORNER=ss VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_ss.spef \
    VIEWS_MODE_SDC=$< VIEWS_WRITTEN_SDC=$@

$(VIEWS_DIR)/$(DESIGN_NAME).sdc: $(FLOW_SDC) $(VIEWS_CONSTRAINT_DEPS)
	$(call views_session,constraints.tcl,constraints_func.log,$(VIEWS_CONSTRAINT_SETTINGS))

$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: $(VIEWS_SHIFT_SDC) $(VIEWS_CONSTRAINT_DEPS)
	$(call views_session,constraints.tcl,constraints_shift.log,$(VIEWS_CONSTRAINT_SETTINGS))

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# the spare table of the spares stage, and the clock leaves of the final layout
$(VIEWS_DIR)/$(DESIGN_NAME)_spares.tsv: $(FLOW_BUILD)/spares/spares.odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/spares/spares.tsv $@

$(VIEWS_DIR)/$(DESIGN_NAME)_clock_leaves.tsv: $(FLOW_BUILD)/final/$(DESIGN_NAME).odb
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/final/clock_leaves.tsv $@

# port times of the block with its own parasitics, and of each model read back as the top reads it
$(VIEWS_WORK)/block_ports_%.tsv: $(VIEWS_DB) $(VIEWS_WORK)/timing_model.sdc $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef \
        $(FLOW_DIR)/views/block_ports.tcl $(FLOW_DIR)/views/port_times.tcl $(FLOW_DIR)/views/read_corner.tcl
	$(call views_session,block_ports.tcl,block_ports_$*.log,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/timing_model.sdc \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef VIEWS_PORT_TIMES=$@)

# The srams sit inside the model, so their derate goes. The derates of the cells stay: the model's
# clock-to-output arcs are written without them, and the top derates them as any cell.
$(VIEWS_WORK)/model_ports.sdc: $(VIEWS_WORK)/timing_model.sdc
	sed -e '/sram_cells/d' $< > $@.new
	mv $@.new $@

$(VIEWS_WORK)/model_ports_%.tsv: $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(VIEWS_LEF) $(VIEWS_WORK)/model_ports.sdc \
        $(FLOW_DIR)/views/model_ports.tcl $(FLOW_DIR)/views/port_times.tcl
	$(call views_session,model_ports.tcl,model_ports_$*.log,VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB=$< \
	    VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_ports.sdc VIEWS_WORK=$(VIEWS_WORK) VIEWS_PORT_TIMES=$@)

# checks of the views against the layout they were written from
# ps allowed between the port times of a model and of the block, on every arc and the insertion delay
VIEWS_TOLERANCE := 5
VIEWS_PORT_TIMES := $(foreach corner,ss ff,$(VIEWS_WORK)/block_ports_$(corner).tsv $(VIEWS_WORK)/model_ports_$(corner).tsv)
VIEWS_CHECK_GDS = $(if $(filter routed,$(VIEWS_LAYOUT)),--gds $(VIEWS_DIR)/$(DESIGN_NAME).gds \
    --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt)
VIEWS_CHECK_ARGS = --design $(DESIGN_NAME) --def $(VIEWS_DEF) --macros $(VIEWS_MACROS) \
    --netlist $(VIEWS_NETLIST) --spef $(VIEWS_SPEFS) --lib ss=$(word 1,$(VIEWS_LIBS)) ff=$(word 2,$(VIEWS_LIBS)) \
    $(VIEWS_CHECK_GDS) --edge-layers west=$(PIN_LAYER_SIDE) east=$(PIN_LAYER_SIDE) north=$(PIN_LAYER_NORTH) \
    --blocked M1 M2 M3 M4 M5 M6 M7 M8 --supply-layer M9 --free V9 Pad \
    --strap-width $(PDN_M9_WIDTH) --strap-pitch $(PDN_M9_PITCH) --tolerance $(VIEWS_TOLERANCE) \
    --stitch-table $(VIEWS_STITCH)
VIEWS_CHECK_DEPS = $(VIEWS_FILES) $(VIEWS_DEF) $(VIEWS_PORT_TIMES) $(VIEWS_STITCH) \
    $(if $(filter routed,$(VIEWS_LAYOUT)),$(VIEWS_DIR)/$(DESIGN_NAME).gds)
views_port_times = $(foreach corner,ss ff,$(corner)=$(VIEWS_WORK)/block_ports_$(corner).tsv,$(VIEWS_WORK)/$(1)_$(corner).tsv)

views-check: $(VIEWS_CHECK_DEPS)
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) --lef $(VIEWS_LEF) \
	    --port-times $(call views_port_times,model_ports) --scan-table $(VIEWS_CHAINS)

# Each check must fail on a bad copy of one view: $(1) name, $(2) start of the expected line,
# $(3) arguments that stand in for the good views.
comma := ,
define views_selftest
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) $(3) > $(VIEWS_WORK)/$(1).txt ; test $$? -eq 1
	grep -F -- '$(2)' $(VIEWS_WORK)/$(1).txt
endef

VIEWS_GOOD_REST = --port-times $(call views_port_times,model_ports) --scan-table $(VIEWS_CHAINS)
VIEWS_LEF_MUTANTS := missing-pin moved-pin wrong-layer swapped-use closed-top
VIEWS_SWAPPED := $(VIEWS_WORK)/swapped

$(VIEWS_WORK)/%.lef: $(VIEWS_LEF) checks/views_mutants.py
	python3 checks/views_mutants.py $* $< $@

# models with one arc moved at the slow corner and the fast model as it is: the early
# clock-to-output of sym_valid 10 ps late (slow-output), the rising setup of td_valid
# 10 ps more (moved-setup)
VIEWS_LIB_MUTANTS := slow-output moved-setup

$(VIEWS_LIB_MUTANTS:%=$(VIEWS_WORK)/%_ss.lib): $(VIEWS_WORK)/%_ss.lib: $(word 1,$(VIEWS_LIBS)) checks/views_mutants.py
	python3 checks/views_mutants.py $* $< $@

$(VIEWS_LIB_MUTANTS:%=$(VIEWS_WORK)/%_ff.lib): $(VIEWS_WORK)/%_ff.lib: $(word 2,$(VIEWS_LIBS))
	cp $< $@

define views_mutant_ports
$(VIEWS_WORK)/$(1)_ports_%.tsv: $(VIEWS_WORK)/$(1)_%.lib $(VIEWS_LEF) $(VIEWS_WORK)/model_ports.sdc \
        $(FLOW_DIR)/views/model_ports.tcl $(FLOW_DIR)/views/port_times.tcl
	$$(call views_session,model_ports.tcl,$(1)_ports_$$*.log,VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIB=$$< \
	    VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_ports.sdc VIEWS_WORK=$(VIEWS_WORK) VIEWS_PORT_TIMES=$$@)
endef
$(foreach mutant,$(VIEWS_LIB_MUTANTS),$(eval $(call views_mutant_ports,$(mutant))))

# the block's required time of td_valid, as the check reads it, against the timer's own path
VIEWS_PATH_PORT := td_valid

$(VIEWS_WORK)/required_path_%.log: $(VIEWS_WORK)/block_ports_%.tsv $(FLOW_DIR)/views/required_path.tcl
	$(call views_session,required_path.tcl,required_path_$*.log.new,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/timing_model.sdc \
	    VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef VIEWS_PORT=$(VIEWS_PATH_PORT) VIEWS_PORT_TIMES=$<)
	mv $@.new $@

# a netlist with two chain links swapped
$(VIEWS_SWAPPED)/chains.tsv: $(VIEWS_NETLIST) $(VIEWS_STITCH) checks/swap_scan_links.py $(FLOW_DIR)/views/scan_table.tcl
	@mkdir -p $(@D)
	python3 checks/swap_scan_links.py $(VIEWS_NETLIST) $(VIEWS_STITCH) $(@D)/$(DESIGN_NAME).v
	$(call views_session,scan_table.tcl,scan_table_swapped.log,VIEWS_NETLIST=$(@D)/$(DESIGN_NAME).v VIEWS_SCAN_TABLE=$@)

views-check-selftest: $(VIEWS_CHECK_DEPS) $(addprefix $(VIEWS_WORK)/,$(addsuffix .lef,$(VIEWS_LEF_MUTANTS))) \
        $(foreach corner,ss ff,$(VIEWS_LIB_MUTANTS:%=$(VIEWS_WORK)/%_ports_$(corner).tsv) \
        $(VIEWS_WORK)/required_path_$(corner).log) $(VIEWS_SWAPPED)/chains.tsv
	grep -h '^views: $(VIEWS_PATH_PORT) ' $(foreach corner,ss ff,$(VIEWS_WORK)/required_path_$(corner).log)
	$(call views_selftest,missing-pin,FAIL lef: port clk is missing,--lef $(VIEWS_WORK)/missing-pin.lef $(VIEWS_GOOD_REST))
	$(call views_selftest,moved-pin,FAIL lef: pin bin_valid has M4 0 88.176 0.084 88.2 where the DEF has M4 0 88.128,\
	    --lef $(VIEWS_WORK)/moved-pin.lef $(VIEWS_GOOD_REST))
	$(call views_selftest,wrong-layer,FAIL lef: pin clk is on M4 at the north edge$(comma) where pins are on M5,\
	    --lef $(VIEWS_WORK)/wrong-layer.lef $(VIEWS_GOOD_REST))
	$(call views_selftest,swapped-use,FAIL lef: supply VSS has USE POWER$(comma) not GROUND,\
	    --lef $(VIEWS_WORK)/swapped-use.lef $(VIEWS_GOOD_REST))
	$(call views_selftest,closed-top,FAIL lef: the M9 obstruction covers the supply pins,\
	    --lef $(VIEWS_WORK)/closed-top.lef $(VIEWS_GOOD_REST))
	grep -x 'FAIL lef: Pad is obstructed$(comma) but must stay free for the top' $(VIEWS_WORK)/closed-top.txt
	$(call views_selftest,slow-output,FAIL lib ss: clock to output$(comma) early of sym_valid (rise) is,\
	    --lef $(VIEWS_LEF) --port-times $(call views_port_times,slow-output_ports) --scan-table $(VIEWS_CHAINS))
	$(call views_selftest,moved-setup,FAIL lib ss: input setup of td_valid (rise) is,\
	    --lef $(VIEWS_LEF) --port-times $(call views_port_times,moved-setup_ports) --scan-table $(VIEWS_CHAINS))
	$(call views_selftest,swapped-links,FAIL scan: chain 2 has length,\
	    --lef $(VIEWS_LEF) --port-times $(call views_port_times,model_ports) --scan-table $(VIEWS_SWAPPED)/chains.tsv)
