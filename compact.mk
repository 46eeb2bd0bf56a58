# RELEASE 1.1: COMPACT OUTLINE
# The released function (the frozen RTL with the patches in eco/, from the
# patched copy that eco/eco.mk builds) laid out from scratch on smaller
# outlines. The levels run the flow's own scripts, with the settings file
# of each level's compact outline and build folders of their own.
COMPACT := $(BUILD)/compact
COMPACT_ENGINE := $(COMPACT)/csu_engine
COMPACT_TOP := $(COMPACT)/balaton_csu
ENGINE_COMPACT_SETTINGS := flow/csu_engine/compact.tcl
TOP_COMPACT_SETTINGS := flow/balaton_csu/compact.tcl

# ENGINE
# Synthesized from the patched RTL with the frozen engine's script and
# constraints, as the ECO'd engine is.
$(COMPACT_ENGINE)/synth.sum: $(ECO)/tree.done FORCE
	$(call stamp,$(eco_rtl) constraints/csu_engine_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(COMPACT_ENGINE)/synth.v: $(COMPACT_ENGINE)/synth.sum
	SYNTH_TOP=csu_engine SYNTH_OUT=$(COMPACT_ENGINE) SYNTH_FILES="$(eco_rtl)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(COMPACT_ENGINE)/synth.log 2>&1

$(eval $(call engine_layout,$(COMPACT_ENGINE),$(ENGINE_COMPACT_SETTINGS),csu_engine_compact))

# TOP
# The top's RTL in the patched copy, with the frozen top's script, settings
# and constraints.
$(COMPACT_TOP)/synth.sum: $(ECO)/tree.done FORCE
	$(call stamp,$(ECO_TOP_RTL) constraints/balaton_csu_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(COMPACT_TOP)/synth.v: $(COMPACT_TOP)/synth.sum
	SYNTH_TOP=balaton_csu SYNTH_OUT=$(COMPACT_TOP) SYNTH_FILES="$(ECO_TOP_RTL)" SYNTH_BLACKBOXES="csu_engine" \
	  SYNTH_KEEP="$(TOP_UNITS)" SYNTH_SDC=constraints/balaton_csu_func.sdc $(SYNTH_RUN) > $(COMPACT_TOP)/synth.log 2>&1

$(eval $(call top_layout,$(COMPACT_TOP),$(COMPACT_ENGINE),$(TOP_COMPACT_SETTINGS),balaton_csu_compact))

# Bump feed points of the compact top's grid, for the [power] table of its
# sign-off configuration.
.PHONY: balaton_csu_compact-bumps
balaton_csu_compact-bumps: $(COMPACT_TOP)/pdn.odb
	@FLOW_BUILD=$(COMPACT_TOP) FLOW_SETTINGS="$(TOP_COMPACT_SETTINGS)" $(PNR_RUN) flow/balaton_csu/bumps.tcl 2>&1 | sed -n '/^# V/,$$p'

# EQUIVALENCE
# The routed engine against the patched RTL, with its synthesis stages as
# hints.
.PHONY: csu_engine_compact-equiv
csu_engine_compact-equiv: $(COMPACT_ENGINE)/final.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(eco_rtl)" EQUIV_NETLIST=$(COMPACT_ENGINE)/final.v \
	  EQUIV_BASE=$(COMPACT_ENGINE) EQUIV_NAME=equiv_final $(EQUIV_RUN) > $(COMPACT_ENGINE)/equiv_final.log 2>&1; \
	  status=$$?; tail -n 3 $(COMPACT_ENGINE)/equiv_final.log; exit $$status

# PROJECT CHECKS
# Every check but utilization reads the final routed database. Utilization
# reads the floorplan, against the figures that the fixed outlines give.
.PHONY: csu_engine_compact-checks balaton_csu_compact-checks
csu_engine_compact-checks: export CHECK_UTILIZATION = 64.8
csu_engine_compact-checks: $(COMPACT_ENGINE)/final.odb
	$(call run_checks,$(COMPACT_ENGINE),utilization keepouts vt_mix layers macros chains,final)

balaton_csu_compact-checks: export CHECK_UTILIZATION = 60.0
balaton_csu_compact-checks: $(COMPACT_TOP)/final.odb
	$(call run_checks,$(COMPACT_TOP),utilization channels keepouts vt_mix layers macros chains,final)

# LAYOUT SIMULATIONS AND FLAT TIMING
# The frozen and patched recipes on the layouts of engine folder $(3) and
# top folder $(4), with the patched benches, as targets xcheck-netlist-$(1),
# scan-sim-$(1), flat-timing-$(1) and clock-slew-$(1) and variables named
# $(2)_*. Their inputs and logs go to folder $(5). The clock slew limit
# holds at SS too.
define layout_checks
$(2)_CHECK_DIR := $(5)
$(2)_ENGINE_NETLIST := $(5)/layout/csu_engine.final.v
$(2)_TOP_NETLIST := $(5)/layout/balaton_csu.final.v
$(2)_SCAN_TABLES := $(5)/layout/scan_chains.final.final.sv
$(2)_ENGINE_SPEF := $(5)/layout/csu_engine.final.spef
$(2)_TOP_SPEF := $(5)/layout/balaton_csu.final.spef

$(5)/layout/csu_engine.final.v: $(3)/final.odb scripts/scan_sim.tcl
	$$(layout_netlist)

$(5)/layout/balaton_csu.final.v: $(4)/final.odb scripts/scan_sim.tcl
	$$(layout_netlist)

$(5)/layout/csu_engine.final.spef: $(3)/final.odb scripts/flat_timing.tcl
	$$(layout_spef)

$(5)/layout/balaton_csu.final.spef: $(4)/final.odb scripts/flat_timing.tcl
	$$(layout_spef)

$(2)_LAYOUT_CHECKS := xcheck-netlist-$(1) scan-sim-$(1) flat-timing-$(1) clock-slew-$(1)
.PHONY: $$($(2)_LAYOUT_CHECKS)
$$($(2)_LAYOUT_CHECKS) $$($(2)_SCAN_TABLES): CHECK_DIR := $(5)
$$($(2)_LAYOUT_CHECKS) $$($(2)_SCAN_TABLES): ENGINE_NETLIST := $$($(2)_ENGINE_NETLIST)
$$($(2)_LAYOUT_CHECKS) $$($(2)_SCAN_TABLES): TOP_NETLIST := $$($(2)_TOP_NETLIST)
$$($(2)_LAYOUT_CHECKS): ENGINE_SPEF := $$($(2)_ENGINE_SPEF)
$$($(2)_LAYOUT_CHECKS): TOP_SPEF := $$($(2)_TOP_SPEF)
$$($(2)_LAYOUT_CHECKS): SCAN_TABLES := $$($(2)_SCAN_TABLES)

$$($(2)_SCAN_TABLES): $$($(2)_TOP_NETLIST) $$($(2)_ENGINE_NETLIST) scripts/scan_sim.tcl
	$$(scan_tables)

xcheck-netlist-$(1): $$(CELL_MODELS) $$($(2)_ENGINE_NETLIST) $$($(2)_TOP_NETLIST) $$(ECO)/tree.done
	$$(patched_xcheck_netlist)

scan-sim-$(1): $$(CELL_MODELS) $$($(2)_ENGINE_NETLIST) $$($(2)_TOP_NETLIST) $$($(2)_SCAN_TABLES) $$(ECO)/tree.done
	$$(patched_scan_sim)

flat-timing-$(1): $$($(2)_ENGINE_NETLIST) $$($(2)_TOP_NETLIST) $$($(2)_ENGINE_SPEF) $$($(2)_TOP_SPEF)
	$$(call flat_runs,scripts/flat_timing.tcl,SS FF,timing)

clock-slew-$(1): export SLEW_LIMIT_CORNERS = SS
clock-slew-$(1): $$($(2)_ENGINE_NETLIST) $$($(2)_TOP_NETLIST) $$($(2)_ENGINE_SPEF) $$($(2)_TOP_SPEF)
	$$(call flat_runs,scripts/clock_slew.tcl,SS TT FF,slew)
endef

$(eval $(call layout_checks,compact,COMPACT,$(COMPACT_ENGINE),$(COMPACT_TOP),$(BUILD)/checks_compact))

# SIGN-OFF
# The whole runs of both levels, the top's after the engine's, which its
# levels check reads. Both hold their figures to runs/signoff.csv under the
# release bars (SIGNOFF_BARS); a plain run with SIGNOFF_BARS=--record
# writes their record anew.
.PHONY: csu_engine_compact-signoff balaton_csu_compact-signoff signoff-compact
# The top's design rule check runs window by window, one process each, and
# takes most of its whole run, so that run gets 8 of them.
TOP_COMPACT_CORES ?= 8
ENGINE_COMPACT_WHOLE_RUN = signoff run signoff/csu_engine_compact.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/csu_engine_compact.full
TOP_COMPACT_WHOLE_RUN = signoff run signoff/balaton_csu_compact.toml -j $(TOP_COMPACT_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/balaton_csu_compact.full

csu_engine_compact-signoff: $(COMPACT_ENGINE)/final.gds $(COMPACT_ENGINE)/views/csu_engine.lef $(ECO)/tree.done
	$(ENGINE_COMPACT_WHOLE_RUN)

balaton_csu_compact-signoff: $(COMPACT_TOP)/final.gds $(ECO)/tree.done | csu_engine_compact-signoff
	$(TOP_COMPACT_WHOLE_RUN)

# Release 1.1: the compact levels from the committed files to their whole
# runs, with the project's own checks of their layouts.
COMPACT_SIGNOFF := csu_engine_compact-signoff balaton_csu_compact-signoff csu_engine_compact-equiv \
  csu_engine_compact-checks balaton_csu_compact-checks proofs-eco xcheck-eco $(COMPACT_LAYOUT_CHECKS)
signoff-compact: $(COMPACT_SIGNOFF)

# PICTURES
.PHONY: csu_engine_compact-picture balaton_csu_compact-picture
csu_engine_compact-picture: $(COMPACT_ENGINE)/place.odb $(COMPACT_ENGINE)/final.odb
	PICTURE_DEF=$(COMPACT_ENGINE)/place.def PICTURE_PNG=$(COMPACT_ENGINE)/place.png $(PICTURE) > $(COMPACT_ENGINE)/picture.log 2>&1
	PICTURE_DEF=$(COMPACT_ENGINE)/final.def PICTURE_PNG=$(COMPACT_ENGINE)/final.png $(PICTURE) >> $(COMPACT_ENGINE)/picture.log 2>&1

balaton_csu_compact-picture: $(COMPACT_TOP)/final.odb
	PICTURE_RESOLUTION=0.8 PICTURE_LEFS=$(COMPACT_ENGINE)/views/csu_engine.lef PICTURE_DEF=$(COMPACT_TOP)/final.def \
	  PICTURE_PNG=$(COMPACT_TOP)/final.png $(PICTURE) > $(COMPACT_TOP)/picture.log 2>&1
