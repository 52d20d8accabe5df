TOP := fde
THREADS := 4
BUILD_DIR := build/$(TOP)
STAMP_DIR := $(BUILD_DIR)/stamps

# design sources
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["inc"] or []))' 2>/dev/null)
RESET_PORT := rst_n

# the srams are timed from their liberty, so their simulation models stay out of synthesis
MACROS := fakeregfile_128x64 fakeram7_128x64 fakeregfile_64x64
MACRO_MODELS := $(addprefix rtl/sram/,$(addsuffix .v,$(MACROS)))
SYNTH_RTL_FILES = $(filter-out $(MACRO_MODELS),$(RTL_FILES))

# constraints
SDC_FUNC := constraints/fde_func.sdc
SDC_SHIFT := constraints/fde_shift.sdc
SDC_HELPER_DIR := /opt/signoff

# kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
# the kit's SS libraries of one threshold, sequential cells first
ss_libs = $(strip $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
	$(foreach group,INVBUF_$(1)_SS_nldm_220122 SIMPLE_$(1)_SS_nldm_211120 AO_$(1)_SS_nldm_211120 OA_$(1)_SS_nldm_211120,\
	    $(LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
LIBS_LVT_SS := $(call ss_libs,LVT)
LIBS_SLVT_SS := $(filter-out %_SEQ_SLVT_SS_nldm_220123.lib,$(call ss_libs,SLVT))
# RVT cells come only from the recover stage, so synthesis does not read them
LIBS_RVT_SS := $(call ss_libs,RVT)
MACRO_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))

# synthesis
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_LIBS := $(LIBS_LVT_SS) $(LIBS_SLVT_SS) $(MACRO_LIBS)

# layout results that the physical flow writes
FINAL_DIR := $(BUILD_DIR)/final
FINAL_DEF := $(FINAL_DIR)/$(TOP).def
FINAL_GDS := $(FINAL_DIR)/$(TOP).gds

# flops without a scan twin, latches, delay cells and the weakest gates
DONT_USE := DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* HB* *xp33_ASAP7*

.DEFAULT_GOAL := all

# changes by ECO
# The released layout is rebuilt in a copy of the tracked files with every
# patch of eco/ taken back, and must match the release's final DEF. The change
# is then made by the eco_change stage on that database, not by a new placement.
# Release 1.2 is synthesized, placed and routed anew, so no patch of eco/ is
# applied and the ECO stages are off. A later change by ECO sets the list to
# eco/*.patch again.
ECO_PATCHES :=
ECO_BASE := $(BUILD_DIR)/eco_base
ECO_BASE_BUILD := $(ECO_BASE)/$(BUILD_DIR)
ECO_START_DIR := $(BUILD_DIR)/eco_start
ECO_START_MD5 := eco/release_1_0.md5

ifneq ($(ECO_PATCHES),)
ECO_START_DB := $(ECO_START_DIR)/$(TOP).odb
ECO_START_NETLIST := $(ECO_START_DIR)/$(TOP).v
ECO_OLD_NETLIST := $(ECO_START_DIR)/synth.v
PLACE_BUILD := $(ECO_BASE_BUILD)
PLACE_DB := $(ECO_START_DB)
PLACE_PDN := $(ECO_START_DB)
endif

# release 1.1 layout, rebuilt on demand to show that the releases before stay buildable
# The copy is taken back to release 1.1 by a committed patch instead of by git,
# so that a shallow checkout can build it. Its own Makefile then rebuilds release
# 1.0 and makes the change by ECO, and its final DEF must match the release's md5.
RELEASE_BASE := e7e6715
RELEASE_PATCH := release/1_1.patch
RELEASE_MD5 := release/1_1.md5
RELEASE_PATHS := Makefile design.json rtl flow constraints tools checks eco
RELEASE_TREE := $(BUILD_DIR)/start_1_1
RELEASE_STAGING := $(BUILD_DIR)/start_1_1.new
RELEASE_START := $(BUILD_DIR)/start/$(TOP).def

# release 1.4 floorplan, the start of sign-off's frozen check
# Release 1.5 places and routes again on the floorplan of release 1.4, and the
# pdn stage's DEF (outline, macros, pins, taps and power grid) must match it.
RELEASE_1_4_MD5 := release/1_4.md5
RELEASE_1_4_DIR := $(BUILD_DIR)/pdn

include tools/tools.mk
FLOW_BUILD := $(BUILD_DIR)
-include flow/flow.mk

.DELETE_ON_ERROR:
.PHONY: all synth synth-checks early signoff-design signoff clean-synth FORCE

all: synth

FORCE:

# a stamp is rewritten only when the content of its inputs changes, so later stages follow content, not dates
define update_stamp
	@mkdir -p $(@D)
	@md5sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

$(STAMP_DIR)/synth.md5: FORCE
	$(if $(SYNTH_RTL_FILES),,$(error design.json lists no RTL files))
	$(call update_stamp,$(SYNTH_RTL_FILES) $(SDC_FUNC) $(SDC_HELPER_DIR)/sdc.tcl tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SYNTH_LIBS) $(DONT_USE) $(RTL_INCLUDES) $(SYNTH_EFFORT) $(SYNTH_FIGURES))

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.md5
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(synthesize)
	cat $(SYNTH_DIR)/reports/units.txt

synth-checks: $(SYNTH_NETLIST)
	python3 checks/vt_share.py $(SYNTH_NETLIST)
	python3 checks/fanout.py $(SYNTH_NETLIST)

# sign-off
early: $(SYNTH_NETLIST)
	signoff run signoff/$(TOP).toml --early $(SYNTH_NETLIST)

signoff-design:
	signoff run signoff/$(TOP).toml --only lock,design

# open items: a failing own check whose name stands in the list is reported open, not failed
PENDING := tb/pending

# the project's own checks of the final netlist and layout, shared by ci and signoff
# leakage limit at SS, 25% below release 1.1's 2.97 mW
# Sign-off takes its leakage figure at the typical corner, so the final report's
# figure at SS is judged here.
LEAKAGE_SS_LIMIT_MW := 2.23
LEAKAGE_CHECK = python3 checks/leakage.py $(1) --limit-mw $(LEAKAGE_SS_LIMIT_MW)

FINAL_CHECKS = \
	"leakage=$(call LEAKAGE_CHECK,$(BUILD_DIR)/final_report/summary.txt)" \
	"fanout=python3 checks/fanout.py $(FINAL_DIR)/$(TOP).v" \
	"slvt=python3 checks/vt_share.py $(FINAL_DEF)" \
	"scan=$(MAKE) check-scan SCAN_NETLIST=$(FINAL_DIR)/$(TOP).v" \
	"latency=$(MAKE) check-latency LATENCY_NETLIST=$(FINAL_DIR)/$(TOP).v" \
	"views=$(MAKE) views views-check" \
	"spares=$(MAKE) spare-check" \
	"clock=$(MAKE) clock-check"

# each own check once more on a bad input, which it must reject with its own message
SELFTESTS = \
	"selftest=$(MAKE) check-selftest" \
	"leakage-selftest=$(MAKE) leakage-selftest" \
	"scan-selftest=$(MAKE) check-scan-selftest" \
	"latency-selftest=$(MAKE) check-latency-selftest" \
	"floorplan-selftest=$(MAKE) floorplan-check-selftest" \
	"views-selftest=$(MAKE) views-check-selftest" \
	"equiv-selftest=$(MAKE) equiv-selftest" \
	"spares-selftest=$(MAKE) spare-check-selftest" \
	"spares-vt-selftest=$(MAKE) spare-check-vt-selftest" \
	"clock-selftest=$(MAKE) clock-check-selftest"

# every cell of the final layout has each spare kind within SPARE_DISTANCE, and every spare is of SPARE_VT
SPARE_CHECK_KINDS = $(foreach cell,$(SPARE_CELLS),$(firstword $(subst :, ,$(cell))))
SPARE_CHECK = python3 checks/spare_distance.py $(1) --lef $(FINAL_LEFS) --kinds $(SPARE_CHECK_KINDS) \
    --max-distance $(SPARE_DISTANCE) --vt $(SPARE_VT)
SPARE_FAULT_DEF := $(BUILD_DIR)/faults/spare_cluster/$(TOP).def
SPARE_VT_FAULT_DEF := $(BUILD_DIR)/faults/spare_vt/$(TOP).def

.PHONY: spare-check spare-check-selftest spare-check-vt-selftest
spare-check: $(FINAL_DEF)
	$(call SPARE_CHECK,$(FINAL_DEF))

# the check must fail on a copy of the final DEF with one cluster taken out
spare-check-selftest: $(FINAL_DEF)
	mkdir -p $(dir $(SPARE_FAULT_DEF))
	python3 tests/faults/drop_cluster.py $(FINAL_DEF) $(SPARE_FAULT_DEF) --cluster 12
	$(call EXPECT_FAILURE,spares) --expect '^fault: [0-9]+ cells? ha(s|ve) no [a-z0-9]+ within' \
	    --expect '^spare distance: FAIL$$' $(call SPARE_CHECK,$(SPARE_FAULT_DEF))

# and on a copy with one spare moved to RVT
spare-check-vt-selftest: $(FINAL_DEF)
	python3 tests/faults/spare_threshold.py $(FINAL_DEF) $(SPARE_VT_FAULT_DEF) --spare spare_12_nand2_0 --vt R
	$(call EXPECT_FAILURE,spares-vt) --expect '^fault: spare spare_12_nand2_0 is NAND2x1_ASAP7_75t_R, not of threshold $(SPARE_VT)$$' \
	    --expect '^spare distance: FAIL$$' $(call SPARE_CHECK,$(SPARE_VT_FAULT_DEF))

# clock tree of the final database
# Skew and the port registers' spread are taken from the late arrivals at SS,
# the macros' lead from the early ones at FF. CLOCK_DB and CLOCK_DEF can name
# the files of a released layout outside the build, which have no rule here.
# The bars are release 1.4's figures: skew over the registers 21.5 ps, the
# port registers' spread 11.2 ps, and 1,570 hold buffers, against which those
# that the eco stage adds are counted apart. Where lead leaves clock the sram
# drivers late on purpose, the skew over the other registers stands in for
# sign-off's skew between registers joined by a path (18.8 ps at release 1.4).
CLOCK_SKEW_LIMIT_PS := 21.5
CLOCK_SKEW_APART_LIMIT_PS := 18.8
CLOCK_PORT_SPREAD_LIMIT_PS := 11.2
HOLD_BUFFER_LIMIT := 1570
CLOCK_DB ?= $(FINAL_DIR)/$(TOP).odb
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_DIR := $(BUILD_DIR)/clock_report
CLOCK_PICTURE := runs/$(TOP)_clock_tree.png
CLOCK_CHECK = python3 checks/clock_tree.py $(1) --hold-table $(2) --skew-limit-ps $(CLOCK_SKEW_LIMIT_PS) \
    --skew-apart-limit-ps $(CLOCK_SKEW_APART_LIMIT_PS) --port-spread-limit-ps $(CLOCK_PORT_SPREAD_LIMIT_PS) \
    --hold-buffer-limit $(HOLD_BUFFER_LIMIT)
CLOCK_FAULT_DIR := $(BUILD_DIR)/faults/weak_clock_leaf
CLOCK_FAULT_MASTER := HB1xp67_ASAP7_75t_L
CLOCK_SETTINGS := PLATFORM_DIR FLOW_VT FLOW_DONT_USE ROUTING_LAYERS CLOCK_ROUTING_LAYERS CLOCK_WIRE_LAYER

# $(1) database, $(2) folder of the table and its log
define clock_report
	mkdir -p $(2)
	STAGE_INPUT=$(1) STAGE_DIR=$(2) CLOCK_TREE_BUILT=1 CLOCK_REPORT=$(2)/clock_tree.txt \
	    $(PNR) $(FLOW_DIR)/clock_report.tcl > $(2)/clock_report.log 2>&1 \
	    || { tail -n 20 $(2)/clock_report.log; exit 1; }
endef

$(CLOCK_DIR)/inputs.md5: $(CLOCK_DB) FORCE
	$(call update_stamp,$(CLOCK_DB) $(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/load.tcl $(FLOW_SDC) \
	    $(SDC_HELPER_DIR)/sdc.tcl,$(foreach v,$(CLOCK_SETTINGS),$(v)=$($(v))))

$(CLOCK_DIR)/clock_tree.txt: $(CLOCK_DIR)/inputs.md5
	$(call clock_report,$(CLOCK_DB),$(CLOCK_DIR))

# hold buffers by stage and place, from the stages' DEFs of the build
HOLD_STAGES := detail_place spares cts groute fill droute recover eco
HOLD_DEFS ?= $(foreach stage,$(HOLD_STAGES),$(stage):$(BUILD_DIR)/$(stage)/$(stage).def) final:$(CLOCK_DEF)
$(CLOCK_DIR)/hold_buffers.txt: $(foreach item,$(HOLD_DEFS),$(lastword $(subst :, ,$(item)))) $(FLOW_DIR)/hold_buffers.py
	mkdir -p $(@D)
	python3 $(FLOW_DIR)/hold_buffers.py $(HOLD_DEFS) --out $@ > /dev/null

.PHONY: clock-report clock-check clock-check-selftest clock-picture
clock-report: $(CLOCK_DIR)/clock_tree.txt

clock-report: $(CLOCK_DIR)/hold_buffers.txt

clock-check: $(CLOCK_DIR)/clock_tree.txt $(CLOCK_DIR)/hold_buffers.txt
	$(call CLOCK_CHECK,$<,$(CLOCK_DIR)/hold_buffers.txt)

# The check must fail on a copy of the database with the leaf buffer of the
# most registers swapped to the hold buffer HB1xp67, which clocks them some
# 175 ps late at SS, on its table cut short, and on a hold table with one
# buffer over the bar.
clock-check-selftest: $(CLOCK_DB) $(CLOCK_DIR)/hold_buffers.txt
	mkdir -p $(CLOCK_FAULT_DIR)
	FAULT_INPUT=$(CLOCK_DB) FAULT_OUTPUT=$(CLOCK_FAULT_DIR)/$(TOP).odb FAULT_CLOCK=$(CLOCK_PORT) \
	    FAULT_MASTER=$(CLOCK_FAULT_MASTER) $(PNR) tests/faults/weak_clock_leaf.tcl \
	    > $(CLOCK_FAULT_DIR)/weak_clock_leaf.log 2>&1 || { tail -n 20 $(CLOCK_FAULT_DIR)/weak_clock_leaf.log; exit 1; }
	grep '^weak_clock_leaf:' $(CLOCK_FAULT_DIR)/weak_clock_leaf.log
	$(call clock_report,$(CLOCK_FAULT_DIR)/$(TOP).odb,$(CLOCK_FAULT_DIR))
	$(call EXPECT_FAILURE,clock) \
	    --expect '^fault: skew over all registers ([5-9][0-9]|[1-9][0-9][0-9]+)\.[0-9] ps exceeds $(CLOCK_SKEW_LIMIT_PS) ps' \
	    --expect '^clock tree: FAIL$$' $(call CLOCK_CHECK,$(CLOCK_FAULT_DIR)/clock_tree.txt,$(CLOCK_DIR)/hold_buffers.txt)
	sed '/^port_spread_ss_late_ps/,$$d' $(CLOCK_FAULT_DIR)/clock_tree.txt > $(CLOCK_FAULT_DIR)/cut.txt
	$(call EXPECT_FAILURE,clock-cut) --expect '^fault: port_spread_ss_late_ps missing from ' \
	    --expect '^clock tree: FAIL$$' $(call CLOCK_CHECK,$(CLOCK_FAULT_DIR)/cut.txt,$(CLOCK_DIR)/hold_buffers.txt)
	sed 's/^hold_buffers_without_eco .*/hold_buffers_without_eco $(shell echo $$(($(HOLD_BUFFER_LIMIT) + 1)))/' \
	    $(CLOCK_DIR)/hold_buffers.txt > $(CLOCK_FAULT_DIR)/hold_over.txt
	$(call EXPECT_FAILURE,clock-hold) --expect '^fault: $(shell echo $$(($(HOLD_BUFFER_LIMIT) + 1))) hold buffers before the eco stage exceed ' \
	    --expect '^clock tree: FAIL$$' $(call CLOCK_CHECK,$(CLOCK_DIR)/clock_tree.txt,$(CLOCK_FAULT_DIR)/hold_over.txt)

# the clock nets over the floorplan, with those above the leaves in one colour
$(CLOCK_PICTURE): $(CLOCK_DEF) $(FLOW_DIR)/clock_picture.tcl $(FLOW_DIR)/picture_layout.tcl $(FLOW_DIR)/shrink_picture.py
	mkdir -p $(CLOCK_DIR) $(@D)
	STAGE_INPUT=$(CLOCK_DEF) PICTURE=$(CLOCK_DIR)/clock_tree.png QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -no_init -exit $(FLOW_DIR)/clock_picture.tcl > $(CLOCK_DIR)/clock_picture.log 2>&1 \
	    || { tail -n 20 $(CLOCK_DIR)/clock_picture.log; exit 1; }
	grep '^clock_picture:' $(CLOCK_DIR)/clock_picture.log
	python3 $(FLOW_DIR)/shrink_picture.py $(CLOCK_DIR)/clock_tree.png $@

clock-picture: $(CLOCK_PICTURE)

# the whole sign-off, then the project's own checks of what it does not measure
signoff: $(SYNTH_NETLIST) $(FINAL_DEF) $(FINAL_GDS) $(BUILD_DIR)/final_report/summary.txt
	signoff run signoff/$(TOP).toml
	$(MAKE) own-checks

.PHONY: own-checks
own-checks:
	python3 checks/run_steps.py --log-dir $(BUILD_DIR)/own-checks --pending $(PENDING) \
	    "release-1.4=cd $(RELEASE_1_4_DIR) && md5sum -c $(CURDIR)/$(RELEASE_1_4_MD5)" \
	    "reset-x=$(MAKE) check-reset-x" \
	    "floorplan=$(MAKE) floorplan-check" \
	    $(if $(ECO_PATCHES),"frozen-list=$(MAKE) frozen-check") \
	    $(FINAL_CHECKS) \
	    $(SELFTESTS)

# the selftests alone, on the layout as built
.PHONY: check-selftests
check-selftests:
	python3 checks/run_steps.py --log-dir $(BUILD_DIR)/selftests --pending $(PENDING) $(SELFTESTS)

clean-synth:
	rm -rf $(SYNTH_DIR) $(STAMP_DIR)/synth.md5

.PHONY: eco-start

eco-start: $(ECO_START_DB)

# the start files are copied only when their content changes, since later stages follow content
$(ECO_START_DB): FORCE
	mkdir -p $(ECO_BASE) $(ECO_START_DIR)
	git ls-files -z | tar -c --null -T - | tar -x -C $(ECO_BASE)
	$(foreach patch,$(shell printf '%s\n' $(ECO_PATCHES) | sort -r),patch -R -s -d $(ECO_BASE) -p1 < $(patch) &&) true
	$(MAKE) -C $(ECO_BASE) synth place $(BUILD_DIR)/final/$(TOP).odb ECO_PATCHES= THREADS=$(THREADS)
	cd $(ECO_BASE_BUILD)/final && md5sum -c $(CURDIR)/$(ECO_START_MD5)
	for pair in final/$(TOP).odb:$(TOP).odb final/$(TOP).def:$(TOP).def final/$(TOP).v:$(TOP).v synth/$(TOP).v:synth.v; do \
	    from=$(ECO_BASE_BUILD)/$${pair%%:*}; to=$(ECO_START_DIR)/$${pair##*:}; \
	    cmp -s $$from $$to || cp $$from $$to; \
	done
$(ECO_START_DIR)/$(TOP).def $(ECO_START_NETLIST) $(ECO_OLD_NETLIST): $(ECO_START_DB) ;

# frozen items of the sign-off, with the cells of the start that the change removed
# Only a change by ECO writes the table. Otherwise it is kept by hand.
ifneq ($(ECO_PATCHES),)
FROZEN_TABLE := signoff/frozen.toml
FROZEN_CELLS := $(BUILD_DIR)/eco_change/changed_cells.txt

.PHONY: frozen frozen-check
$(BUILD_DIR)/eco_change/frozen.toml: $(FROZEN_CELLS)
	{ echo '# generated by make frozen from the logic cells of the start layout that the eco_change'; \
	  echo '# stage removed (build/fde/eco_change/changed_cells.txt), do not edit'; \
	  echo '[frozen]'; \
	  echo 'start = "$(ECO_START_DIR)/$(TOP).def"'; \
	  echo 'keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]'; \
	  echo 'layers = ["M8", "V8", "M9"]'; \
	  echo 'except = ['; sed 's/.*/    "&",/' $<; echo ']'; \
	  echo 'reason = "the change removes the gates that its new cones leave without loads"'; \
	} > $@

frozen: $(BUILD_DIR)/eco_change/frozen.toml
	cmp -s $< $(FROZEN_TABLE) || { cp $< $(FROZEN_TABLE); echo "$(FROZEN_TABLE) changed"; }

# the committed table must be the one that this build of the change gives
frozen-check: $(BUILD_DIR)/eco_change/frozen.toml
	cmp $< $(FROZEN_TABLE) || { echo "frozen-check: $(FROZEN_TABLE) is not the stage's list, run make frozen"; exit 1; }
endif

# release 1.1 layout
.PHONY: release-start release-patch

release-start: $(RELEASE_START)

# The patched tree is staged and synced by content, so that files which did not change keep
# their dates for the copy's own rules. The settings that this Makefile exports are cleared,
# since the copy must build with those of release 1.1.
$(RELEASE_START): FORCE
	rm -rf $(RELEASE_STAGING)
	mkdir -p $(RELEASE_STAGING) $(RELEASE_TREE) $(@D)
	git ls-files -z | tar -c --null -T - | tar -x -C $(RELEASE_STAGING)
	patch -R -s -p1 -d $(RELEASE_STAGING) < $(RELEASE_PATCH)
	rsync -rlpc --delete --exclude=/build --exclude=/.git $(RELEASE_STAGING)/ $(RELEASE_TREE)/
	rm -rf $(RELEASE_STAGING)
	cd $(RELEASE_TREE) && git init -q && git add -A
	env $(addprefix -u ,$(sort $(CONFIG_SETTINGS) FLOW_DIR FLOW_SDC)) \
	    $(MAKE) -C $(RELEASE_TREE) route THREADS=$(THREADS)
	cd $(RELEASE_TREE)/$(BUILD_DIR)/final && md5sum -c $(CURDIR)/$(RELEASE_MD5)
	cmp -s $(RELEASE_TREE)/$(FINAL_DEF) $@ || cp $(RELEASE_TREE)/$(FINAL_DEF) $@

# The patch needs the full history, so it is written by a developer after a change
# of the listed paths and committed with it, never by CI.
release-patch:
	git rev-parse -q --verify '$(RELEASE_BASE)^{commit}' > /dev/null \
	    || { echo "release-patch: commit $(RELEASE_BASE) is not in this clone, which needs its full history"; exit 1; }
	git diff --no-renames --no-color --no-ext-diff --src-prefix=a/ --dst-prefix=b/ $(RELEASE_BASE) -- $(RELEASE_PATHS) \
	    > $(RELEASE_PATCH).new
	mv $(RELEASE_PATCH).new $(RELEASE_PATCH)

# equivalence with the rtl
# A netlist of the physical flow has its scan chains stitched, so scan_en is held at 0 and
# scan_out is taken off both designs. The scan swap also places SLVT scan flops.
CLOCK_PORT := clk
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= $(if $(filter $(SYNTH_NETLIST),$(EQUIV_NETLIST)),no,yes)
EQUIV_DROP_OUTPUTS = $(if $(filter yes,$(EQUIV_SCAN)),scan_out)
EQUIV_CONSTANTS = $(if $(filter yes,$(EQUIV_SCAN)),scan_en=0)
EQUIV_DIR = $(BUILD_DIR)/equiv/$(notdir $(patsubst %/,%,$(dir $(EQUIV_NETLIST))))
EQUIV_LIBS := $(LIBS_LVT_SS) $(LIBS_SLVT_SS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib $(LIBS_RVT_SS) $(MACRO_LIBS)
EQUIV_HINTS := $(SYNTH_DIR)/equiv

# A layout made by ECO keeps the gates of the start's synthesis, so no stage of the
# current synthesis guides a proof of it against the RTL. It is proved against the
# synthesized netlist instead, which make equiv proves against the RTL.
EQUIV_GOLDEN = $(if $(and $(ECO_PATCHES),$(filter-out $(SYNTH_NETLIST),$(EQUIV_NETLIST))),$(SYNTH_NETLIST))

.PHONY: equiv check-reset-x

equiv: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	$(prove_equivalence)

# four-state reset check
RESET_X_RTL ?= rtl
RESET_X_DIR ?= $(BUILD_DIR)/reset_x
RESET_X_SOURCES = $(patsubst rtl/%,$(RESET_X_RTL)/%,$(RTL_FILES)) $(wildcard $(RESET_X_RTL)/sram/*.v) \
	tb/cells/icg_model.v tb/fde_reset_x_tb.sv

check-reset-x:
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	mkdir -p $(RESET_X_DIR)
	$(call simulate,fde_reset_x_tb,$(RESET_X_SOURCES),$(RESET_X_DIR)/sim.log)
	grep '^reset-x: pass' $(RESET_X_DIR)/sim.log

# continuous integration
# Steps run in order and each is logged; a failed step does not stop the
# others unless a later step needs its result.
CI_DIR := $(BUILD_DIR)/ci
CI_SIGNOFF := signoff run signoff/$(TOP).toml
PLACED_DEF = $(PLACE_BUILD)/detail_place/detail_place.def

.PHONY: ci check-selftest leakage-selftest

# own checks on bad inputs
SELFTEST_DIR := $(BUILD_DIR)/selftest
EXPECT_FAILURE = python3 checks/expect_failure.py --name $(1) --output $(SELFTEST_DIR)/$(1).txt
CASES := tests/cases/checks

check-selftest:
	$(call EXPECT_FAILURE,fanout) --expect '^ +25  u_filter_x\.operand_reg$$' --expect '^FANOUT FAIL$$' \
	    python3 checks/fanout.py $(CASES)/fanout_bad.v
	$(call EXPECT_FAILURE,slvt) --expect '^SLVT share 66\.7% \(limit 32%\)$$' --expect '^VT FAIL$$' \
	    python3 checks/vt_share.py $(CASES)/vt_bad.v
	$(call EXPECT_FAILURE,slack-placed) --expect '^SLACK FAIL: placed_setup -3\.0 ps is not listed' \
	    python3 checks/slack_gate.py $(CASES)/summary_bad.txt --stage placed --checks setup --pending $(CASES)/pending_empty
	$(call EXPECT_FAILURE,slack-routed) --expect '^SLACK FAIL: routed_hold -2\.5 ps is not listed' \
	    python3 checks/slack_gate.py $(CASES)/summary_bad_hold.txt --stage routed --pending $(CASES)/pending_empty
	$(call EXPECT_FAILURE,latency-figures) --expect '^error_path_cycles +11  limit 10  over$$' \
	    --expect '^latency: FAIL, error_path_cycles over$$' \
	    python3 checks/latency_figures.py $(CASES)/bench_over.txt --limits signoff/$(TOP).limits.toml
	python3 tests/faults/unreset_valid.py rtl $(SELFTEST_DIR)/unreset_valid/rtl
	$(call EXPECT_FAILURE,reset-x) --status 2 --search $(SELFTEST_DIR)/unreset_valid/sim.log \
	    --expect 'err_valid is x, expected 0' --expect 'reset-x: fail, [0-9]+ errors' \
	    $(MAKE) --no-print-directory check-reset-x RESET_X_RTL=$(SELFTEST_DIR)/unreset_valid/rtl \
	    RESET_X_DIR=$(SELFTEST_DIR)/unreset_valid

# the final report's summary with its SS leakage just over the limit
leakage-selftest: $(BUILD_DIR)/final_report/summary.txt
	python3 tests/faults/leakage_over.py $< $(SELFTEST_DIR)/leakage_over/summary.txt --limit-mw $(LEAKAGE_SS_LIMIT_MW)
	$(call EXPECT_FAILURE,leakage) --expect '^leakage_ss_mw 2\.24  limit 2\.23$$' --expect '^LEAKAGE FAIL$$' \
	    $(call LEAKAGE_CHECK,$(SELFTEST_DIR)/leakage_over/summary.txt)

# The placed stage is judged on setup only. Its clocks are ideal, so hold there reads the
# SRAM inputs and ports without the tree's latency; hold is judged once the tree exists.
ci:
	python3 checks/run_steps.py --log-dir $(CI_DIR) --pending $(PENDING) --stop-after synth,place,route \
	    "model=python3 model/test_fde_model.py" \
	    "check-selftest=$(MAKE) check-selftest" \
	    "function=$(CI_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/signoff-function" \
	    "reset-x=$(MAKE) check-reset-x" \
	    "synth=$(MAKE) synth" \
	    "synth-checks=$(MAKE) synth-checks" \
	    "equiv-synth=$(MAKE) equiv" \
	    "place=$(MAKE) place" \
	    "floorplan-check=$(MAKE) floorplan-check" \
	    "slack-placed=python3 checks/slack_gate.py $(PLACE_BUILD)/place_report/summary.txt --stage placed --checks setup" \
	    "early=$(CI_SIGNOFF) --early $(PLACED_DEF) --out $(CI_DIR)/signoff-early" \
	    "route=$(MAKE) route" \
	    "slack-routed=python3 checks/slack_gate.py $(BUILD_DIR)/final_report/summary.txt --stage routed" \
	    "layout=$(CI_SIGNOFF) --only placement,macros,grid,routing --out $(CI_DIR)/signoff-layout" \
	    "equiv-final=$(MAKE) equiv EQUIV_NETLIST=$(FINAL_DIR)/$(TOP).v" \
	    $(FINAL_CHECKS)

# power breakdown
# POWER_RUN is a sign-off folder whose power check ran on the final layout. The
# load shares come from the workload run on the RTL, with the flops of the
# synthesized netlist as the registers.
POWER_RUN ?= build/signoff/$(TOP)
POWER_DIR := $(BUILD_DIR)/power
POWER_SOURCES = tb/cells/icg_model.v $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES)

.PHONY: power-breakdown power-leakage power-loads

power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 power/breakdown.py $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	    -o $(POWER_DIR)/breakdown.rst

power-leakage: $(FINAL_DIR)/$(TOP).odb
	mkdir -p $(POWER_DIR)
	for corner in ss ff; do \
	    LEAKAGE_CORNER=$$corner LEAKAGE_INPUT=$< LEAKAGE_OUT=$(POWER_DIR)/leakage_$${corner}_instances.tsv \
	    $(PNR) power/leakage.tcl > $(POWER_DIR)/leakage_$$corner.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/leakage_$$corner.log; exit 1; }; \
	done
	python3 power/leakage.py $(POWER_DIR)/leakage_ss_instances.tsv $(POWER_DIR)/leakage_ff_instances.tsv \
	    --summary $(BUILD_DIR)/final_report/summary.txt --out-dir $(POWER_DIR)

power-loads: $(SYNTH_NETLIST)
	mkdir -p $(POWER_DIR)
	$(call simulate_dump,fde_tb,$(POWER_SOURCES),$(POWER_DIR)/workload.log,$(POWER_DIR)/workload.vcd,+test=workload)
	python3 power/load_share.py --netlist $(SYNTH_NETLIST) --dump $(POWER_DIR)/workload.vcd \
	    $(if $(wildcard $(POWER_RUN)/power/instances.tsv),--power $(POWER_RUN)/power/instances.tsv) \
	    -o $(POWER_DIR)/load_share.tsv
	rm $(POWER_DIR)/workload.vcd

# netlist simulation
GATE_DIR ?= $(BUILD_DIR)/gate
KIT_CELL_DIR := $(PLATFORM_DIR)/verilog/stdcell
OWN_CELL_MODELS := $(MACRO_MODELS) tb/cells/icg_model.v
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

# $(1) netlist, $(2) wrapper file
define cell_wrappers
	python3 checks/cell_models.py $(1) --kit $(KIT_CELL_DIR) --have $(OWN_CELL_MODELS) -o $(2)
endef
gate_sources = $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_*.v)) $(OWN_CELL_MODELS) $(1)

.PHONY: placed-netlist check-scan check-scan-selftest check-latency check-latency-selftest

# placed netlist, scan stitched
PLACED_DB = $(PLACE_BUILD)/detail_place/detail_place.odb
PLACED_NETLIST := $(GATE_DIR)/placed/$(TOP).v

placed-netlist: $(PLACE_DB)
	mkdir -p $(dir $(PLACED_NETLIST))
	NETLIST_DB=$(PLACED_DB) NETLIST_OUT=$(PLACED_NETLIST) $(PNR) checks/write_netlist.tcl \
	    > $(dir $(PLACED_NETLIST))write_netlist.log 2>&1 || { tail -n 20 $(dir $(PLACED_NETLIST))write_netlist.log; exit 1; }

# scan shift through every chain, with scan_en high
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAIN_TABLE ?= $(PLACE_BUILD)/scan_stitch/chains.tsv
SCAN_DIR = $(GATE_DIR)/scan-$(notdir $(patsubst %/,%,$(dir $(SCAN_NETLIST))))

check-scan: $(if $(filter $(PLACED_NETLIST),$(SCAN_NETLIST)),placed-netlist,$(SCAN_NETLIST))
	mkdir -p $(SCAN_DIR)
	awk -F'\t' -v chains=$(SCAN_CHAINS) '{count[$$1]++} END {for (c = 0; c < chains; c++) printf "%x\n", count[c]}' \
	    $(SCAN_CHAIN_TABLE) > $(SCAN_DIR)/chain_lengths.hex
	$(call cell_wrappers,$(SCAN_NETLIST),$(SCAN_DIR)/cell_wrappers.v)
	$(call simulate_gates,fde_scan_tb,$(call gate_sources,$(SCAN_DIR)/cell_wrappers.v $(SCAN_NETLIST) tb/fde_scan_tb.sv),$(SCAN_DIR)/sim.log,+lengths=$(SCAN_DIR)/chain_lengths.hex)
	grep -E '^scan: (chain|pass)' $(SCAN_DIR)/sim.log

# the same check must fail on a copy of the placed netlist with two chain links swapped
check-scan-selftest: placed-netlist
	mkdir -p $(GATE_DIR)/swapped
	python3 checks/swap_scan_links.py $(PLACED_NETLIST) $(SCAN_CHAIN_TABLE) $(GATE_DIR)/swapped/$(TOP).v
	$(call EXPECT_FAILURE,scan) --status 2 --search $(GATE_DIR)/scan-swapped/sim.log --expect '^scan: FAIL' \
	    $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(GATE_DIR)/swapped/$(TOP).v

# latencies of the workload run on a netlist, with scan_en held at 0
LATENCY_NETLIST ?= $(SYNTH_NETLIST)
LATENCY_DIR = $(GATE_DIR)/latency-$(notdir $(patsubst %/,%,$(dir $(LATENCY_NETLIST))))

check-latency: $(LATENCY_NETLIST)
	$(if $(BENCH_FILES),,$(error design.json lists no bench files))
	mkdir -p $(LATENCY_DIR)
	$(call cell_wrappers,$(LATENCY_NETLIST),$(LATENCY_DIR)/cell_wrappers.v)
	$(call simulate_gates,fde_tb,$(call gate_sources,$(LATENCY_DIR)/cell_wrappers.v $(LATENCY_NETLIST) $(BENCH_FILES)),$(LATENCY_DIR)/sim.log,+test=workload)
	python3 checks/latency_figures.py $(LATENCY_DIR)/sim.log --limits signoff/$(TOP).limits.toml

# the same run must fail on a copy of the final netlist with two register stages on the err_ stream
LATENCY_FAULT_NETLIST := $(BUILD_DIR)/faults/error_stages/$(TOP).v

check-latency-selftest: $(FINAL_DIR)/$(TOP).v
	python3 tests/faults/delay_errors.py $< $(LATENCY_FAULT_NETLIST) --top $(TOP) --stream err --stages 2
	$(call EXPECT_FAILURE,latency) --status 2 --search $(GATE_DIR)/latency-error_stages/sim.log \
	    --expect 'error_path_cycles [0-9]+ exceeds 10' \
	    $(MAKE) --no-print-directory check-latency LATENCY_NETLIST=$(LATENCY_FAULT_NETLIST)
	$(call EXPECT_FAILURE,latency-log) --expect '^latency: FAIL, bench verdict: BENCH FAIL, error_path_cycles over$$' \
	    python3 checks/latency_figures.py $(GATE_DIR)/latency-error_stages/sim.log --limits signoff/$(TOP).limits.toml

# change in metal alone, on the spare cells of the released layout
# The patches of the change stand in eco/proof/, out of ECO_PATCHES, since the
# change is never made in rtl/. They are applied to a copy of the tracked files,
# whose synthesis gives the cones to copy and the reference of its sign-off.
METAL_ECO_PATCHES := $(sort $(wildcard eco/proof/*.patch))
METAL_ECO_DIR := $(BUILD_DIR)/metal_eco
METAL_ECO_TREE := $(METAL_ECO_DIR)/tree
METAL_ECO_STAGING := $(METAL_ECO_DIR)/tree.new
METAL_ECO_SYNTH := $(METAL_ECO_TREE)/$(SYNTH_NETLIST)
METAL_ECO_DB := $(METAL_ECO_DIR)/metal_eco.odb
METAL_ECO_CHECKS := lock,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions
METAL_ECO_PREFIX := u_packet.metal_eco

.PHONY: metal-eco metal-eco-signoff metal-eco-checks

$(METAL_ECO_SYNTH): FORCE
	$(if $(METAL_ECO_PATCHES),,$(error eco/proof holds no patch))
	rm -rf $(METAL_ECO_STAGING)
	mkdir -p $(METAL_ECO_STAGING) $(METAL_ECO_TREE)
	git ls-files -z | tar -c --null -T - | tar -x -C $(METAL_ECO_STAGING)
	$(foreach patch,$(METAL_ECO_PATCHES),patch -s -p1 -d $(METAL_ECO_STAGING) < $(patch) &&) true
	rsync -rlpc --delete --exclude=/build $(METAL_ECO_STAGING)/ $(METAL_ECO_TREE)/
	rm -rf $(METAL_ECO_STAGING)
	$(MAKE) -C $(METAL_ECO_TREE) synth THREADS=$(THREADS)

# the patched design as sign-off reads it from the project's root
$(METAL_ECO_DIR)/design.json: $(METAL_ECO_SYNTH)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); prefix = sys.argv[2] + "/"; \
	    design["files"] = [prefix + path for path in design["files"]]; \
	    design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]; \
	    design["bench"]["data"] = [prefix + path for path in design["bench"]["data"]]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' $(METAL_ECO_TREE)/design.json $(METAL_ECO_TREE) $@

$(METAL_ECO_DIR)/edits.tcl: $(METAL_ECO_SYNTH) $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).v $(FLOW_DIR)/eco_patch.py \
        $(FLOW_DIR)/spare_map.py tools/map_cone.tcl
	python3 $(FLOW_DIR)/eco_patch.py --old $(SYNTH_NETLIST) --new $(METAL_ECO_SYNTH) --layout $(FINAL_DIR)/$(TOP).v \
	    --lef $(FLOW_LEFS) --liberty $(ECO_LIBERTY) --prefix $(METAL_ECO_PREFIX) \
	    --spares $(BUILD_DIR)/spares/spares.tsv --def $(FINAL_DEF) --mapper '$(MAP_CONE)' \
	    --tcl $@ --report $(METAL_ECO_DIR)/patch.txt

$(METAL_ECO_DB): $(METAL_ECO_DIR)/edits.tcl $(FINAL_DIR)/$(TOP).odb $(FLOW_DIR)/metal_eco.tcl $(FLOW_DIR)/routed_checks.tcl
	$(call flow_env,final) STAGE_INPUT=$(FINAL_DIR)/$(TOP).odb STAGE_DIR=$(METAL_ECO_DIR) \
	    ECO_EDITS=$(METAL_ECO_DIR)/edits.tcl SCAN_CHAIN_TABLE=$(PLACE_BUILD)/scan_stitch/chains.tsv \
	    $(PNR) $(FLOW_DIR)/metal_eco.tcl > $(METAL_ECO_DIR)/metal_eco.log 2>&1 \
	    || { tail -n 40 $(METAL_ECO_DIR)/metal_eco.log ; exit 1 ; }

$(METAL_ECO_DIR)/$(TOP).gds: $(METAL_ECO_DB) $(FLOW_DIR)/merge_gds.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/merge_gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    -rd def_file=$(METAL_ECO_DIR)/metal_eco.def -rd lefs="$(FINAL_LEFS)" -rd gds="$(FINAL_CELL_GDS)" \
	    -rd top=$(TOP) -rd allow_empty='fake.*' -rd out=$(METAL_ECO_DIR)/$(TOP).tmp.gds \
	    > $(METAL_ECO_DIR)/merge_gds.log 2>&1 || { tail -n 20 $(METAL_ECO_DIR)/merge_gds.log ; exit 1 ; }
	mv $(METAL_ECO_DIR)/$(TOP).tmp.gds $@

metal-eco: $(METAL_ECO_DIR)/$(TOP).gds $(METAL_ECO_DIR)/design.json

# sign-off of the change on its own configuration, and the project's checks of it
metal-eco-signoff: metal-eco
	signoff run signoff/metal_eco.toml --only $(METAL_ECO_CHECKS) --out $(METAL_ECO_DIR)/signoff

metal-eco-checks: metal-eco
	python3 checks/run_steps.py --log-dir $(METAL_ECO_DIR)/checks --pending $(PENDING) \
	    "scan=$(MAKE) check-scan SCAN_NETLIST=$(METAL_ECO_DIR)/$(TOP).v SCAN_CHAIN_TABLE=$(METAL_ECO_DIR)/chains.tsv" \
	    "reset-x=$(MAKE) -C $(METAL_ECO_TREE) check-reset-x THREADS=$(THREADS)" \
	    "reset-x-selftest=$(MAKE) metal-eco-reset-selftest" \
	    "views=$(MAKE) views views-check VIEWS_DB=$(METAL_ECO_DB) VIEWS_DIR=$(METAL_ECO_DIR)/views \
	        VIEWS_GDS=$(METAL_ECO_DIR)/$(TOP).gds VIEWS_STITCH=$(METAL_ECO_DIR)/chains.tsv"

# the reset check of the copy must fail once the new register's reset is taken out
METAL_ECO_UNRESET := $(METAL_ECO_DIR)/unreset

.PHONY: metal-eco-reset-selftest
metal-eco-reset-selftest: $(METAL_ECO_SYNTH)
	rm -rf $(METAL_ECO_UNRESET)
	mkdir -p $(METAL_ECO_UNRESET)
	cp -r $(METAL_ECO_TREE)/rtl $(METAL_ECO_UNRESET)/rtl
	sed -i "/^ *refused   <= 1'b0;/d" $(METAL_ECO_UNRESET)/rtl/fde_packet.sv
	! cmp -s $(METAL_ECO_UNRESET)/rtl/fde_packet.sv $(METAL_ECO_TREE)/rtl/fde_packet.sv
	$(call EXPECT_FAILURE,reset-x-unreset) --status 2 --search $(METAL_ECO_UNRESET)/sim.log \
	    --expect 'status read, eq_x_i is [01]*x' --expect 'reset-x: fail, [0-9]+ errors' \
	    $(MAKE) --no-print-directory -C $(METAL_ECO_TREE) check-reset-x THREADS=$(THREADS) \
	    RESET_X_RTL=$(CURDIR)/$(METAL_ECO_UNRESET)/rtl RESET_X_DIR=$(CURDIR)/$(METAL_ECO_UNRESET)
