# Physical design of the partition and the top on OpenROAD-flow-scripts

FLOW_LEVELS  := src_carrier gemshorn_src
FLOW_THREADS := 6
VIEW_CORNERS := slow fast typ

PROJECT_DIR := $(CURDIR)
BUILD_DIR   := $(CURDIR)/build

# The partition view that the top reads. An early top placement can take
# the views of a placed partition (CARRIER_VIEW_STAGE=3_place).
CARRIER_VIEW_STAGE ?= 6_final

flow_out = $(BUILD_DIR)/$(1)/flow
flow_results = $(BUILD_DIR)/$(1)/flow/results
flow_config = $(PROJECT_DIR)/flow/$(1)/config.mk

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(call flow_config,$(1)) \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	CARRIER_VIEW_STAGE=$(CARRIER_VIEW_STAGE) \
	PNR_CTS_SKEW='$(PNR_CTS_SKEW)' PNR_HOLD_REPAIR_ARGS='$(PNR_HOLD_REPAIR_ARGS)' \
	RESULTS_DIR=$(call flow_results,$(1)) \
	LOG_DIR=$(call flow_out,$(1))/logs \
	REPORTS_DIR=$(call flow_out,$(1))/reports \
	OBJECTS_DIR=$(call flow_out,$(1))/objects \
	NUM_CORES=$(FLOW_THREADS)

# A script of our own, run in the flow's environment
#   $(1) level, $(2) script, $(3) log name, $(4) further settings
orfs_run = $(call orfs,$(1)) OPENROAD_EXE=$(PNR_EXE) $(4) run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/$(2) RUN_LOG_NAME_STEM=$(3)

stage_inputs = $(PROJECT_DIR)/flow/scripts/stage_inputs.sh

.PHONY: flow-tools-check
flow-tools-check:
	@test -n "$(PNR_EXE)" || { echo "PNR_EXE is not set (tools/tools.mk)"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }

# Stages
# Each stage reruns only when the content of its inputs changes: the
# previous database, the stage's part of config.mk and every project file
# that part names. A stage's part runs up to the label of the next stage's
# settings, or to the end where that label is missing. A stage writes its database and a DEF of it. Placement
# ends with the flow's optional setup repair, whose database the clock tree
# then starts from. Routing ends with the fillers, and the hold take-back
# writes the routed database that finishing reads.
#   $(1) level, $(2) stage, $(3) database stem, $(4) previous database and
#   the stage's own scripts, $(5) config.mk labels that end the stage's part
#   (the first found of LABEL|LABEL), $(6) flow targets, or run with the
#   settings of a script of our own, $(7) a command that runs after them
define flow_stage
$(call flow_out,$(1))/$(2).inputs: $(4) FORCE | flow-tools-check
	@mkdir -p $$(dir $$@)
	@$(stage_inputs) $(call flow_config,$(1)) '$(5)' $$@ \
		$(PROJECT_DIR) $(BUILD_DIR) $(4)

$(call flow_results,$(1))/$(3).odb: $(call flow_out,$(1))/$(2).inputs
	$(call orfs,$(1)) OPENROAD_EXE=$(PNR_EXE) $(6)
	$(7)
	$(call orfs_run,$(1),write_def.tcl,$(3)_def,STAGE_STEM=$(3))

.PHONY: $(2)-$(1)
$(2)-$(1): $(call flow_results,$(1))/$(3).odb
endef

# Hold take-back
# A level whose config sets HOLD_TAKEBACK = 1 takes back the hold buffers
# that its routed and extracted design does not need. The others copy the
# routed database as it is.
hold_takeback = $(filter 1,$(shell sed -n 's/^export HOLD_TAKEBACK *= *//p' $(call flow_config,$(1))))
takeback_inputs = $(if $(call hold_takeback,$(1)),$(addprefix $(PROJECT_DIR)/flow/scripts/,\
	hold_takeback.tcl extract_spef.tcl))
takeback_targets = $(if $(call hold_takeback,$(1)),run \
	RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/hold_takeback.tcl RUN_LOG_NAME_STEM=5_4_takeback,\
	do-5_route do-5_route.sdc)

# Pictures small enough to keep in the repository
IMAGE_WIDTH_src_carrier  := 700
IMAGE_WIDTH_gemshorn_src := 1400
IMAGE_GRID_src_carrier   := 2
IMAGE_GRID_gemshorn_src  := 4
ROUTED_IMAGE_WIDTH_src_carrier  := 520
ROUTED_IMAGE_WIDTH_gemshorn_src := 1400

# Supply drop
# A first estimate before sign-off's virus run: every input and register
# output toggles IR_ACTIVITY times a cycle at the typical corner (0.7 V).
# The SRAMs get the rest of the specification's figure at full access on
# top of their views' placeholder power (9 mW a 64x256, 5 mW a 256x64), and
# each partition copy at the top draws the partition's own estimate.
IR_STAGE    ?= 6_final
IR_ACTIVITY := 0.5
IR_SUPPLY   := 0.7
IR_SETTINGS_src_carrier  := IR_MACRO_POWER="fakeram7_64x256 4.9e-3"
IR_SETTINGS_gemshorn_src := IR_MACRO_POWER="fakeram_256x64 0.9e-3" \
	IR_BLOCK_POWER="src_carrier $(call flow_out,src_carrier)/reports/ir_power_6_final.tsv" \
	IR_SOURCES=$(call flow_results,gemshorn_src)/power_sources.toml IR_SOURCE_SIZE=1.6 \
	IR_LAYER_RC=$(PROJECT_DIR)/flow/scripts/top_layer_rc.tcl

define flow_level
$(eval $(call flow_stage,$(1),synth,1_synth,\
	,# Floorplan,do-yosys do-1_synth))
$(eval $(call flow_stage,$(1),floorplan,2_floorplan,\
	$(call flow_results,$(1))/1_synth.odb,# Placement,do-floorplan))
$(eval $(call flow_stage,$(1),place,3_place,\
	$(call flow_results,$(1))/2_floorplan.odb,# Clock tree,\
	do-place do-3_6_place_repair_timing,\
	cp $(call flow_results,$(1))/3_6_place_repair_timing.odb $(call flow_results,$(1))/3_place.odb))
$(eval $(call flow_stage,$(1),cts,4_cts,\
	$(call flow_results,$(1))/3_place.odb,# Routing,do-cts))
$(eval $(call flow_stage,$(1),grt,5_1_grt,\
	$(call flow_results,$(1))/4_cts.odb,# Detailed routing,do-5_1_grt))
$(eval $(call flow_stage,$(1),route,5_3_fillcell,\
	$(call flow_results,$(1))/5_1_grt.odb,# Hold take-back|# Finishing,\
	do-5_2_route do-5_3_fillcell))
$(eval $(call flow_stage,$(1),takeback,5_route,\
	$(call flow_results,$(1))/5_3_fillcell.odb $(call takeback_inputs,$(1)),# Finishing,\
	$(call takeback_targets,$(1))))
$(eval $(call flow_stage,$(1),final,6_final,\
	$(call flow_results,$(1))/5_route.odb,# Views,\
	do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# Timing and area of one stage: make report-LEVEL STAGE=3_place
.PHONY: report-$(1)
report-$(1):
	$(call orfs_run,$(1),report_stage.tcl,$$(STAGE)_report,STAGE_STEM=$$(STAGE)) \
		> $(call flow_out,$(1))/$$(STAGE).report
	@grep -A2 "^== setup\|^== hold\|^Design area" $(call flow_out,$(1))/$$(STAGE).report

# Static drop of a stage at the typical corner: make ir-LEVEL IR_STAGE=6_final
.PHONY: ir-$(1)
ir-$(1): $(call flow_results,$(1))/$$(IR_STAGE).odb
	$(call orfs_run,$(1),ir_power.tcl,ir_power_$$(IR_STAGE),\
		CORNERS=typ STAGE_STEM=$$(IR_STAGE) IR_ACTIVITY=$(IR_ACTIVITY) \
		IR_POWER_FILE=$(call flow_out,$(1))/reports/ir_power_$$(IR_STAGE).tsv $(IR_SETTINGS_$(1)))
	$(call orfs,$(1)) OPENROAD_EXE=$$$$(command -v openroad) STAGE_STEM=$$(IR_STAGE) \
		IR_SUPPLY=$(IR_SUPPLY) IR_POWER_FILE=$(call flow_out,$(1))/reports/ir_power_$$(IR_STAGE).tsv \
		IR_REPORT=$(call flow_out,$(1))/reports/ir_drop_$$(IR_STAGE).txt $(IR_SETTINGS_$(1)) run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/ir_drop.tcl RUN_LOG_NAME_STEM=ir_drop_$$(IR_STAGE)

.PHONY: image-$(1)
image-$(1): $(call flow_results,$(1))/3_place.odb
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) OPENROAD_EXE=$$$$(command -v openroad) \
		STAGE_STEM=3_place IMAGE_FILE=$(call flow_out,$(1))/$(1)_placed.png \
		IMAGE_WIDTH=$$(IMAGE_WIDTH_$(1)) IMAGE_GRID=$$(IMAGE_GRID_$(1)) run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/save_image.tcl RUN_LOG_NAME_STEM=3_place_image

.PHONY: routed-image-$(1)
routed-image-$(1): $(call flow_results,$(1))/6_final.odb
	QT_QPA_PLATFORM=offscreen $(call orfs,$(1)) OPENROAD_EXE=$$$$(command -v openroad) \
		STAGE_STEM=6_final IMAGE_FILE=$(call flow_out,$(1))/$(1)_routed.png \
		IMAGE_WIDTH=$$(ROUTED_IMAGE_WIDTH_$(1)) run \
		RUN_SCRIPT=$(PROJECT_DIR)/flow/scripts/save_routed_image.tcl RUN_LOG_NAME_STEM=6_final_image
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

# The flow starts from the synthesized netlist, under the name that the
# synthesis rules give it.
$(foreach level,$(FLOW_LEVELS),$(eval \
	$(call flow_out,$(level))/synth.inputs: build/$(level)/synth/$(level).v))

# Hand-off views
# One session a corner writes that corner's Liberty and parasitics, the
# first also the abstract and the netlist. Liberty is written one corner a
# session, because with both corners loaded the fast view takes the slow
# clock-to-output and hides hold at the top. One session a mode writes the
# mode's constraints against the built tree. The partition's views are
# also the top's inputs.
VIEW_MODES := func shift capture
VIEW_STAGE_src_carrier  := $(CARRIER_VIEW_STAGE)
VIEW_STAGE_gemshorn_src := 6_final
CARRIER_VIEWS := $(BUILD_DIR)/src_carrier/views

define view_rules
$(BUILD_DIR)/$(1)/flow/views.inputs: \
		$(call flow_results,$(1))/$(VIEW_STAGE_$(1)).odb FORCE | flow-tools-check
	@mkdir -p $$(dir $$@)
	@$(stage_inputs) $(call flow_config,$(1)) '' $$@ \
		$(PROJECT_DIR) $(BUILD_DIR) \
		$(call flow_results,$(1))/$(VIEW_STAGE_$(1)).odb \
		$(PROJECT_DIR)/flow/scripts/write_views.tcl

$(BUILD_DIR)/$(1)/views/$(1).lef: $(BUILD_DIR)/$(1)/flow/views.inputs
	@mkdir -p $(BUILD_DIR)/$(1)/views
	rm -f $(BUILD_DIR)/$(1)/views/$(1).spef $(BUILD_DIR)/$(1)/views/$(1).sdc
	$(foreach corner,$(VIEW_CORNERS),\
		$(call orfs_run,$(1),write_views.tcl,views_$(corner),\
		CORNERS=$(corner) VIEW_CORNERS="$(VIEW_CORNERS)" STAGE_STEM=$(VIEW_STAGE_$(1)) \
		VIEW_DIR=$(BUILD_DIR)/$(1)/views) &&) true
	$(foreach mode,$(VIEW_MODES),\
		$(call orfs_run,$(1),write_views.tcl,views_$(mode),\
		CORNERS=$(firstword $(VIEW_CORNERS)) VIEW_MODE=$(mode) STAGE_STEM=$(VIEW_STAGE_$(1)) \
		VIEW_DIR=$(BUILD_DIR)/$(1)/views) &&) true
	$(if $(filter 6_final,$(VIEW_STAGE_$(1))),\
		cp $(call flow_results,$(1))/6_final.gds $(BUILD_DIR)/$(1)/views/$(1).gds)

.PHONY: views-$(1)
views-$(1): $(BUILD_DIR)/$(1)/views/$(1).lef
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call view_rules,$(level))))

# The top's synthesis stage reads the partition views.
$(BUILD_DIR)/gemshorn_src/flow/synth.inputs: $(CARRIER_VIEWS)/src_carrier.lef

.PHONY: FORCE
FORCE:
