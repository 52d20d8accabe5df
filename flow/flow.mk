FLOW_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

FLOW_BUILD    ?= build/$(DESIGN_NAME)
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
FLOW_SDC      ?= constraints/$(DESIGN_NAME)_func.sdc
OPENROAD      ?= openroad
PICTURE       ?= runs/$(DESIGN_NAME)_placed.png

export FLOW_DIR FLOW_SDC

FLOW_STAGES   := floorplan pins macros tapcells pdn scan_swap global_place scan_stitch detail_place
FLOW_SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(FLOW_DIR)/config.mk)

# stage inputs
floorplan_input    := $(SYNTH_NETLIST)
pins_input         := $(FLOW_BUILD)/floorplan/floorplan.odb
macros_input       := $(FLOW_BUILD)/pins/pins.odb
tapcells_input     := $(FLOW_BUILD)/macros/macros.odb
pdn_input          := $(FLOW_BUILD)/tapcells/tapcells.odb
scan_swap_input    := $(FLOW_BUILD)/pdn/pdn.odb
global_place_input := $(FLOW_BUILD)/scan_swap/scan_swap.odb
scan_stitch_input  := $(FLOW_BUILD)/global_place/global_place.odb
detail_place_input := $(FLOW_BUILD)/scan_stitch/scan_stitch.odb
place_report_input := $(FLOW_BUILD)/detail_place/detail_place.odb

floorplan_scripts  := plan_floorplan.py
pins_scripts       := place_pins.py
macros_scripts     := place_macros.py
scan_stitch_scripts := scan_chains.py
place_report_scripts := region_density.py

# a stage reruns when the content of its inputs or of the settings changes,
# not their dates, so a stamp is rewritten only when its sum differs.
.PHONY: flow-force
define flow_stamp
$(FLOW_BUILD)/$(1)/inputs.md5: $($(1)_input) flow-force
	@mkdir -p $$(@D)
	@{ cat $($(1)_input) $(FLOW_SDC) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1).tcl \
	     $(addprefix $(FLOW_DIR)/,$($(1)_scripts)) ; \
	   echo '$(foreach v,$(FLOW_SETTINGS),$(v)=$($(v)))' ; } | md5sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

define flow_stage
$(FLOW_BUILD)/$(1)/$(1).odb: $(FLOW_BUILD)/$(1)/inputs.md5
	STAGE_INPUT=$($(1)_input) STAGE_DIR=$(FLOW_BUILD)/$(1) \
	    $$(PNR) $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/$(1)/$(1).log ; exit 1 ; }
.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES) place_report,$(eval $(call flow_stamp,$(stage))))
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

$(FLOW_BUILD)/place_report/timing.rpt: $(FLOW_BUILD)/place_report/inputs.md5
	STAGE_INPUT=$(place_report_input) STAGE_DIR=$(FLOW_BUILD)/place_report \
	    PDN_SOURCES=$(FLOW_BUILD)/pdn/power_sources.tsv \
	    $(PNR) $(FLOW_DIR)/place_report.tcl > $(FLOW_BUILD)/place_report/place_report.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/place_report/place_report.log ; exit 1 ; }

# the picture is drawn at full size and then halved into a small palette image
$(PICTURE): $(FLOW_BUILD)/detail_place/detail_place.odb $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/shrink_picture.py
	@mkdir -p $(@D)
	STAGE_INPUT=$(FLOW_BUILD)/detail_place/detail_place.def PICTURE=$(FLOW_BUILD)/detail_place/placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl \
	    > $(FLOW_BUILD)/detail_place/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/detail_place/picture.log ; exit 1 ; }
	python3 $(FLOW_DIR)/shrink_picture.py $(FLOW_BUILD)/detail_place/placed.png $@

.PHONY: place place-picture floorplan-check
place: $(FLOW_BUILD)/place_report/timing.rpt
place-picture: $(PICTURE)

FLOW_LEFS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

floorplan-check: $(FLOW_BUILD)/detail_place/detail_place.odb
	python3 checks/floorplan_check.py --def $(FLOW_BUILD)/detail_place/detail_place.def \
	    --chains $(FLOW_BUILD)/scan_stitch/chains.tsv --config $(FLOW_DIR)/config.mk \
	    --limits signoff/$(DESIGN_NAME).limits.toml --lef $(FLOW_LEFS)
