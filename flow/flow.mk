FLOW_DIR      := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

FLOW_BUILD    ?= build/$(DESIGN_NAME)
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
FLOW_SDC      ?= constraints/$(DESIGN_NAME)_func.sdc
OPENROAD      ?= openroad
PICTURE       ?= runs/$(DESIGN_NAME)_placed.png
ROUTED_PICTURE ?= runs/$(DESIGN_NAME)_routed.png
SHIFT_SDC     ?= constraints/$(DESIGN_NAME)_shift.sdc
KLAYOUT       ?= klayout

export FLOW_DIR FLOW_SDC

FLOW_STAGES   := floorplan pins macros tapcells pdn scan_swap global_place scan_stitch detail_place \
                 spares cts groute fill droute recover eco
TREE_STAGES   := groute fill droute recover eco eco_change final final_report
CONFIG_SETTINGS := $(shell sed -n 's/^export \([A-Z0-9_]*\).*/\1/p' $(FLOW_DIR)/config.mk)

# the eco settings stamp the eco and eco_change stages alone, so that a change of them reruns nothing before them
FLOW_SETTINGS := $(filter-out ECO_% RECOVER_% SPARE_%,$(CONFIG_SETTINGS))
eco_settings  := $(filter ECO_%,$(CONFIG_SETTINGS))
recover_settings := $(filter RECOVER_%,$(CONFIG_SETTINGS))
eco_files     := $(ECO_EDITS)

# placed results, which a change by ECO takes from the layout that it starts from
PLACE_BUILD    ?= $(FLOW_BUILD)
PLACE_DB       ?= $(FLOW_BUILD)/detail_place/detail_place.odb
PLACE_PDN      ?= $(FLOW_BUILD)/pdn/pdn.odb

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
spares_input       := $(FLOW_BUILD)/detail_place/detail_place.odb
cts_input          := $(FLOW_BUILD)/spares/spares.odb
groute_input       := $(FLOW_BUILD)/cts/cts.odb
fill_input         := $(FLOW_BUILD)/groute/groute.odb
droute_input       := $(FLOW_BUILD)/fill/fill.odb
recover_input      := $(FLOW_BUILD)/droute/droute.odb
eco_input          := $(FLOW_BUILD)/recover/recover.odb
final_input        := $(if $(ECO_START_DB),$(FLOW_BUILD)/eco_change/eco_change.odb,$(FLOW_BUILD)/eco/eco.odb)
final_report_input := $(FLOW_BUILD)/final/$(DESIGN_NAME).odb
final_report_sdc   := $(SHIFT_SDC)

eco_change_input   := $(ECO_START_DB)
eco_change_files   := $(ECO_OLD_NETLIST) $(SYNTH_NETLIST) $(ECO_START_NETLIST)
eco_change_scripts := eco_patch.py
eco_change_settings := $(eco_settings)

floorplan_scripts  := plan_floorplan.py
pins_scripts       := place_pins.py
macros_scripts     := place_macros.py
scan_stitch_scripts := scan_chains.py
place_report_scripts := region_density.py feed_points.py
cts_scripts        := clock_tree.tcl
eco_scripts        := routed_checks.tcl clock_tree.tcl
eco_sdc            := $(SHIFT_SDC)
spares_files       := $(FLOW_BUILD)/spares/plan.tsv
final_scripts      := clock_leaves.tcl

# a stage reruns when the content of its inputs or of the settings changes,
# not their dates, so a stamp is rewritten only when its sum differs.
.PHONY: flow-force
define flow_stamp
$(FLOW_BUILD)/$(1)/inputs.md5: $($(1)_input) flow-force
	@mkdir -p $$(@D)
	@{ cat $($(1)_input) $(FLOW_SDC) $($(1)_sdc) $($(1)_files) $(FLOW_DIR)/load.tcl $(FLOW_DIR)/$(1).tcl \
	     $(addprefix $(FLOW_DIR)/,$($(1)_scripts)) ; \
	   echo '$(foreach v,$(FLOW_SETTINGS) $($(1)_settings),$(v)=$($(v)))' ; } | md5sum > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

# stages behind the clock tree time it as built
flow_env = STAGE_INPUT=$($(1)_input) STAGE_DIR=$(FLOW_BUILD)/$(1) SPARE_PLAN=$(FLOW_BUILD)/spares/plan.tsv \
    $(if $(filter $(1),$(TREE_STAGES)),CLOCK_TREE_BUILT=1)

define flow_stage
$(FLOW_BUILD)/$(1)/$(1).odb: $(FLOW_BUILD)/$(1)/inputs.md5
	$(call flow_env,$(1)) \
	    $$(PNR) $(FLOW_DIR)/$(1).tcl > $(FLOW_BUILD)/$(1)/$(1).log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/$(1)/$(1).log ; exit 1 ; }
.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES) place_report eco_change final final_report,$(eval $(call flow_stamp,$(stage))))
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# spare clusters in the free row space of the placement
# The plan is made from the database's DEF, which holds the same layout.
spare_settings := $(filter SPARE_%,$(CONFIG_SETTINGS))

$(FLOW_BUILD)/spares/plan_inputs.md5: $(FLOW_BUILD)/detail_place/detail_place.odb flow-force
	@mkdir -p $(@D)
	@{ cat $(FLOW_BUILD)/detail_place/detail_place.def $(FLOW_DIR)/plan_spares.py ; \
	   echo '$(foreach v,$(spare_settings),$(v)=$($(v)))' ; } | md5sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/spares/plan.tsv: $(FLOW_BUILD)/spares/plan_inputs.md5
	python3 $(FLOW_DIR)/plan_spares.py $(FLOW_BUILD)/detail_place/detail_place.def --lef $(FINAL_LEFS) \
	    --cells $(SPARE_CELLS) --vt $(SPARE_VT) --lattice $(SPARE_LATTICE) --distance $(SPARE_DISTANCE) \
	    --plan $@
$(FLOW_BUILD)/spares/inputs.md5: $(FLOW_BUILD)/spares/plan.tsv

$(FLOW_BUILD)/place_report/timing.rpt: $(FLOW_BUILD)/place_report/inputs.md5
	@mkdir -p $(FLOW_BUILD)/place_report
	$(feed_sources) --pitch $(PDN_FEED_PITCH) --points $(FLOW_BUILD)/place_report/feed_points.tsv > /dev/null
	STAGE_INPUT=$(place_report_input) STAGE_DIR=$(FLOW_BUILD)/place_report \
	    PDN_SOURCES=$(FLOW_BUILD)/place_report/feed_points.tsv \
	    $(PNR) $(FLOW_DIR)/place_report.tcl > $(FLOW_BUILD)/place_report/place_report.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/place_report/place_report.log ; exit 1 ; }

# the eco stage on a database or sdc of one's own, outside the stamps, for trials
ECO_TRIAL_DIR   ?= $(FLOW_BUILD)/eco_trial
ECO_TRIAL_INPUT ?= $(PLACE_BUILD)/droute/droute.odb
ECO_TRIAL_SDC   ?= $(FLOW_SDC)

.PHONY: eco-trial
eco-trial:
	mkdir -p $(ECO_TRIAL_DIR)
	$(call flow_env,eco) STAGE_INPUT=$(ECO_TRIAL_INPUT) STAGE_DIR=$(ECO_TRIAL_DIR) FLOW_SDC=$(ECO_TRIAL_SDC) \
	    $(PNR) $(FLOW_DIR)/eco.tcl > $(ECO_TRIAL_DIR)/eco.log 2>&1 \
	    || { tail -n 40 $(ECO_TRIAL_DIR)/eco.log ; exit 1 ; }

# functional change by ECO
# The new synthesis is compared with the one that the start layout was made
# from, and the cones of the endpoints that changed are copied into the start.
ECO_LIBERTY = $(foreach vt,$(FLOW_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*))

$(FLOW_BUILD)/eco_change/inputs.md5: $(eco_change_files)
$(FLOW_BUILD)/eco_change/eco_change.odb: $(FLOW_BUILD)/eco_change/inputs.md5
	python3 $(FLOW_DIR)/eco_patch.py --old $(ECO_OLD_NETLIST) --new $(SYNTH_NETLIST) --layout $(ECO_START_NETLIST) \
	    --lef $(FLOW_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO_PREFIX) \
	    --tcl $(FLOW_BUILD)/eco_change/edits.tcl --report $(FLOW_BUILD)/eco_change/patch.txt
	$(call flow_env,eco_change) ECO_EDITS=$(FLOW_BUILD)/eco_change/edits.tcl \
	    $(PNR) $(FLOW_DIR)/eco_change.tcl > $(FLOW_BUILD)/eco_change/eco_change.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/eco_change/eco_change.log ; exit 1 ; }

.PHONY: eco-change
eco-change: $(FLOW_BUILD)/eco_change/eco_change.odb

# final database, netlist and GDS
FINAL_BASE := $(FLOW_BUILD)/final/$(DESIGN_NAME)
FINAL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
FINAL_CELL_GDS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_BASE).odb: $(FLOW_BUILD)/final/inputs.md5
	$(call flow_env,final) \
	    $(PNR) $(FLOW_DIR)/final.tcl > $(FLOW_BUILD)/final/final.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/final/final.log ; exit 1 ; }

# an empty recipe, so that make reads the dates that the final stage gave them
$(FINAL_BASE).def $(FINAL_BASE).v: $(FINAL_BASE).odb ;

# the srams of the kit have no layout, so their cells stay empty
$(FINAL_BASE).gds: $(FINAL_BASE).def $(FLOW_DIR)/merge_gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(FINAL_BASE).def -rd lefs="$(FINAL_LEFS)" -rd gds="$(FINAL_CELL_GDS)" \
	    -rd top=$(DESIGN_NAME) -rd allow_empty='fake.*' -rd out=$(FINAL_BASE).tmp.gds \
	    > $(FLOW_BUILD)/final/merge_gds.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/final/merge_gds.log ; exit 1 ; }
	mv $(FINAL_BASE).tmp.gds $@

# timing of the final database in both modes
$(FLOW_BUILD)/final_report/summary.txt: $(FLOW_BUILD)/final_report/inputs.md5
	$(call flow_env,final_report) REPORT_MODE=func \
	    $(PNR) $(FLOW_DIR)/final_report.tcl > $(FLOW_BUILD)/final_report/func.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/final_report/func.log ; exit 1 ; }
	$(call flow_env,final_report) REPORT_MODE=shift FLOW_SDC=$(SHIFT_SDC) \
	    $(PNR) $(FLOW_DIR)/final_report.tcl > $(FLOW_BUILD)/final_report/shift.log 2>&1 \
	    || { tail -n 40 $(FLOW_BUILD)/final_report/shift.log ; exit 1 ; }

$(ROUTED_PICTURE): $(FINAL_BASE).def $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture_layout.tcl $(FLOW_DIR)/shrink_picture.py
	@mkdir -p $(@D)
	STAGE_INPUT=$(FINAL_BASE).def PICTURE=$(FLOW_BUILD)/final/routed.png PICTURE_LAYERS=routed \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl \
	    > $(FLOW_BUILD)/final/picture.log 2>&1 \
	    || { tail -n 20 $(FLOW_BUILD)/final/picture.log ; exit 1 ; }
	python3 $(FLOW_DIR)/shrink_picture.py $(FLOW_BUILD)/final/routed.png $@

.PHONY: route final final-report route-picture
route: $(FINAL_BASE).gds $(FLOW_BUILD)/final_report/summary.txt
final: $(FINAL_BASE).gds
final-report: $(FLOW_BUILD)/final_report/summary.txt
route-picture: $(ROUTED_PICTURE)

# the picture is drawn at full size and then halved into a small palette image
$(PICTURE): $(PLACE_DB) $(FLOW_DIR)/picture.tcl $(FLOW_DIR)/picture_layout.tcl $(FLOW_DIR)/shrink_picture.py
	@mkdir -p $(@D)
	STAGE_INPUT=$(PLACE_BUILD)/detail_place/detail_place.def PICTURE=$(PLACE_BUILD)/detail_place/placed.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl \
	    > $(PLACE_BUILD)/detail_place/picture.log 2>&1 \
	    || { tail -n 20 $(PLACE_BUILD)/detail_place/picture.log ; exit 1 ; }
	python3 $(FLOW_DIR)/shrink_picture.py $(PLACE_BUILD)/detail_place/placed.png $@

.PHONY: place place-picture floorplan-check floorplan-check-selftest
place: $(if $(ECO_START_DB),$(PLACE_DB),$(FLOW_BUILD)/place_report/timing.rpt)
place-picture: $(PICTURE)

FLOW_LEFS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

FLOORPLAN_CHECK_ARGS = --chains $(PLACE_BUILD)/scan_stitch/chains.tsv --config $(FLOW_DIR)/config.mk \
    --limits signoff/$(DESIGN_NAME).limits.toml --lef $(FLOW_LEFS)

floorplan-check: $(PLACE_DB)
	python3 checks/floorplan_check.py --def $(PLACE_BUILD)/detail_place/detail_place.def $(FLOORPLAN_CHECK_ARGS)

# the check must reject copies of the placed DEF with a macro flipped, a macro one row off
# its keep-out and a west pin on the north edge
FLOORPLAN_FAULTS := $(FLOW_BUILD)/faults/floorplan
floorplan_expect = python3 checks/expect_failure.py --name floorplan-$(1) --output $(FLOORPLAN_FAULTS)/$(1).txt \
    --expect '^floorplan check: FAIL$$'

floorplan-check-selftest: $(PLACE_DB)
	python3 tests/faults/floorplan_faults.py $(PLACE_BUILD)/detail_place/detail_place.def $(FLOORPLAN_FAULTS) \
	    --macro u_hist0.u_macro --pin 'bin_x_i[0]'
	$(call floorplan_expect,flipped) --expect '^fault: u_hist0\.u_macro orientation S: pins on M4 need R0 or MY$$' \
	    python3 checks/floorplan_check.py --def $(FLOORPLAN_FAULTS)/flipped.def $(FLOORPLAN_CHECK_ARGS)
	$(call floorplan_expect,shifted) --expect '^fault: a row at y=\S+ enters the keep-out of u_hist0\.u_macro$$' \
	    python3 checks/floorplan_check.py --def $(FLOORPLAN_FAULTS)/shifted.def $(FLOORPLAN_CHECK_ARGS)
	$(call floorplan_expect,pin_north) --expect '^fault: pin bin_x_i\[0\] on the north edge, expected west$$' \
	    python3 checks/floorplan_check.py --def $(FLOORPLAN_FAULTS)/pin_north.def $(FLOORPLAN_CHECK_ARGS)
include $(FLOW_DIR)/views.mk

# feed points of the modem's power lines, which sign-off takes as its sources
FEED_SOURCES := signoff/feed.toml
FEED_DIR := $(FLOW_BUILD)/feed
feed_sources = python3 $(FLOW_DIR)/feed_points.py $(PLACE_BUILD)/pdn/pdn.def --width $(PDN_FEED_WIDTH)

.PHONY: feed feed-sensitivity
feed: $(PLACE_PDN)
	@mkdir -p $(FEED_DIR)
	{ echo '# generated by make feed (flow/feed_points.py) from the power grid: one point where each'; \
	  echo '# Pad-layer line of the modem crosses an M9 strap of its net'; \
	  echo '[power]'; \
	  $(feed_sources) --pitch $(PDN_FEED_PITCH) --lines $(FEED_DIR)/lines.tsv; } > $(FEED_DIR)/feed.toml
	cmp -s $(FEED_DIR)/feed.toml $(FEED_SOURCES) || { cp $(FEED_DIR)/feed.toml $(FEED_SOURCES); echo "$(FEED_SOURCES) changed"; }

# static drop with the lines at twice the pitch, and with the straps fed only at their ends
FEED_VARIANTS := double ends
feed_double := --pitch $(shell awk 'BEGIN { print 2 * $(PDN_FEED_PITCH) }')
feed_ends := --ends

# the runs' exit codes are lost in the background, so a run that ends without
# its report fails with the end of its own log
feed-sensitivity: $(PLACE_PDN) $(FINAL_BASE).def
	@mkdir -p $(FEED_DIR)
	$(foreach variant,$(FEED_VARIANTS), \
	    rm -f $(FEED_DIR)/signoff_$(variant)/report.json $(FEED_DIR)/signoff_$(variant).log && \
	    { echo '[power]'; $(feed_sources) $(feed_$(variant)) --lines $(FEED_DIR)/lines_$(variant).tsv; } \
	        > $(FEED_DIR)/feed_$(variant).toml && \
	    sed 's|"$(FEED_SOURCES)"|"$(FEED_DIR)/feed_$(variant).toml"|' signoff/$(DESIGN_NAME).toml \
	        > $(FEED_DIR)/$(DESIGN_NAME)_$(variant).toml && \
	    { signoff run $(FEED_DIR)/$(DESIGN_NAME)_$(variant).toml --only power,ir --out $(FEED_DIR)/signoff_$(variant) \
	        > $(FEED_DIR)/signoff_$(variant).log 2>&1 & } ;) wait
	@missing=0; for variant in $(FEED_VARIANTS); do \
	    test -f $(FEED_DIR)/signoff_$$variant/report.json && continue; \
	    missing=1; echo "feed-sensitivity: the $$variant run wrote no report, last lines of its log:"; \
	    tail -n 40 $(FEED_DIR)/signoff_$$variant.log 2>/dev/null || echo "(no log)"; \
	done; exit $$missing
	python3 -c 'import json, sys; [print(path.split("/")[-2], item["name"], item["text"]) \
	    for path in sys.argv[1:] for item in json.load(open(path))["checks"]["ir"]["items"]]' \
	    $(foreach variant,$(FEED_VARIANTS),$(FEED_DIR)/signoff_$(variant)/report.json)
