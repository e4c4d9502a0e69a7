# ---------------------------------------------------------------------------
# Makefile    rdma_retire build, layout and checks
# ---------------------------------------------------------------------------

include tools/tools.mk
include tools/bench.mk

TOP       := rdma_retire
BUILD     := build/flow
STAMPS    := $(BUILD)/stamps
LOGS      := $(BUILD)/logs
KIT       := $(BUILD)/kit
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(TOP).v
OPENROAD  ?= openroad

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

-include $(KIT)/kit.mk

.PHONY: all kit synth layout place ci check-cells check-design check-floorplan check-power \
        equivalence early picture figure test model-check bench coverage mutants throughput model signoff signoff-inputs clean FORCE
.DELETE_ON_ERROR:

all: place

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the hash of its inputs' content and is rewritten only when
# that hash changes, so a step is redone for new content, never for a date.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(STAMP_TEXT)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/load.tcl flow/settings.tcl flow/margins.tcl constraints/func.sdc tools/tools.mk \
                 $(ROUTER_SETTINGS)

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

kit: $(KIT)/kit.tcl

$(STAMPS)/kit.sum: STAMP_TEXT = $(FLOW_HOME)
$(STAMPS)/kit.sum: flow/kit/setup.tcl flow/kit/dont_use.txt flow/kit/keep.txt FORCE
	$(stamp)

$(KIT)/kit.tcl $(KIT)/kit.mk &: $(STAMPS)/kit.sum
	rm -rf $(KIT)
	tclsh flow/kit/setup.tcl $(KIT)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/cells.txt
	@cat $<

# The SLVT cap is held here, ahead of the layout.
$(STAMPS)/cells.sum: $(STAMPS)/synth.sum flow/check_cells.tcl FORCE
	$(stamp)

$(SYNTH_DIR)/cells.txt: $(STAMPS)/cells.sum | $(NETLIST)
	tclsh flow/check_cells.tcl $(NETLIST) > $@

# The file list and its order count, not the rest of design.json, so that a
# change to the bench's runs does not start the layout again.
$(STAMPS)/synth.sum: STAMP_TEXT = $(RTL_FILES)
$(STAMPS)/synth.sum: $(STAMPS)/kit.sum tools/synthesis.tcl flow/kit/synthesis_dont_use.txt \
                     constraints/func.sdc $(RTL_FILES) FORCE
	$(stamp)

$(NETLIST): $(STAMPS)/synth.sum | $(KIT)/kit.tcl
	$(if $(RTL_FILES),,$(error design.json lists no RTL files))
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES))

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own .odb
# and .def; it is redone when its script, the shared settings or anything
# upstream changes in content.
STAGES := 1_floorplan 2_pins 3_macros 4_taps 5_power_grid 6_scan_swap \
          7_global_place 8_scan_stitch 9_place

stage_script = flow/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl

define stage_rules
$(STAMPS)/$(1).sum: $(if $(filter 1_floorplan,$(1)),$(STAMPS)/synth.sum,$(STAMPS)/$(2).sum) \
                    $(call stage_script,$(1)) $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum | $(if $(filter 1_floorplan,$(1)),$(SYNTH_DIR)/cells.txt,$(BUILD)/$(2).odb)
	@mkdir -p $(LOGS)
	$$(call layout,$(call stage_script,$(1)),$(LOGS)/$(1).log)
endef

$(foreach index,1 2 3 4 5 6 7 8 9,$(eval $(call stage_rules,$(word $(index),$(STAGES)),$(word $(index),x $(STAGES)))))

layout: $(BUILD)/8_scan_stitch.odb
place: $(BUILD)/9_place.odb

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# A project check that fails lets the build go on only while signoff/pending
# lists it under its own name, with the figure and the reason.
listed = { grep -q '^$(1)[[:space:]]' signoff/pending && echo "$(1): failed, listed in signoff/pending"; }

check-cells: $(BUILD)/9_place.odb
	tclsh flow/check_cells.tcl $(NETLIST)
	tclsh flow/check_cells.tcl $(BUILD)/9_place.def

check-design: $(BUILD)/8_scan_stitch.odb
	@mkdir -p $(LOGS)
	FLOW_STAGE=8_scan_stitch FLOW_MODE=func $(call layout,flow/check_design.tcl,$(LOGS)/check_design_func.log)
	FLOW_STAGE=8_scan_stitch FLOW_MODE=shift $(call layout,flow/check_design.tcl,$(LOGS)/check_design_shift.log)
	@grep -h '^check_design:' $(LOGS)/check_design_func.log $(LOGS)/check_design_shift.log

check-floorplan: $(BUILD)/9_place.odb
	@mkdir -p $(LOGS)
	FLOW_DEF=$(BUILD)/9_place.def $(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan.log)
	@grep '^check_floorplan:' $(LOGS)/check_floorplan.log

check-power: $(BUILD)/9_place.odb
	@mkdir -p $(LOGS)
	( FLOW_STAGE=9_place $(call layout,flow/check_power.tcl,$(LOGS)/check_power.log) ) || $(call listed,check_power)
	@grep '^check_power:' $(LOGS)/check_power.log

EQUIVALENCE := $(BUILD)/equivalence

$(EQUIVALENCE)/ref.v: $(STAMPS)/synth.sum | $(KIT)/kit.tcl
	@mkdir -p $(EQUIVALENCE)
	$(call reference,$@,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS),$(RTL_FILES))

$(STAMPS)/equivalence.sum: $(STAMPS)/8_scan_stitch.sum flow/equivalence_netlist.tcl FORCE
	$(stamp)

$(EQUIVALENCE)/net.v: $(STAMPS)/equivalence.sum | $(BUILD)/8_scan_stitch.odb
	@mkdir -p $(EQUIVALENCE) $(LOGS)
	FLOW_STAGE=8_scan_stitch FLOW_NETLIST=$@ $(call layout,flow/equivalence_netlist.tcl,$(LOGS)/equivalence_netlist.log)

equivalence: $(EQUIVALENCE)/net.v $(EQUIVALENCE)/ref.v | $(NETLIST)
	$(call equivalence,$(EQUIVALENCE)/run,$(EQUIVALENCE)/net.v,$(EQUIVALENCE)/ref.v,$(SYNTH_DIR)/stages,$(KIT_LIBS_SS) $(KIT_MACRO_LIBS))

early: $(BUILD)/8_scan_stitch.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/8_scan_stitch.def

# CI: the flow through global placement and scan stitching, its constraint,
# macro and supply checks, the equivalence proof, the early sign-off, then
# placement with the floorplan, cell and IR drop checks.
ci: check-design equivalence early check-floorplan check-cells check-power

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

picture: $(BUILD)/layout.png

$(STAMPS)/picture.sum: $(STAMPS)/9_place.sum flow/picture.tcl FORCE
	$(stamp)

$(BUILD)/layout.png: $(STAMPS)/picture.sum | $(BUILD)/9_place.odb
	@mkdir -p $(LOGS)
	FLOW_DEF=$(BUILD)/9_place.def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=2000 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1

# The layout view draws the cells only from about 2000 pixels, so the small
# picture for the documents is scaled down from that of the routed block.
figure: $(BUILD)/routed.png
	@mkdir -p doc/figures
	convert $< -resize 800x -colors 64 doc/figures/layout.png

# ---------------------------------------------------------------------------
# Bench, coverage and models
# ---------------------------------------------------------------------------

# The test: the reference model on a good and on a bad transcript, then the
# sign-off of the sources (lock, design.json and every bench run) with the
# placement check, which gives the outline's areas to the goals.
test: model-check $(BUILD)/9_place.odb
	signoff run signoff/$(TOP).toml --only lock,design,bench,placement,goals \
	    -D layout=$(BUILD)/9_place.def --out build/signoff/test

model-check:
	python3 model/check_transcript.py tests/cases/transcript_ordered.txt
	! python3 model/check_transcript.py tests/cases/transcript_swapped.txt

bench: bench-sim-all

coverage:
	signoff run signoff/$(TOP).toml --only coverage --out build/signoff/coverage

# The mutation check takes about 12 minutes; CI runs it beside the flow.
mutants:
	signoff run signoff/$(TOP).toml --only mutants --out build/signoff/mutants

throughput:
	python3 model/throughput.py --seeds 1 2 3 4 5

model:
	$(MAKE) -C model
	$(MAKE) -C model broken

clean:
	rm -rf $(BUILD)
include flow/backend.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The full run from a clean checkout: the layout to GDS, the project's own
# checks, the hand-off views and the sign-off command on every check. The
# sign-off command runs SIGNOFF_JOBS checks side by side (four by default,
# within the machine's memory; the run record names the count used) and
# writes its figures to runs/signoff.csv. signoff-inputs builds all that the
# command reads, so that its memory can be judged before the command starts.
SIGNOFF_JOBS ?= 4

signoff-inputs: $(FINAL)/$(TOP).gds check-final check-clocks check-margins rc-correlation \
         scan-shift xcheck handoff check-views

signoff: signoff-inputs
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record
