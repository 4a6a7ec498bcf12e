# The project's own checks beside sign-off (make own-checks)

CHECK_BUILD   = build
CHECKS_DIR    = $(CHECK_BUILD)/checks
CHECK_THREADS = 3
CHECK_TIMER   = $(PNR_EXE) -threads $(CHECK_THREADS)
CHECK_MODES   = func shift capture
CHECK_KIT     = $(FLOW_HOME)/platforms/asap7

# Liberty of each corner
# LVT and SLVT as in the layout, the RVT buffer that the constraints name
# as port driver, and both SRAMs
check_libs = $(foreach vt,LVT SLVT, \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(CHECK_KIT)/lib/NLDM/fakeram7_64x256.lib $(CHECK_KIT)/lib/NLDM/fakeram_256x64.lib
CHECK_LIBS_slow = $(call check_libs,SS)
CHECK_LIBS_fast = $(call check_libs,FF)

# Partition views, for the top's clock arrival at each copy's pin
CHECK_VIEWS = $(CHECK_BUILD)/src_carrier/views
CHECK_VIEW_LIBS_src_carrier =
CHECK_VIEW_LIBS_gemshorn_src = $(CHECK_VIEWS)/src_carrier_$(1).lib

# The newest database of a level among the given stages
newest_database = $(firstword $(wildcard $(foreach stage,$(2),$(CHECK_BUILD)/$(1)/flow/results/$(stage).odb)))

CHECK_LEVELS = src_carrier gemshorn_src

# Netlists
# Written afresh from the routed database, or the placed one before that.
define netlist_rules
CHECK_NETLIST_$(1) = $(CHECKS_DIR)/$(1)/netlist.v

.PHONY: netlist-$(1)
netlist-$(1):
	@mkdir -p $(CHECKS_DIR)/$(1)
	@database=$$(call newest_database,$(1),6_final 5_route 4_cts 3_place); \
	test -n "$$$$database" || { echo "FAIL $(1) has no placed or routed database"; exit 1; }; \
	echo "$(1): netlist of $$$$database"; \
	CHECK_DB=$$$$database CHECK_NETLIST=$$(CHECK_NETLIST_$(1)) \
	    $(CHECK_TIMER) -exit scripts/write_netlist.tcl > $(CHECKS_DIR)/$(1)/netlist.log 2>&1 \
	    || { tail -5 $(CHECKS_DIR)/$(1)/netlist.log; echo "FAIL $(1): no netlist written"; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call netlist_rules,$(level))))

# Scan shift
# Chains as GROUP=FIRST:COUNT, where a group is a clock port of the level
# or a partition copy.
SCAN_PLAN_src_carrier = clk=0:8
SCAN_PLAN_gemshorn_src = u_carrier0=0:8 u_carrier1=8:8 u_carrier2=16:8 u_carrier3=24:8 \
                         clk=32:4 apb_clk=36:1
SCAN_BLOCKS_src_carrier =
SCAN_BLOCKS_gemshorn_src = --block $(CHECK_NETLIST_src_carrier)

define scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): netlist-$(1) $(if $(filter gemshorn_src,$(1)),netlist-src_carrier)
	SIM="$(SIM)" SIM_OPTS="$(SIM_OPTS)" SIM_NETLIST_OPTS="$(SIM_NETLIST_OPTS)" \
	python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST_$(1)) --top $(1) \
	    $(SCAN_BLOCKS_$(1)) --plan "$(SCAN_PLAN_$(1))" --models tb/models \
	    --kit $(CHECK_KIT)/verilog/stdcell --out $(CHECKS_DIR)/$(1)/scan_shift \
	    | tee $(CHECKS_DIR)/scan_shift_$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call scan_rules,$(level))))

# Reset in four states
XPROP_DESIGN_src_carrier = designs/src_carrier.json
XPROP_DESIGN_gemshorn_src = design.json

define xprop_rules
.PHONY: xprop-$(1)
xprop-$(1):
	@mkdir -p $(CHECKS_DIR)
	SIM="$(SIM)" SIM_OPTS="$(SIM_OPTS)" SIM_XPROP_OPTS="$(SIM_XPROP_OPTS)" \
	python3 scripts/xprop_reset.py --design $(XPROP_DESIGN_$(1)) \
	    --bench tests/xprop/$(1)_xprop_tb.sv --out $(CHECKS_DIR)/$(1)/xprop \
	    | tee $(CHECKS_DIR)/xprop_$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call xprop_rules,$(level))))

# Threshold voltage share
.PHONY: vt-share
vt-share: netlist-src_carrier netlist-gemshorn_src
	python3 scripts/vt_share.py --top gemshorn_src=$(CHECK_NETLIST_gemshorn_src) \
	    --block src_carrier=$(CHECK_NETLIST_src_carrier) --limit 25 \
	    | tee $(CHECKS_DIR)/vt_share.log

# Clock skew
# The partition's own tree is held to 60 ps. The top counts each copy's
# registers by the partition's latency record, so it runs second. Port
# registers stay within 25 ps of their mean at both levels. The top's
# resets and mbist_start are asynchronous and have no port budget, so
# their synchronizers are no port registers.
SKEW_LIMIT_src_carrier = 60
SKEW_LIMIT_gemshorn_src = 120
PORT_SKIP_src_carrier = clk scan_* test_mode
PORT_SKIP_gemshorn_src = clk apb_clk scan_* test_mode rst_n apb_rst_n mbist_start
SKEW_BLOCKS_src_carrier =
SKEW_BLOCKS_gemshorn_src = src_carrier
SKEW_RECORDS_src_carrier =
SKEW_RECORDS_gemshorn_src = $(CHECKS_DIR)/src_carrier/clock_skew/latency.txt

define skew_rules
.PHONY: clock-skew-$(1)
clock-skew-$(1):
	@mkdir -p $(CHECKS_DIR)
	CHECK_TIMER="$(CHECK_TIMER)" MODES="$(CHECK_MODES)" \
	CHECK_LIBS_SLOW="$(CHECK_LIBS_slow) $(call CHECK_VIEW_LIBS_$(1),slow)" \
	CHECK_LIBS_FAST="$(CHECK_LIBS_fast) $(call CHECK_VIEW_LIBS_$(1),fast)" \
	SKEW_LIMIT=$(SKEW_LIMIT_$(1)) PORT_WINDOW=25 PORT_SKIP="$(PORT_SKIP_$(1))" \
	CHECK_BLOCKS="$(SKEW_BLOCKS_$(1))" CHECK_BLOCK_LATENCY="$(SKEW_RECORDS_$(1))" \
	CHECK_RC_TCL=$(CHECK_KIT)/setRC.tcl CHECK_RCX_RULES=$(CHECK_KIT)/rcx_patterns.rules \
	scripts/clock_skew.sh $(1) "$$(call newest_database,$(1),6_final 5_route 4_cts)" \
	    $(CHECKS_DIR)/$(1)/clock_skew | tee $(CHECKS_DIR)/clock_skew_$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call skew_rules,$(level))))

# SRAM power in the virus run
# Sign-off's instance table holds the Liberty's placeholder power, to
# which its configuration adds a fixed amount per macro.
SRAM_TARGETS = --target fakeram7_64x256=9 --target fakeram_256x64=5
SRAM_COUNT_src_carrier = --count fakeram7_64x256=2
SRAM_COUNT_gemshorn_src = --count fakeram_256x64=8

define power_rules
.PHONY: sram-power-$(1)
sram-power-$(1):
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/sram_power.py --table $(CHECK_BUILD)/signoff/$(1)/power/instances.tsv \
	    --config signoff/$(1).toml $(SRAM_TARGETS) $(SRAM_COUNT_$(1)) \
	    | tee $(CHECKS_DIR)/sram_power_$(1).log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call power_rules,$(level))))

# Flat timing
# Both levels as sign-off extracted them, or as the flow did until sign-off
# has run on that level. Each partition copy takes its own parasitics, and
# each mode and corner gets a session of its own.
FLAT_DIR = $(CHECKS_DIR)/flat_timing
SIGNOFF_CORNER_slow = SS
SIGNOFF_CORNER_fast = FF
signed_off = $(wildcard $(CHECK_BUILD)/signoff/$(1)/layout/final.v)
flat_netlist = $(if $(signed_off),$(signed_off),$(CHECK_BUILD)/$(1)/flow/results/6_final.v)
flat_spef = $(if $(signed_off),$(CHECK_BUILD)/signoff/$(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef,$(CHECK_BUILD)/$(1)/flow/results/6_final.spef)

define flat_run
	FLAT_TOP=gemshorn_src FLAT_BLOCK=src_carrier FLAT_MODE=$(1) FLAT_CORNER=$(2) \
	FLAT_LIBS="$(CHECK_LIBS_$(2))" FLAT_SDC=constraints/gemshorn_src.$(1).sdc \
	FLAT_TOP_NETLIST=$(call flat_netlist,gemshorn_src) \
	FLAT_TOP_SPEF=$(call flat_spef,gemshorn_src,$(2)) \
	FLAT_BLOCK_NETLIST=$(call flat_netlist,src_carrier) \
	FLAT_BLOCK_SPEF=$(call flat_spef,src_carrier,$(2)) \
	    $(CHECK_TIMER) -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; \
	grep -E "^(FAIL|FLAT)" $(FLAT_DIR)/$(1)_$(2).log || echo "FAIL $(1) $(2): no verdict, see $(FLAT_DIR)/$(1)_$(2).log"; \
	grep -q "^FLAT TIMING PASS" $(FLAT_DIR)/$(1)_$(2).log || failed=1;
endef

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR); failed=0; \
	$(foreach mode,$(CHECK_MODES),$(foreach corner,slow fast,$(call flat_run,$(mode),$(corner)))) \
	if [ $$failed -ne 0 ]; then echo "FLAT TIMING FAIL"; exit 1; fi; echo "FLAT TIMING PASS"

# Hold buffers
# A count of a routed level's hold buffers by the repair that put each in and
# by the interface that it pads, as in runs/gemshorn_src_hold.rst. It is no
# pass or fail check, so own-checks leaves it out.
HOLD_CELL_LEFS = $(foreach vt,L SL R,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HOLD_LEFS_src_carrier = $(HOLD_CELL_LEFS) $(CHECK_KIT)/lef/fakeram7_64x256.lef
HOLD_LEFS_gemshorn_src = $(HOLD_CELL_LEFS) $(CHECK_KIT)/lef/fakeram_256x64.lef $(CHECK_VIEWS)/src_carrier.lef

define hold_rules
HOLD_REPORT_$(1) = $(CHECK_BUILD)/$(1)/flow/reports/hold_buffers

.PHONY: hold-buffers-$(1)
hold-buffers-$(1):
	@mkdir -p $(CHECK_BUILD)/$(1)/flow/reports
	python3 scripts/hold_buffers.py $(CHECK_BUILD)/$(1)/flow/results \
	    $(foreach lef,$(HOLD_LEFS_$(1)),--lef $(lef)) --csv $$(HOLD_REPORT_$(1)).csv \
	    > $$(HOLD_REPORT_$(1)).txt.new || { rm -f $$(HOLD_REPORT_$(1)).txt.new; exit 1; }
	@mv $$(HOLD_REPORT_$(1)).txt.new $$(HOLD_REPORT_$(1)).txt
	@cat $$(HOLD_REPORT_$(1)).txt
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call hold_rules,$(level))))

# All of them
# The partition's clock check comes before the top's, which reads its record.
OWN_CHECKS = xprop-src_carrier xprop-gemshorn_src scan-shift-src_carrier scan-shift-gemshorn_src \
             vt-share clock-skew-src_carrier clock-skew-gemshorn_src \
             sram-power-src_carrier sram-power-gemshorn_src flat-timing

# Every check runs, and own-checks fails if any failed or could not run.
.PHONY: own-checks
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
