# Gemshorn-SRC build
#
# Stage outputs go to build/LEVEL/. A stage is redone when the content of
# its inputs or settings changes: each stage depends on a stamp file that
# holds a hash of them and is rewritten only when that hash moves.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

# The layout's rules; FLOW_MK= leaves them out
FLOW_MK ?= flow/flow.mk
ifneq ($(FLOW_MK),)
-include $(FLOW_MK)
endif
-include scripts/checks.mk

LEVELS = src_carrier gemshorn_src
BUILD = build

design_json_src_carrier = designs/src_carrier.json
design_json_gemshorn_src = design.json

# Sources of a level, from its design JSON
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
RTL_src_carrier ?= $(call json_files,$(design_json_src_carrier))
RTL_gemshorn_src ?= $(call json_files,$(design_json_gemshorn_src))

SDC_src_carrier = constraints/src_carrier.func.sdc constraints/src_carrier.sdc
SDC_gemshorn_src = constraints/gemshorn_src.func.sdc constraints/gemshorn_src.sdc

# The top takes the partition's slow timing view once the flow has written
# it, and a black box with the RTL's ports until then.
CARRIER_VIEWS ?= $(BUILD)/src_carrier/views
CARRIER_VIEW_SLOW ?= $(CARRIER_VIEWS)/src_carrier_slow.lib
CARRIER_VIEW_LEF ?= $(CARRIER_VIEWS)/src_carrier.lef
BLOCK_LIBS_src_carrier =
BLOCK_LIBS_gemshorn_src = $(wildcard $(CARRIER_VIEW_SLOW))
BLOCK_LEFS_src_carrier =
BLOCK_LEFS_gemshorn_src = $(if $(BLOCK_LIBS_gemshorn_src),$(wildcard $(CARRIER_VIEW_LEF)))
BLACKBOXES_src_carrier =
BLACKBOXES_gemshorn_src = src_carrier

# Content stamp: $(call stamp,FILE,INPUT FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make [all] | views | synth-LEVEL | final-LEVEL | views-LEVEL | ir-map-LEVEL | bench | equiv-LEVEL | early-LEVEL | routed-LEVEL | check-floorplan-LEVEL | bump-sources | ci | signoff | release"

# Synthesis
define synth_rules
SYNTH_DIR_$(1) = $(BUILD)/$(1)/synth
SYNTH_INPUTS_$(1) = $$(RTL_$(1)) $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) $$(BLOCK_LEFS_$(1)) $(SYNTH_SCRIPT) tools/tools.mk
SYNTH_SETTINGS_$(1) = $$(SYNTH_EFFORT) $$(BLACKBOXES_$(1)) $$(BLOCK_LIBS_$(1)) $$(BLOCK_LEFS_$(1)) $$(RTL_$(1))

$$(SYNTH_DIR_$(1))/inputs.sha256: FORCE
	$$(call stamp,$$@,$$(SYNTH_INPUTS_$(1)),$$(SYNTH_SETTINGS_$(1)))

$$(SYNTH_DIR_$(1))/$(1).v: $$(SYNTH_DIR_$(1))/inputs.sha256
	rm -rf $$@ $$(SYNTH_DIR_$(1))/stages
	SYNTH_LEVEL=$(1) SYNTH_OUT=$$(SYNTH_DIR_$(1)) SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) SYNTH_SDC=$$(firstword $$(SDC_$(1))) \
	SYNTH_FILES="$$(RTL_$(1))" SYNTH_BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" \
	SYNTH_BLOCK_LEFS="$$(BLOCK_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" \
	$$(SYNTH_CMD) > $$(SYNTH_DIR_$(1))/synth.log 2>&1 || { tail -20 $$(SYNTH_DIR_$(1))/synth.log; exit 1; }
	@python3 $(SYNTH_SUMMARY) $$(SYNTH_DIR_$(1)) | tee $$(SYNTH_DIR_$(1))/summary.txt

.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_DIR_$(1))/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# The flow's first stage takes the synthesized netlist.
$(foreach level,$(LEVELS),$(eval $(CURDIR)/$(BUILD)/$(level)/flow/synth.inputs: $(SYNTH_DIR_$(level))/$(level).v))

# Libraries of the slow corner, for equivalence checking
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT SLVT,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram_256x64.lib

CLOCKS_src_carrier = clk
CLOCKS_gemshorn_src = clk apb_clk

# Equivalence checking
# The last netlist of the flow is proved against the RTL, or the
# synthesized one until the flow has written a netlist. The check runs in
# the real folder behind the build link, with its inputs one folder below.

define equiv_rules
FLOW_NETLIST_$(1) = $(BUILD)/$(1)/flow/results/6_final.v
EQUIV_NETLIST_$(1) ?= $$(firstword $$(wildcard $$(FLOW_NETLIST_$(1))) $$(SYNTH_DIR_$(1))/$(1).v)
EQUIV_DIR_$(1) = $(BUILD)/$(1)/equiv

$$(EQUIV_DIR_$(1))/inputs.sha256: FORCE
	$$(call stamp,$$@,$$(EQUIV_NETLIST_$(1)) $$(SYNTH_DIR_$(1))/reference.v $$(BLOCK_LIBS_$(1)) $$(RTL_$(1)) $(EQUIV_TEMPLATE) $(EQUIV_PREPARE) tools/tools.mk,$$(EQUIV_NETLIST_$(1)))

$$(EQUIV_DIR_$(1))/equiv.pass: $$(EQUIV_DIR_$(1))/inputs.sha256 $$(SYNTH_DIR_$(1))/$(1).v
	rm -f $$@
	python3 $(EQUIV_PREPARE) --level $(1) --netlist $$(EQUIV_NETLIST_$(1)) \
	    --synth-dir $$(SYNTH_DIR_$(1)) --out-dir $$(EQUIV_DIR_$(1)) --template $(EQUIV_TEMPLATE) \
	    --libs $$(SLOW_LIBS) $$(realpath $$(BLOCK_LIBS_$(1))) --clocks $$(CLOCKS_$(1)) --rtl $$(RTL_$(1)) \
	    --blackboxes $$(BLACKBOXES_$(1)) --threads $(THREADS) --wall $(EQUIV_WALL_S)
	cd $$$$(realpath $$(EQUIV_DIR_$(1))) && $(EQUIV) --config job.yaml > equiv.out 2>&1 \
	    || { tail -5 equiv.out; exit 1; }
	tail -1 $$(EQUIV_DIR_$(1))/equiv.out
	touch $$@

.PHONY: equiv-$(1)
equiv-$(1): $$(EQUIV_DIR_$(1))/equiv.pass
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# Benches
# The team's own runs of both benches in the simulator, from the file lists
# that the bench engineers keep. Each run passes when its last line is
# BENCH PASS.
BENCH_LIST_src_carrier = tb/src_carrier_tb.f
BENCH_LIST_gemshorn_src = tb/gemshorn_src_tb.f
BENCH_TOP_src_carrier = src_carrier_tb
BENCH_TOP_gemshorn_src = gemshorn_src_tb
json_runs = $(shell python3 -c 'import json, sys; print(" ".join(run.split("=", 1)[1] for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1) 2>/dev/null)
list_files = $(shell grep -v '^\s*\(#\|$$\)' $(1) 2>/dev/null)

define bench_rules
BENCH_DIR_$(1) = $(BUILD)/$(1)/bench
BENCH_RUNS_$(1) = $$(call json_runs,$$(design_json_$(1)))
BENCH_INPUTS_$(1) = $$(BENCH_LIST_$(1)) $$(call list_files,$$(BENCH_LIST_$(1))) $$(wildcard tests/cases/*) tools/tools.mk

$$(BENCH_DIR_$(1))/inputs.sha256: FORCE
	@test -f $$(BENCH_LIST_$(1)) || { echo "$$(BENCH_LIST_$(1)) is missing"; exit 1; }
	$$(call stamp,$$@,$$(BENCH_INPUTS_$(1)),$$(SIM_OPTS))

$$(BENCH_DIR_$(1))/%.log: $$(BENCH_DIR_$(1))/inputs.sha256
	@echo "$(1) +test=$$*"
	@$(SIM) -f $$(BENCH_LIST_$(1)) --top $$(BENCH_TOP_$(1)) $(SIM_OPTS) +test=$$* > $$@.run 2>&1; \
	    status=$$$$?; \
	    last=$$$$(grep -v '^$(SIM_NOTE_PREFIX)' $$@.run | tail -n 1); \
	    if [ $$$$status -eq 0 ] && [ "$$$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$@.run; then \
	        mv $$@.run $$@; \
	    else echo "$(1) +test=$$*: failed, see $$@.run"; grep -m 3 'BENCH FAIL' $$@.run; exit 1; fi

.PHONY: bench-$(1)
bench-$(1): $$(foreach run,$$(BENCH_RUNS_$(1)),$$(BENCH_DIR_$(1))/$$(run).log)
	@test -n "$$(BENCH_RUNS_$(1))" || { echo "$(1): the design JSON lists no bench runs"; exit 1; }
	@echo "$(1): $$(words $$(BENCH_RUNS_$(1))) bench runs passed"
endef
$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

.PHONY: bench
bench: $(foreach level,$(LEVELS),bench-$(level))

# Early sign-off
# Constraints and taps on the placed DEF, or on the synthesized netlist
# until the level places.
define early_rules
PLACED_DEF_$(1) = $(BUILD)/$(1)/flow/results/3_place.def
EARLY_INPUT_$(1) = $$(firstword $$(wildcard $$(PLACED_DEF_$(1))) $$(SYNTH_DIR_$(1))/$(1).v)

.PHONY: early-$(1)
early-$(1):
	@test -f $$(EARLY_INPUT_$(1)) || { echo "$(1): nothing to judge yet (no placed DEF, no netlist)"; exit 1; }
	signoff run signoff/$(1).toml --early $$(EARLY_INPUT_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# Routed sign-off checks
# The sign-off command's macro, supply, routing, constraint, slack and clock
# checks on a routed level, as CI runs them after the flow. Misses that
# signoff/pending lists leave the verdict open.
ROUTED_CHECKS = macros,grid,routing,constrained,sdc,slack,clocks
SIGNOFF_CORES = 4

define routed_rules
.PHONY: routed-$(1)
routed-$(1):
	@test -f $(BUILD)/$(1)/flow/results/6_final.def || { echo "$(1): no routed DEF"; exit 1; }
	signoff run signoff/$(1).toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1).routed
endef
$(foreach level,$(LEVELS),$(eval $(call routed_rules,$(level))))

# Drop maps
# Sign-off's own power and drop checks on each routed level, on the bench's
# virus run and on its sustained workload, each run in a folder of its own
# (build/signoff/WORKLOAD/LEVEL). scripts/ir_map.py then draws the worst
# node in each square of both rails and lists the worst nodes, beside the
# level's views, because a run empties its folder. A run is redone only
# when its stamp moves. IR_MAP_SCALE_MV sets the drop of the top colour,
# for maps that are compared.
DROP_WORKLOADS = virus workload
DROP_DIR = $(BUILD)/signoff
IR_MAP_BIN_src_carrier = 1.0
IR_MAP_BIN_gemshorn_src = 1.5

DROP_CONFIG_virus_src_carrier = signoff/src_carrier.toml
DROP_CONFIG_workload_src_carrier = signoff/src_carrier.workload.toml
DROP_CONFIG_virus_gemshorn_src = $(DROP_DIR)/virus/gemshorn_src.toml
DROP_CONFIG_workload_gemshorn_src = $(DROP_DIR)/workload/gemshorn_src.toml

# The layout, netlist, constraints, RTL, bench and macro models that a run
# reads, and the configurations with what they include
DROP_FILES_src_carrier = signoff/src_carrier.limits.toml
DROP_FILES_gemshorn_src = signoff/gemshorn_src.limits.toml signoff/gemshorn_src.bumps.toml \
	$(CARRIER_VIEW_LEF) $(CARRIER_VIEW_SLOW) $(CARRIER_VIEWS)/src_carrier_typ.lib \
	$(CARRIER_VIEWS)/src_carrier_fast.lib $(CARRIER_VIEWS)/src_carrier.gds
drop_files = signoff/$(1).toml signoff/$(1).workload.toml $(DROP_FILES_$(1)) \
	$(design_json_$(1)) $(RTL_$(1)) $(BENCH_INPUTS_$(1)) $(wildcard tb/models/*.sv) \
	$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/flow/results/6_final.def \
	$(wildcard constraints/$(1)*.sdc)

# Copies' power
# A copy draws the power of the partition's whole sign-off run on the same
# GDS, and a run of power and drop alone does not count as one. So each of
# the top's runs reads its configuration with the figure of the
# partition's run on the same workload added.
$(foreach workload,$(DROP_WORKLOADS),$(eval \
$(DROP_DIR)/$(workload)/src_carrier.mw: $(DROP_DIR)/$(workload)/src_carrier.done ; \
	python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["figures"]["power_mw"], 2))' \
	    $(DROP_DIR)/$(workload)/src_carrier/report.json > $$@))

DROP_COPIES_virus_gemshorn_src = $(DROP_DIR)/virus/src_carrier.mw
DROP_COPIES_workload_gemshorn_src = $(DROP_DIR)/workload/src_carrier.mw
DROP_TOP_CONFIG_virus = signoff/gemshorn_src.toml
DROP_TOP_CONFIG_workload = signoff/gemshorn_src.workload.toml

$(foreach workload,$(DROP_WORKLOADS),$(eval \
$(DROP_DIR)/$(workload)/gemshorn_src.toml: $(DROP_DIR)/$(workload)/src_carrier.mw ; \
	{ echo 'include = ["$(DROP_TOP_CONFIG_$(workload))"]'; echo; echo '[power]'; \
	  echo "macro_mw.src_carrier = $$$$(cat $$<)"; } > $$@))

define drop_rules
$(DROP_DIR)/$(2)/$(1).inputs: $$(DROP_CONFIG_$(2)_$(1)) $$(DROP_COPIES_$(2)_$(1)) FORCE
	$$(call stamp,$$@,$$(DROP_CONFIG_$(2)_$(1)) $$(DROP_COPIES_$(2)_$(1)) $$(call drop_files,$(1)),$(2))

$(DROP_DIR)/$(2)/$(1).done: $(DROP_DIR)/$(2)/$(1).inputs
	rm -f $$@
	signoff run $$(DROP_CONFIG_$(2)_$(1)) --only power,ir -j $(SIGNOFF_CORES) --out $(DROP_DIR)/$(2)/$(1)
	touch $$@

$(DROP_DIR)/$(2)/$(1).map.inputs: $(DROP_DIR)/$(2)/$(1).done FORCE
	$$(call stamp,$$@,$(DROP_DIR)/$(2)/$(1)/ir/VDD.voltage.csv $(DROP_DIR)/$(2)/$(1)/ir/VSS.voltage.csv scripts/ir_map.py,$$(IR_MAP_BIN_$(1)) $$(IR_MAP_SCALE_MV))

$(BUILD)/$(1)/views/$(1)_ir_$(2).png: $(DROP_DIR)/$(2)/$(1).map.inputs
	@mkdir -p $$(dir $$@)
	python3 scripts/ir_map.py --csv $(DROP_DIR)/$(2)/$(1)/ir/VDD.voltage.csv \
	    --csv $(DROP_DIR)/$(2)/$(1)/ir/VSS.voltage.csv --block u_carrier \
	    --bin $$(IR_MAP_BIN_$(1)) $$(if $$(IR_MAP_SCALE_MV),--scale-mv $$(IR_MAP_SCALE_MV)) \
	    --out $$@ --table $(BUILD)/$(1)/views/$(1)_ir_$(2).csv

.PHONY: ir-map-$(2)-$(1)
ir-map-$(2)-$(1): $(BUILD)/$(1)/views/$(1)_ir_$(2).png
endef
$(foreach level,$(LEVELS),$(foreach workload,$(DROP_WORKLOADS),\
	$(eval $(call drop_rules,$(level),$(workload)))))

.PHONY: $(foreach level,$(LEVELS),ir-map-$(level))
$(foreach level,$(LEVELS),$(eval ir-map-$(level): $(foreach workload,$(DROP_WORKLOADS),ir-map-$(workload)-$(level))))

# Floorplan and scan targets on the placed level
.PHONY: check-floorplan-src_carrier check-floorplan-gemshorn_src
check-floorplan-src_carrier:
	python3 scripts/check_floorplan.py src_carrier --config flow/src_carrier/config.mk \
	    --def $(PLACED_DEF_src_carrier) --floorplan-def $(BUILD)/src_carrier/flow/results/2_floorplan.def

check-floorplan-gemshorn_src:
	python3 scripts/check_floorplan.py gemshorn_src --config flow/gemshorn_src/config.mk \
	    --def $(PLACED_DEF_gemshorn_src) --lef $(CARRIER_VIEW_LEF)

# Continuous integration
# Each step runs to its end; scripts/ci.sh prints a line for each and the
# count of passed and failed steps. CI runs the flow of each level as far
# as that level reaches today, and holds each placed level to the
# floorplan and scan targets. Both levels are routed to GDS and held to
# the routed sign-off checks.
CI_SIGNOFF_src_carrier = lock,design,bench,mutants,coverage
CI_SIGNOFF_gemshorn_src = lock,design,bench,mutants,coverage
CI_FLOW_src_carrier = final-src_carrier views-src_carrier
CI_FLOW_gemshorn_src = final-gemshorn_src
CI_PLACED_LEVELS = src_carrier gemshorn_src
CI_ROUTED_LEVELS = src_carrier gemshorn_src

.PHONY: ci
ci:
	@scripts/ci.sh

print-%:
	@echo $($*)

# Bump feed points
# The top's power grid step writes the feed points of its bumps. Sign-off
# reads a committed copy, and its rebuilt check holds the copy to the
# flow's file.
BUMP_SOURCES = $(BUILD)/gemshorn_src/flow/results/power_sources.toml

.PHONY: bump-sources
bump-sources: $(BUMP_SOURCES)
	cp $(BUMP_SOURCES) signoff/gemshorn_src.bumps.toml

# Sign-off
# Every level from a clean checkout to GDS and its views, the partition
# first, then the sign-off command on each level, with its figures written
# to runs/signoff.csv, and the project's own checks. Each miss that may
# stand is listed in signoff/pending. SIGNOFF_ARGS passes more options to
# both runs; sign-off refuses --release beside --record, so a release is
# make release.
SIGNOFF_CHECKS = check-floorplan-src_carrier check-floorplan-gemshorn_src own-checks
SIGNOFF_JOBS = 8
SIGNOFF_ARGS ?=

# Hand-off views
# Both levels to GDS, with LEF, Liberty and parasitics a corner, netlist and
# constraints a mode in build/LEVEL/views; make all adds the drop maps and
# node tables of both workloads.
.PHONY: views
views:
	$(MAKE) synth-src_carrier final-src_carrier views-src_carrier
	$(MAKE) synth-gemshorn_src final-gemshorn_src views-gemshorn_src

.PHONY: all
all: views
	$(MAKE) ir-map-src_carrier ir-map-gemshorn_src

.PHONY: signoff
signoff: views
	status=0; \
	signoff run signoff/src_carrier.toml -j $(SIGNOFF_JOBS) --record $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/gemshorn_src.toml -j $(SIGNOFF_JOBS) --record $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(SIGNOFF_CHECKS) || status=1; \
	exit $$status

# Release
# A release run compares its figures with runs/signoff.csv and records
# nothing, so it follows a make signoff whose record is committed. Each
# level's release run has a folder of its own (build/signoff/release), so
# that the whole runs of make signoff stay beside it.
RELEASE_DIR = $(BUILD)/signoff/release
.PHONY: release
release: views
	status=0; \
	signoff run signoff/src_carrier.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/src_carrier || status=1; \
	signoff run signoff/gemshorn_src.toml -j $(SIGNOFF_JOBS) --release --out $(RELEASE_DIR)/gemshorn_src || status=1; \
	exit $$status
