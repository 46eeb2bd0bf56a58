# TOP WITH THE ECO'D ENGINES
# Included after eco/eco.mk, whose folders it uses. The engines keep their
# outline and pins, so the routed top is kept and repaired only where the
# ECO'd engine's views make it fail.
ECO_TOP := $(ECO)/balaton_csu
ECO_ENGINE_VIEWS := $(ECO_ENGINE)/views/csu_engine.lef $(foreach corner,SS TT FF,$(ECO_ENGINE)/views/csu_engine_$(corner).lib)
ECO_TOP_RTL := $(call rtl_of,designs/balaton_csu_eco.json)

.PHONY: balaton_csu-eco balaton_csu-eco-signoff balaton_csu-eco-slack balaton_csu-eco-unchanged
.PHONY: xcheck-eco xcheck-netlist-eco scan-sim-eco flat-timing-eco clock-slew-eco

balaton_csu-eco: $(ECO_TOP)/final.gds

# ECO ROUNDS
# A round that repairs the top and still fails hands its layout to the next
# one, which times it from its own extraction. The first round starts from
# the frozen top and its extraction. The last round's layout stands even if
# it fails, and the sign-off judges it.
ECO_ROUNDS ?= 3

$(ECO_TOP)/final.sum: $(TOP)/final.odb $(ECO_ENGINE)/views/csu_engine.lef FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/final.spef $(ECO_ENGINE_VIEWS) constraints/balaton_csu_func.sdc \
	  flow/balaton_csu/setup.tcl flow/balaton_csu/fences.tcl flow/balaton_csu/eco.tcl $(COMMON))

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.sum
	@rm -f $@ $(ECO_TOP)/eco_*.log
	@start=$(TOP); for round in $$(seq $(ECO_ROUNDS)); do \
	  log=$(ECO_TOP)/eco_$$round.log; echo "ECO round $$round from $$start"; \
	  ECO_START=$$start ECO_ENGINE=$(ECO_ENGINE) ECO_BUILD=$(ECO_TOP) $(PNR_RUN) flow/balaton_csu/eco.tcl > $$log 2>&1 \
	    || { grep -h "^ECO\|ERROR" $$log | tail -n 10; rm -f $@; exit 1; }; \
	  grep -h "^ECO" $$log; \
	  grep -q "^ECO: repaired, still failing" $$log || break; \
	  start=$(ECO_TOP); \
	done

# GDS
# The same merge as the frozen top's, from the ECO's own file list, which
# names the ECO'd engine's abstract and layout.
$(ECO_TOP)/gds.sum: $(ECO_TOP)/final.odb $(ECO_ENGINE)/final.gds FORCE
	$(call stamp,$(ECO_TOP)/final.def $(ECO_TOP)/final.files $(ECO_ENGINE)/final.gds flow/common/stream_gds.py)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.sum
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(ECO_TOP)/final.files \
	  -rd def_file=$(ECO_TOP)/final.def -rd top=balaton_csu -rd gds_file=$(ECO_TOP)/final.partial.gds -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(ECO_TOP)/gds.log 2>&1
	mv $(ECO_TOP)/final.partial.gds $@

# SIGN-OFF
# The whole run needs the ECO'd engine's own whole run to have passed, and
# must not run beside it. The slack run checks a layout between whole runs.
ECO_TOP_WHOLE_RUN = signoff run signoff/balaton_csu_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) \
  --out $(BUILD)/signoff/balaton_csu_eco.full

balaton_csu-eco-signoff: $(ECO_TOP)/final.gds $(ECO)/tree.done
	$(ECO_TOP_WHOLE_RUN)

balaton_csu-eco-slack: $(ECO_TOP)/final.gds $(ECO)/tree.done
	signoff run signoff/balaton_csu_eco.toml --only slack,electrical -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/balaton_csu_eco.slack

# UNCHANGED TOP
# Where no round repaired the top, its DEF and netlist are the frozen ones
# byte for byte. The sign-off's frozen check refuses to compare a layout
# with itself, so this comparison stands in for it in that case.
balaton_csu-eco-unchanged: $(ECO_TOP)/final.odb
	@for file in final.def final.v; do \
	  cmp -s $(TOP)/$$file $(ECO_TOP)/$$file || { echo "UNCHANGED FAIL: $(ECO_TOP)/$$file differs from $(TOP)/$$file"; exit 1; }; \
	done; echo "UNCHANGED PASS: the DEF and netlist of $(ECO_TOP) are the frozen top's"

# PROJECT SIMULATIONS AND FLAT TIMING
# The frozen checks' scripts on the ECO'd layouts of both levels, with the
# patched benches. Their inputs and logs go to a folder of their own.
ECO_CHECK_DIR := $(BUILD)/checks_eco
ECO_ENGINE_NETLIST := $(ECO_CHECK_DIR)/layout/csu_engine.final.v
ECO_TOP_NETLIST := $(ECO_CHECK_DIR)/layout/balaton_csu.final.v
ECO_SCAN_TABLES := $(ECO_CHECK_DIR)/layout/scan_chains.final.final.sv
ECO_ENGINE_SPEF := $(ECO_ENGINE_NETLIST:.v=.spef)
ECO_TOP_SPEF := $(ECO_TOP_NETLIST:.v=.spef)
ECO_SRAM_MODELS := $(ECO_TREE)/tb/models/fakeram_256x64.sv $(ECO_TREE)/tb/models/fakeram7_128x64.sv

# Netlist, scan chains and extracted parasitics of each level's layout
$(ECO_ENGINE_NETLIST): $(ECO_ENGINE)/final.odb scripts/scan_sim.tcl
	$(layout_netlist)

$(ECO_TOP_NETLIST): $(ECO_TOP)/final.odb scripts/scan_sim.tcl
	$(layout_netlist)

$(ECO_SCAN_TABLES): TOP_NETLIST := $(ECO_TOP_NETLIST)
$(ECO_SCAN_TABLES): ENGINE_NETLIST := $(ECO_ENGINE_NETLIST)
$(ECO_SCAN_TABLES): $(ECO_TOP_NETLIST) $(ECO_ENGINE_NETLIST) scripts/scan_sim.tcl
	$(scan_tables)

$(ECO_ENGINE_SPEF): $(ECO_ENGINE)/final.odb scripts/flat_timing.tcl
	$(layout_spef)

$(ECO_TOP_SPEF): $(ECO_TOP)/final.odb scripts/flat_timing.tcl
	$(layout_spef)

# Four-state runs on the patched RTL and on the ECO netlists
xcheck-eco: $(ECO)/tree.done
	@mkdir -p $(ECO_CHECK_DIR)
	@$(SIM_RUN) $(ECO_TOP_RTL) $(ECO_TREE)/tb/models/*.sv $(ECO_TREE)/tb/xcheck_tb.sv --top xcheck_tb \
	  > $(ECO_CHECK_DIR)/xcheck_rtl.log 2>&1; $(call check_log,$(ECO_CHECK_DIR)/xcheck_rtl.log,XCHECK)

# The patched benches on the final netlists that CHECK_DIR, ENGINE_NETLIST,
# TOP_NETLIST and SCAN_TABLES name for each target
define patched_xcheck_netlist
@$(SIM_NETLIST_RUN) $(CELL_MODELS) $(ECO_SRAM_MODELS) $(ENGINE_NETLIST) $(TOP_NETLIST) \
  $(ECO_TREE)/tb/xcheck_tb.sv --top xcheck_tb > $(CHECK_DIR)/xcheck_final.log 2>&1; \
  $(call check_log,$(CHECK_DIR)/xcheck_final.log,XCHECK)
endef

define patched_scan_sim
@$(SIM_NETLIST_RUN) $(CELL_MODELS) $(ECO_SRAM_MODELS) $(ENGINE_NETLIST) $(TOP_NETLIST) $(SCAN_TABLES) \
  $(ECO_TREE)/tb/scan_tb.sv --top scan_tb > $(CHECK_DIR)/scan_sim.final.log 2>&1; \
  $(call check_log,$(CHECK_DIR)/scan_sim.final.log,SCAN)
endef

# The ECO'd layouts take the frozen recipes and the ones above, whose
# inputs and report folder are set here for these targets alone.
ECO_LAYOUT_CHECKS := xcheck-netlist-eco scan-sim-eco flat-timing-eco clock-slew-eco
$(ECO_LAYOUT_CHECKS): CHECK_DIR := $(ECO_CHECK_DIR)
$(ECO_LAYOUT_CHECKS): ENGINE_NETLIST := $(ECO_ENGINE_NETLIST)
$(ECO_LAYOUT_CHECKS): TOP_NETLIST := $(ECO_TOP_NETLIST)
$(ECO_LAYOUT_CHECKS): ENGINE_SPEF := $(ECO_ENGINE_SPEF)
$(ECO_LAYOUT_CHECKS): TOP_SPEF := $(ECO_TOP_SPEF)
$(ECO_LAYOUT_CHECKS): SCAN_TABLES := $(ECO_SCAN_TABLES)

xcheck-netlist-eco: $(CELL_MODELS) $(ECO_ENGINE_NETLIST) $(ECO_TOP_NETLIST) $(ECO)/tree.done
	$(patched_xcheck_netlist)

# Scan shift through every chain of both levels
scan-sim-eco: $(CELL_MODELS) $(ECO_ENGINE_NETLIST) $(ECO_TOP_NETLIST) $(ECO_SCAN_TABLES) $(ECO)/tree.done
	$(patched_scan_sim)

flat-timing-eco: $(ECO_ENGINE_NETLIST) $(ECO_TOP_NETLIST) $(ECO_ENGINE_SPEF) $(ECO_TOP_SPEF)
	$(call flat_runs,scripts/flat_timing.tcl,SS FF,timing)

clock-slew-eco: $(ECO_ENGINE_NETLIST) $(ECO_TOP_NETLIST) $(ECO_ENGINE_SPEF) $(ECO_TOP_SPEF)
	$(call flat_runs,scripts/clock_slew.tcl,SS TT FF,slew)

