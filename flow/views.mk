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
VIEWS_PLACED_STAGES := floorplan pins macros tapcells pdn scan_swap global_place scan_stitch detail_place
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
VIEWS_FILES   := $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS)

# $(1) script, $(2) log, $(3) settings of the session
define views_session
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_DB=$(VIEWS_DB) VIEWS_LAYOUT=$(VIEWS_LAYOUT) $(3) \
	    $(PNR) $(FLOW_DIR)/views/$(1) > $(VIEWS_WORK)/$(2) 2>&1 \
	    || { tail -n 30 $(VIEWS_WORK)/$(2) ; exit 1 ; }
endef

# a placed layout has no gds yet
.PHONY: views views-check views-check-selftest
views: $(VIEWS_FILES) $(if $(filter routed,$(VIEWS_LAYOUT)),$(VIEWS_DIR)/$(DESIGN_NAME).gds)

# abstract and scan netlist
$(VIEWS_LEF) $(VIEWS_NETLIST) &: $(VIEWS_DB) $(FLOW_DIR)/views/abstract.tcl
	$(call views_session,abstract.tcl,abstract.log,VIEWS_LEF=$(VIEWS_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST))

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

# checks of the views against the layout they were written from
VIEWS_CHECK_ARGS = --design $(DESIGN_NAME) --def $(VIEWS_DEF) --macros $(VIEWS_MACROS) \
    --netlist $(VIEWS_NETLIST) --spef $(VIEWS_SPEFS) --lib ss=$(word 1,$(VIEWS_LIBS)) ff=$(word 2,$(VIEWS_LIBS))

views-check: $(VIEWS_FILES) $(VIEWS_DEF)
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) --lef $(VIEWS_LEF)

# the check must find the port that is taken out of a copy of the abstract
views-check-selftest: $(VIEWS_FILES) $(VIEWS_DEF)
	@mkdir -p $(VIEWS_WORK)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    open(sys.argv[2], "w").write(re.sub(r"\n  PIN clk\n.*?\n  END clk\n", "\n", text, count=1, flags=re.S))' \
	    $(VIEWS_LEF) $(VIEWS_WORK)/missing_pin.lef
	! cmp -s $(VIEWS_LEF) $(VIEWS_WORK)/missing_pin.lef
	python3 checks/views_check.py $(VIEWS_CHECK_ARGS) --lef $(VIEWS_WORK)/missing_pin.lef \
	    > $(VIEWS_WORK)/missing_pin.txt ; test $$? -eq 1
	grep -x 'FAIL lef: port clk is missing' $(VIEWS_WORK)/missing_pin.txt
