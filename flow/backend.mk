# ---------------------------------------------------------------------------
# backend.mk    clock tree, routing, ECO, GDS, checks and hand-off
# ---------------------------------------------------------------------------

KLAYOUT      ?= klayout
FINAL        := $(BUILD)/final
HANDOFF      := build/handoff
FINAL_STAGE  := 16_eco_hold
ROUTE_COMMON := $(LAYOUT_COMMON) flow/settings_route.tcl flow/layer_rc.tcl constraints/shift.sdc

.PHONY: cts route finish eco gds final handoff views check-views check-views-fault check-clocks \
        check-margins check-final rc-correlation rc-fit route-picture stage-derate

# ---------------------------------------------------------------------------
# Stages after placement
# ---------------------------------------------------------------------------

# Each stage restarts from the database of the one before, as the stages
# up to placement do.
ROUTE_STAGES := 10_cts 11_global_route 12_detail_route 13_fill 14_eco 15_eco_clock 16_eco_hold

define route_stage_rules
$(STAMPS)/$(1).sum: $(STAMPS)/$(2).sum $(call stage_script,$(1)) $(ROUTE_COMMON) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(STAMPS)/$(1).sum | $(BUILD)/$(2).odb
	@mkdir -p $(LOGS)
	$$(call layout,$(call stage_script,$(1)),$(LOGS)/$(1).log)
	@grep -h '^$(1):' $(LOGS)/$(1).log
endef

$(foreach index,1 2 3 4 5 6 7,$(eval $(call route_stage_rules,$(word $(index),$(ROUTE_STAGES)),$(word $(index),9_place $(ROUTE_STAGES)))))

# The tree stage and the clock ECO share their clock-path procedures.
$(STAMPS)/10_cts.sum $(STAMPS)/15_eco_clock.sum: flow/clock_paths.tcl

cts: $(BUILD)/10_cts.odb
route: $(BUILD)/12_detail_route.odb
finish: $(BUILD)/13_fill.odb
eco: $(BUILD)/16_eco_hold.odb

# ---------------------------------------------------------------------------
# Final layout and GDS
# ---------------------------------------------------------------------------

$(STAMPS)/final.sum: $(STAMPS)/$(FINAL_STAGE).sum flow/gds.py FORCE
	$(stamp)

$(FINAL)/$(TOP).gds: $(STAMPS)/final.sum | $(BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(FINAL) $(LOGS)
	cp $(BUILD)/$(FINAL_STAGE).odb $(FINAL)/$(TOP).odb
	cp $(BUILD)/$(FINAL_STAGE).def $(FINAL)/$(TOP).def
	cp $(BUILD)/$(FINAL_STAGE).v $(FINAL)/$(TOP).v
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP) -rd def=$(FINAL)/$(TOP).def -rd out=$@ \
	    -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    -rd lefs="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
	    -rd gds="$(KIT_CELL_GDS)" -rd black_boxes="$(notdir $(basename $(KIT_MACRO_LEFS)))" \
	    > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@grep '^gds:' $(LOGS)/gds.log

final gds: $(FINAL)/$(TOP).gds

# The scan shift reads the final netlist unless NETLIST is given on the command
# line, so that it waits for the layout in a parallel make signoff.
ifneq ($(origin NETLIST),command line)
scan-shift: $(FINAL)/$(TOP).gds
endif

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-clocks: $(BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(LOGS)
	( FLOW_STAGE=$(FINAL_STAGE) $(call layout,flow/report_clocks.tcl,$(LOGS)/report_clocks.log) ) || $(call listed,check_clocks)
	@grep '^report_clocks:' $(LOGS)/report_clocks.log

check-margins: $(BUILD)/$(FINAL_STAGE).odb
	@mkdir -p $(LOGS)
	( FLOW_STAGE=$(FINAL_STAGE) $(call layout,flow/check_margins.tcl,$(LOGS)/check_margins.log) ) || $(call listed,check_margins)
	@grep '^check_margins:' $(LOGS)/check_margins.log

# Utilization, keep-outs, pins, chains and the SLVT share of the finished
# layout.
check-final: $(FINAL)/$(TOP).gds
	@mkdir -p $(LOGS)
	FLOW_DEF=$(FINAL)/$(TOP).def $(call layout,flow/check_floorplan.tcl,$(LOGS)/check_floorplan_final.log)
	@grep '^check_floorplan:' $(LOGS)/check_floorplan_final.log | grep -v chain
	tclsh flow/check_cells.tcl $(FINAL)/$(TOP).def

# Setup and hold of one stage's DEF in the open timer, at SS and FF, with
# the derates of the constraints and without the 5% on cells and nets. A
# stage with a SPEF of its own is timed on it.
stage-derate: | $(KIT)/kit.tcl
	$(if $(STAGE),,$(error STAGE names a stage, such as STAGE=12_detail_route))
	@test -f $(BUILD)/$(STAGE).def || { echo "stage-derate: no $(BUILD)/$(STAGE).def"; exit 1; }
	@mkdir -p $(LOGS)
	for corner in SS FF; do \
	    FLOW_STAGE=$(STAGE) FLOW_CORNER=$$corner $(OPENROAD) -threads $(THREADS) -no_init -exit \
	        flow/stage_derate.tcl > $(LOGS)/stage_derate_$(STAGE)_$$corner.log 2>&1 \
	        || { tail -20 $(LOGS)/stage_derate_$(STAGE)_$$corner.log; exit 1; }; \
	done
	@grep -h '^stage_derate:' $(LOGS)/stage_derate_$(STAGE)_SS.log $(LOGS)/stage_derate_$(STAGE)_FF.log

# The reference parasitics come from OpenRCX in OpenROAD, as at sign-off,
# from the final DEF.
RCX := $(BUILD)/rcx

$(RCX)/$(TOP).spef: $(FINAL)/$(TOP).gds flow/rc_extract.tcl
	@mkdir -p $(RCX) $(LOGS)
	FLOW_DEF=$(FINAL)/$(TOP).def FLOW_SPEF=$@ $(OPENROAD) -threads $(THREADS) -no_init -exit \
	    flow/rc_extract.tcl > $(LOGS)/rc_extract.log 2>&1 || { tail -20 $(LOGS)/rc_extract.log; exit 1; }

rc-correlation: $(RCX)/$(TOP).spef
	( FLOW_STAGE=$(FINAL_STAGE) FLOW_SPEF=$< FLOW_PATHS=$(RCX)/paths.csv \
	    $(call layout,flow/rc_correlation.tcl,$(LOGS)/rc_correlation.log) ) || $(call listed,rc_correlation)
	@grep '^rc_correlation:' $(LOGS)/rc_correlation.log

# Per-layer R and C fitted to the extraction, for the settings of the
# stages before routing.
rc-fit: $(RCX)/$(TOP).spef
	python3 flow/rc_fit.py --def $(FINAL)/$(TOP).def --spef $< \
	    --settings flow/settings.tcl --out flow/layer_rc.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# One session a corner; the slow one writes the abstract too.
$(HANDOFF)/$(TOP).gds: $(FINAL)/$(TOP).gds flow/handoff.tcl flow/load.tcl flow/settings.tcl \
                       flow/settings_route.tcl flow/layer_rc.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(HANDOFF) $(LOGS)
	cp $(FINAL)/$(TOP).v $(HANDOFF)/
	cp constraints/func.sdc $(HANDOFF)/$(TOP)_func.sdc
	cp constraints/shift.sdc $(HANDOFF)/$(TOP)_shift.sdc
	FLOW_HANDOFF=$(HANDOFF) FLOW_CORNER=slow $(call layout,flow/handoff.tcl,$(LOGS)/handoff_slow.log)
	FLOW_HANDOFF=$(HANDOFF) FLOW_CORNER=fast $(call layout,flow/handoff.tcl,$(LOGS)/handoff_fast.log)
	cp $(FINAL)/$(TOP).gds $@

handoff: $(HANDOFF)/$(TOP).gds

# views/ holds the released abstract and timing models, which sign-off's
# rebuilt check holds equal to those built here.
VIEWS := $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib

views: handoff
	cp $(addprefix $(HANDOFF)/,$(VIEWS)) views/

# ---------------------------------------------------------------------------
# Views at the parent
# ---------------------------------------------------------------------------

# The block is timed flat on its routed database and SPEF at each corner,
# then the released views are read into a parent of two instances and their
# port slacks compared with the block's.
CHECK_VIEWS := $(BUILD)/check_views

$(CHECK_VIEWS)/block_%.txt: $(HANDOFF)/$(TOP).gds flow/check_views.tcl
	@mkdir -p $(CHECK_VIEWS) $(LOGS)
	FLOW_SIDE=block FLOW_CORNER=$* FLOW_PORTS=$@ FLOW_SPEF=$(HANDOFF)/$(TOP)_$*.spef \
	    $(call layout,flow/check_views.tcl,$(LOGS)/check_views_block_$*.log)

check-views: $(CHECK_VIEWS)/block_slow.txt $(CHECK_VIEWS)/block_fast.txt
	FLOW_SIDE=parent FLOW_CORNER=slow FLOW_PORTS=$(CHECK_VIEWS)/block_slow.txt FLOW_VIEWS=views \
	    $(call layout,flow/check_views.tcl,$(LOGS)/check_views_slow.log)
	@grep '^check_views:' $(LOGS)/check_views_slow.log
	FLOW_SIDE=parent FLOW_CORNER=fast FLOW_PORTS=$(CHECK_VIEWS)/block_fast.txt FLOW_VIEWS=views \
	    $(call layout,flow/check_views.tcl,$(LOGS)/check_views_fast.log)
	@grep '^check_views:' $(LOGS)/check_views_fast.log

# The check must fail on a timing model with one arc taken out (the setup
# check of req_valid), on an abstract without its VDD pin and on one whose
# obstructions shut the pins in.
FAULTS     := $(CHECK_VIEWS)/faults
DIE_OUTLINE = $(shell sed -n 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;/0 0 \1 \2/p' views/$(TOP).lef)

check-views-fault: $(CHECK_VIEWS)/block_slow.txt
	@mkdir -p $(FAULTS)/arc $(FAULTS)/supply $(FAULTS)/shut
	tclsh tests/faults/drop_arc.tcl views/$(TOP)_slow.lib $(FAULTS)/arc/$(TOP)_slow.lib req_valid setup_rising
	cp views/$(TOP).lef $(FAULTS)/arc/
	cp views/$(TOP)_slow.lib $(FAULTS)/supply/
	sed '/^  PIN VDD$$/,/^  END VDD$$/d' views/$(TOP).lef > $(FAULTS)/supply/$(TOP).lef
	cp views/$(TOP)_slow.lib $(FAULTS)/shut/
	sed '/^  OBS$$/a\$(foreach layer,M3 M4 M5 M6 M7 M8,    LAYER $(layer) ;\n      RECT $(DIE_OUTLINE) ;\n)' \
	    views/$(TOP).lef > $(FAULTS)/shut/$(TOP).lef
	for fault in arc supply shut; do \
	    if ( FLOW_SIDE=parent FLOW_CORNER=slow FLOW_PORTS=$(CHECK_VIEWS)/block_slow.txt FLOW_VIEWS=$(FAULTS)/$$fault \
	         $(call layout,flow/check_views.tcl,$(LOGS)/check_views_$$fault.log) ) > /dev/null; then \
	        echo "check-views-fault: the $$fault fault passed"; exit 1; \
	    fi; \
	done
	grep '^check_views: FAIL, port0/req_valid setup: .*arc missing' $(LOGS)/check_views_arc.log
	grep '^check_views: FAIL, no supply pin VDD' $(LOGS)/check_views_supply.log
	grep '^check_views: FAIL, pins without access' $(LOGS)/check_views_shut.log
	@echo "check-views-fault: all three faulty views fail"

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

$(BUILD)/routed.png: $(FINAL)/$(TOP).gds flow/picture.tcl
	FLOW_DEF=$(FINAL)/$(TOP).def FLOW_IMAGE=$@ FLOW_IMAGE_WIDTH=2000 \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl > $(LOGS)/route_picture.log 2>&1

route-picture: $(BUILD)/routed.png
