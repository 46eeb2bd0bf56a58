include tools/tools.mk

BUILD := build
ENGINE := $(BUILD)/csu_engine
TOP := $(BUILD)/balaton_csu

.PHONY: all rebuild synth place early checks FORCE
.PHONY: csu_engine-signoff
.PHONY: csu_engine-equiv csu_engine-equiv-place
.PHONY: balaton_csu-bumps balaton_csu-signoff
.PHONY: csu_engine-early balaton_csu-early csu_engine-checks balaton_csu-checks
.PHONY: csu_engine-picture balaton_csu-picture

all: csu_engine-gds balaton_csu-place

# Removes every stamp, so that each stage runs again from the committed files.
rebuild:
	rm -f $(ENGINE)/*.sum $(TOP)/*.sum
	$(MAKE) all

synth: csu_engine-synth balaton_csu-synth
place: csu_engine-place balaton_csu-place
early: csu_engine-early balaton_csu-early
checks: csu_engine-checks balaton_csu-checks

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and is rewritten only when
# that hash changes. The checkout is laid anew each session while build/
# persists, so file dates alone would rerun every stage.
define stamp
@mkdir -p $(dir $@)
@sha256sum $(1) | sha256sum | cut -c1-64 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

ENGINE_RTL := $(call rtl_of,designs/csu_engine.json)
TOP_RTL := $(call rtl_of,designs/balaton_csu.json)
COMMON := flow/common/platform.tcl flow/common/setup.tcl flow/common/scan.tcl tools/tools.mk
engine_views = $(1)/views/csu_engine.lef $(1)/views/csu_engine_clock.txt $(foreach corner,SS TT FF,$(1)/views/csu_engine_$(corner).lib)
ENGINE_VIEWS := $(call engine_views,$(ENGINE))

# ENGINE
$(ENGINE)/synth.sum: FORCE
	$(call stamp,$(ENGINE_RTL) constraints/csu_engine_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(ENGINE)/synth.v: $(ENGINE)/synth.sum
	SYNTH_TOP=csu_engine SYNTH_OUT=$(ENGINE) SYNTH_FILES="$(ENGINE_RTL)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(ENGINE)/synth.log 2>&1

# ENGINE LAYOUT
# The stages from the synthesized netlist in folder $(1) to the routed
# engine, its views and its GDS, with targets named $(3)-STAGE. Files $(2)
# hold the settings of another outline over the flow's own (none for
# release 1.0), and files $(4) other inputs that the settings name.
# The stamp of engine stage $(2) in folder $(1), which reads $(3) of that
# folder and the settings file $(4)
define engine_stage
$(1)/$(2).sum: $(1)/$(3) FORCE
	$$(call stamp,$(1)/$(3) constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/$(2).tcl $(4) $$(COMMON))
endef

define engine_layout
.PHONY: $(3)-synth $(3)-floorplan $(3)-pdn $(3)-place $(3)-clock $(3)-route $(3)-final $(3)-views $(3)-gds
$(3)-synth: $(1)/synth.v
$(3)-views: $(1)/views/csu_engine.lef
$(3)-gds: $(1)/final.gds
$(foreach stage,floorplan pdn place clock route final,$(3)-$(stage): $(1)/$(stage).odb
)
$(call engine_stage,$(1),floorplan,synth.v,$(2) $(4))
$(call engine_stage,$(1),pdn,floorplan.odb,$(2) $(4))
$(call engine_stage,$(1),place,pdn.odb,$(2) $(4))
$(call engine_stage,$(1),clock,place.odb,$(2) $(4))
$(call engine_stage,$(1),route,clock.odb,$(2) $(4))
$(call engine_stage,$(1),final,route.odb,$(2) $(4))
$(call engine_stage,$(1),views,final.odb,$(2) $(4))

$(1)/%.odb: $(1)/%.sum
	FLOW_BUILD=$(1) FLOW_SETTINGS="$(2)" $$(PNR_RUN) flow/csu_engine/$$*.tcl > $(1)/$$*.log 2>&1

# Views of the routed engine, with extracted parasitics: the abstract, the
# netlist, and Liberty and SPEF for each corner. One session a corner: with
# several corners loaded, every view would get the slow clock-to-output.
$(1)/views/csu_engine.lef: $(1)/views.sum
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$$$corner FLOW_BUILD=$(1) FLOW_SETTINGS="$(2)" $$(PNR_RUN) flow/csu_engine/views.tcl > $(1)/views_$$$$corner.log 2>&1 || exit 1; \
	done

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the
# cells' layout. The SRAMs ship without layout and stay black boxes.
$(1)/gds.sum: $(1)/final.odb FORCE
	$$(call stamp,$(1)/final.def $(1)/final.files flow/common/stream_gds.py)

$(1)/final.gds: $(1)/gds.sum
	klayout -zz -rd tech=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(1)/final.files \
	  -rd def_file=$(1)/final.def -rd top=csu_engine -rd gds_file=$(1)/final.partial.gds -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(1)/gds.log 2>&1
	mv $(1)/final.partial.gds $$@
endef

$(eval $(call engine_layout,$(ENGINE),,csu_engine))

# EQUIVALENCE
# The placed netlist for CI, and the final one for sign-off, each against the RTL.
csu_engine-equiv-place: $(ENGINE)/place.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(ENGINE_RTL)" EQUIV_NETLIST=$(ENGINE)/place.v \
	  EQUIV_BASE=$(ENGINE) EQUIV_NAME=equiv_place $(EQUIV_RUN) > $(ENGINE)/equiv_place.log 2>&1

csu_engine-equiv: $(ENGINE)/final.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(ENGINE_RTL)" EQUIV_NETLIST=$(ENGINE)/final.v \
	  EQUIV_BASE=$(ENGINE) EQUIV_NAME=equiv_final $(EQUIV_RUN) > $(ENGINE)/equiv_final.log 2>&1

# SIGN-OFF
# The whole run of both modes, from the routed engine. It takes 20 minutes or
# more and much memory, so nothing else heavy should run beside it.
SIGNOFF_CORES ?= 4
# The levels where nothing is open (the frozen engine and top, and the
# ECO'd engine) run with the release bars, which also compare their figures
# with runs/signoff.csv. After a change that moves the figures, make signoff
# SIGNOFF_BARS=--record runs them plainly and writes the record anew; commit
# it, then make signoff again. The ECO'd top has an open item
# (signoff/pending), so its plain whole run always renews its record.
SIGNOFF_BARS ?= --release
SIGNOFF_RECORD ?= --record
ENGINE_WHOLE_RUN = signoff run signoff/csu_engine.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/csu_engine.full
TOP_WHOLE_RUN = signoff run signoff/balaton_csu.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/balaton_csu.full

csu_engine-signoff: $(ENGINE)/final.gds $(ENGINE)/views/csu_engine.lef
	$(ENGINE_WHOLE_RUN)

# TOP
# The engines stay black boxes in the top's synthesis. Their ports are
# registered, so the default guess of 40% of the period inside each engine
# matches the budget. The top's units keep their modules, so that the
# floorplan can fence them into their columns by name.
TOP_UNITS := csu_reset_ctrl csu_ingress csu_distributor csu_config_decoder csu_merger
$(TOP)/synth.sum: FORCE
	$(call stamp,$(TOP_RTL) constraints/balaton_csu_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(TOP)/synth.v: $(TOP)/synth.sum
	SYNTH_TOP=balaton_csu SYNTH_OUT=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="csu_engine" \
	  SYNTH_KEEP="$(TOP_UNITS)" \
	  SYNTH_SDC=constraints/balaton_csu_func.sdc $(SYNTH_RUN) > $(TOP)/synth.log 2>&1

# TOP LAYOUT
# The stages from the synthesized netlist in folder $(1) to the routed top
# and its GDS, around the engine of folder $(2), with targets named
# $(4)-STAGE and the settings file $(3) of another outline over the flow's
# own (none for release 1.0).
define top_layout
.PHONY: $(4)-synth $(4)-floorplan $(4)-pdn $(4)-place $(4)-clock $(4)-route $(4)-final $(4)-gds
$(4)-synth: $(1)/synth.v
$(4)-gds: $(1)/final.gds
$(foreach stage,floorplan pdn place clock route final,$(4)-$(stage): $(1)/$(stage).odb
)
$(1)/floorplan.sum: $(1)/synth.v $(2)/views/csu_engine.lef FORCE
	$$(call stamp,$(1)/synth.v $(call engine_views,$(2)) constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/floorplan.tcl $(3) $$(COMMON))

$(1)/pdn.sum: $(1)/floorplan.odb FORCE
	$$(call stamp,$(1)/floorplan.odb constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/pdn.tcl $(3) $$(COMMON))

$(1)/place.sum: $(1)/pdn.odb FORCE
	$$(call stamp,$(1)/pdn.odb constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/place.tcl flow/balaton_csu/fences.tcl flow/balaton_csu/repeaters.tcl $(3) $$(COMMON))

# The trunk balances the top registers to the engines' insertion delay, so
# the clock stage also follows the engines' timing views.
$(1)/clock.sum: $(1)/place.odb FORCE
	$$(call stamp,$(1)/place.odb $(call engine_views,$(2)) constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/clock.tcl flow/balaton_csu/fences.tcl flow/balaton_csu/arrival.tcl $(3) $$(COMMON))

$(1)/route.sum: $(1)/clock.odb FORCE
	$$(call stamp,$(1)/clock.odb constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/route.tcl flow/balaton_csu/fences.tcl $(3) $$(COMMON))

$(1)/final.sum: $(1)/route.odb FORCE
	$$(call stamp,$(1)/route.odb $(call engine_views,$(2)) constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/final.tcl flow/balaton_csu/arrival.tcl $(3) $$(COMMON))

$(1)/%.odb: $(1)/%.sum
	FLOW_BUILD=$(1) FLOW_SETTINGS="$(3)" $$(PNR_RUN) flow/balaton_csu/$$*.tcl > $(1)/$$*.log 2>&1

# The top's GDS takes in each engine's own GDS in place of its abstract.
$(1)/gds.sum: $(1)/final.odb $(2)/final.gds FORCE
	$$(call stamp,$(1)/final.def $(1)/final.files $(2)/final.gds flow/common/stream_gds.py)

$(1)/final.gds: $(1)/gds.sum
	klayout -zz -rd tech=$$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(1)/final.files \
	  -rd def_file=$(1)/final.def -rd top=balaton_csu -rd gds_file=$(1)/final.partial.gds -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(1)/gds.log 2>&1
	mv $(1)/final.partial.gds $$@
endef

$(eval $(call top_layout,$(TOP),$(ENGINE),,balaton_csu))

# Bump feed points of the power grid, printed for the [power] table of the
# sign-off configuration.
balaton_csu-bumps: $(TOP)/pdn.odb
	@$(PNR_RUN) flow/balaton_csu/bumps.tcl 2>&1 | sed -n '/^# V/,$$p'

# The top's whole run needs the engine's own whole run to have passed, and
# must not run beside it.
balaton_csu-signoff: $(TOP)/final.gds
	$(TOP_WHOLE_RUN)

# EARLY SIGN-OFF
# Constraints and taps of the placed layout, each level in a folder of its own.
csu_engine-early: $(ENGINE)/place.odb
	signoff run signoff/csu_engine.toml --early $(ENGINE)/place.def --out $(BUILD)/signoff/csu_engine.early

balaton_csu-early: $(TOP)/place.odb
	signoff run signoff/balaton_csu.toml --early $(TOP)/place.def --out $(BUILD)/signoff/balaton_csu.early

# PROJECT CHECKS
# Utilization counts the floorplan with its scan flops, before the tree and
# repair. The other checks read the placed design, or the stage that the
# third argument names. Every check runs, and the
# target fails if any of them failed.
define run_checks
@failed=0; for check in $(2); do \
  db=$(1)/$(or $(3),place).odb; [ $$check = utilization ] && db=$(1)/floorplan.odb; \
  CHECK_DB=$$db $(PNR_RUN) scripts/check_$$check.tcl > $(1)/check_$$check.log 2>&1 || failed=1; \
  grep -h "^FAIL\|^CHECK" $(1)/check_$$check.log; \
done; exit $$failed
endef

csu_engine-checks: $(ENGINE)/place.odb
	$(call run_checks,$(ENGINE),utilization vt_mix layers macros chains)

balaton_csu-checks: $(TOP)/place.odb
	$(call run_checks,$(TOP),utilization channels vt_mix layers macros chains)

# PICTURES
# The router draws nothing, so OpenROAD draws the placed DEF headless.
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash scripts/layout_picture.tcl

csu_engine-picture: $(ENGINE)/place.odb $(ENGINE)/final.odb
	PICTURE_DEF=$(ENGINE)/place.def PICTURE_PNG=$(ENGINE)/place.png $(PICTURE) > $(ENGINE)/picture.log 2>&1
	PICTURE_DEF=$(ENGINE)/final.def PICTURE_PNG=$(ENGINE)/final.png $(PICTURE) >> $(ENGINE)/picture.log 2>&1

balaton_csu-picture: $(TOP)/final.odb
	PICTURE_RESOLUTION=0.8 PICTURE_LEFS=$(ENGINE)/views/csu_engine.lef PICTURE_DEF=$(TOP)/final.def PICTURE_PNG=$(TOP)/final.png $(PICTURE) > $(TOP)/picture.log 2>&1

# Where the change after closure landed: the SRAMs and the cells it added.
.PHONY: csu_engine-eco-picture
csu_engine-eco-picture: $(BUILD)/eco/csu_engine/final.odb
	python3 scripts/eco_picture.py --frozen $(ENGINE)/final.def --eco $(BUILD)/eco/csu_engine/final.def \
	  --out $(BUILD)/eco/csu_engine/added.def
	PICTURE_DEF=$(BUILD)/eco/csu_engine/added.def PICTURE_PNG=$(BUILD)/eco/csu_engine/added.png $(PICTURE) \
	  > $(BUILD)/eco/csu_engine/picture.log 2>&1

# FLOW GATE
# The placed engine fails here on a constraint that finds nothing, an
# unconstrained endpoint, a macro out of place or an unconnected supply.
.PHONY: csu_engine-gate
csu_engine-gate: $(ENGINE)/place.odb
	@GATE_BLOCK=csu_engine $(PNR_RUN) flow/common/gate.tcl > $(ENGINE)/gate.log 2>&1; rc=$$?; \
	  grep "^GATE" $(ENGINE)/gate.log; exit $$rc

# SIGN-OFF OF A RELEASE
# make signoff rebuilds release 1.4 (the ECO-ready base, spare/spare.mk, and
# the metal-only ECO on it, readout/readout.mk), make signoff-1.3 release
# 1.3 (the speed-grade levels, fast/fast.mk), make signoff-1.2 release 1.2
# (the low-power levels, lp/lp.mk), make signoff-1.1 release 1.1 (the
# compact levels, compact.mk) and make
# signoff-1.0 release 1.0 (the frozen levels and the ECO'd ones), each to
# GDS from the committed files. Each runs the whole sign-off of every
# level and the project's own checks, and fails if any of them fails. Each
# top's whole run follows the engine that it holds. They take hours and run
# outside CI.
#
# Release 1.0: the frozen and the ECO'd levels run side by side.
SIGNOFF_JOBS ?= 2
FROZEN_SIGNOFF := csu_engine-signoff csu_engine-equiv balaton_csu-signoff-after-engine \
  checks proofs xcheck xcheck-netlist scan-sim flat-timing clock-slew
ECO_SIGNOFF := csu_engine-eco-signoff csu_engine-eco-equiv csu_engine-eco-area csu_engine-eco-checks proofs-eco \
  balaton_csu-eco-signoff-after-engine \
  balaton_csu-eco-unchanged xcheck-eco xcheck-netlist-eco scan-sim-eco flat-timing-eco clock-slew-eco

.PHONY: signoff signoff-1.3 signoff-1.2 signoff-1.1 signoff-1.0 signoff-frozen signoff-eco balaton_csu-signoff-after-engine balaton_csu-eco-signoff-after-engine
define signoff_release
@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(2); status=$$?; \
  [ $$status -eq 0 ] && echo "make $(1): no level or check failed (each level's verdict ends its run's log)" \
    || echo "make $(1): a level or check failed"; \
  exit $$status
endef

signoff:
	$(call signoff_release,signoff,signoff-spare signoff-metal-eco)

signoff-1.3:
	$(call signoff_release,signoff-1.3,signoff-fast)

signoff-1.2:
	$(call signoff_release,signoff-1.2,signoff-lp)

signoff-1.1:
	$(call signoff_release,signoff-1.1,signoff-compact)

signoff-1.0:
	$(call signoff_release,signoff-1.0,signoff-frozen signoff-eco)

signoff-frozen: $(FROZEN_SIGNOFF)
signoff-eco: $(ECO_SIGNOFF)

# The top's levels check reads the engine's own whole run.
balaton_csu-signoff-after-engine: $(TOP)/final.gds | csu_engine-signoff
	$(TOP_WHOLE_RUN)

# PROOFS
# The surviving mutants that change no record, proved on the RTL and on each
# mutant; a broken copy passes only when its check fails (proofs/README.rst).
.PHONY: proofs

# The proofs of the tree at $(1), on that tree's RTL. The .sby files read
# their mutants from build/proofs of the same tree.
PROOFS := result_sequence result_divisor projection_gate
define run_proofs
rm -rf $(1)/$(BUILD)/proofs
cd $(1) && python3 proofs/mutants.py $(BUILD)/proofs/mutants
for proof in $(PROOFS); do \
  (cd $(1)/proofs && sby -f -j 4 --prefix ../$(BUILD)/proofs/$$proof $$proof.sby) || exit 1; \
done
endef

proofs:
	$(call run_proofs,.)

# CONTINUOUS INTEGRATION
# scripts/ci.sh runs the steps below in turn, past any failure, and counts them.
.PHONY: ci ci-tools ci-model ci-function-top ci-function-engine ci-flow ci-equiv ci-early-engine ci-early-top ci-checks
ci:
	scripts/ci.sh

ci-tools:
	$(TOOLS_PRESENT)

ci-model:
	python3 -m unittest discover -s model -t .

# The goals include the routed outline, which CI does not build, so the
# whole runs of make signoff judge them.
ci-function-top:
	signoff run signoff/balaton_csu.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/balaton_csu.function

ci-function-engine:
	signoff run signoff/csu_engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/csu_engine.function

ci-flow: csu_engine-gate

ci-equiv:
	$(MAKE) --no-print-directory csu_engine-equiv-place

ci-early-engine: $(ENGINE)/place.odb
	signoff run signoff/csu_engine.toml --early $(ENGINE)/place.def --out $(BUILD)/ci/csu_engine.early

ci-early-top: $(TOP)/synth.v
	signoff run signoff/balaton_csu.toml --early $(TOP)/synth.v --out $(BUILD)/ci/balaton_csu.early

ci-checks: csu_engine-checks

# PROJECT SIMULATIONS AND FLAT TIMING
# The layout checks read the final database of each level, or the stage that
# CHECK_STAGE names (CHECK_ENGINE_STAGE for the engine alone). Estimated
# parasitics of a placed layout serve a trial only, with ALLOW_ESTIMATE=1.
.PHONY: xcheck xcheck-netlist scan-sim flat-timing clock-slew

CHECK_DIR := $(BUILD)/checks
CHECK_STAGE ?= final
CHECK_ENGINE_STAGE ?= $(CHECK_STAGE)
ALLOW_ESTIMATE ?= 0
CELL_MODELS := $(CHECK_DIR)/cells/asap7_cells.v
SRAM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv
ENGINE_NETLIST := $(CHECK_DIR)/layout/csu_engine.$(CHECK_ENGINE_STAGE).v
TOP_NETLIST := $(CHECK_DIR)/layout/balaton_csu.$(CHECK_STAGE).v
SCAN_TABLES := $(CHECK_DIR)/layout/scan_chains.$(CHECK_STAGE).$(CHECK_ENGINE_STAGE).sv
ENGINE_SPEF := $(ENGINE_NETLIST:.v=.spef)
TOP_SPEF := $(TOP_NETLIST:.v=.spef)

# A run passes on its exit status and its own PASS line together.
check_log = status=$$?; grep -h "^FAIL\|^$(2)" $(1) | tail -n 24; [ $$status -eq 0 ] && grep -q "^$(2).* PASS" $(1)

$(CELL_MODELS): scripts/xcheck.tcl flow/common/platform.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/xcheck.tcl $@

# Netlist and scan chains of a layout, from the database that the rule's
# first prerequisite names
define layout_netlist
@mkdir -p $(dir $@)
SCAN_DB=$< SCAN_NETLIST=$@ SCAN_CHAINS=$(@:.v=.chains) $(PNR_RUN) scripts/scan_sim.tcl > $(@:.v=.log) 2>&1 \
  || { grep -h "^FAIL" $(@:.v=.log); rm -f $@; exit 1; }
endef

# Parasitics of a layout: extracted when it is routed
define layout_spef
@mkdir -p $(dir $@)
FLAT_EXPORT=$< FLAT_SPEF=$@ $(PNR_RUN) scripts/flat_timing.tcl > $(@:.spef=.spef.log) 2>&1 \
  || { grep -h "^FAIL" $(@:.spef=.spef.log); rm -f $@; exit 1; }
endef

# The scan tables of both levels' chains, for the scan shift bench
define scan_tables
SCAN_TABLES=$@ SCAN_TOP_CHAINS=$(TOP_NETLIST:.v=.chains) SCAN_ENGINE_CHAINS=$(ENGINE_NETLIST:.v=.chains) \
  tclsh scripts/scan_sim.tcl || { rm -f $@; exit 1; }
endef

$(CHECK_DIR)/layout/csu_engine.%.v: $(ENGINE)/%.odb scripts/scan_sim.tcl
	$(layout_netlist)

$(CHECK_DIR)/layout/balaton_csu.%.v: $(TOP)/%.odb scripts/scan_sim.tcl
	$(layout_netlist)

$(SCAN_TABLES): $(TOP_NETLIST) $(ENGINE_NETLIST) scripts/scan_sim.tcl
	$(scan_tables)

$(CHECK_DIR)/layout/csu_engine.%.spef: $(ENGINE)/%.odb scripts/flat_timing.tcl
	$(layout_spef)

$(CHECK_DIR)/layout/balaton_csu.%.spef: $(TOP)/%.odb scripts/flat_timing.tcl
	$(layout_spef)

# FOUR-STATE RUNS
# From an all-X start, on the RTL and on the layout netlists of both levels
# with the kit's cell models (XCHECK_STAGE=synth takes the synthesized ones).
# The stage is fixed when make reads this file, so it must not depend on
# which layouts exist then: in a clean build none does.
XCHECK_STAGE ?= $(CHECK_STAGE)
XCHECK_NETLISTS := $(if $(filter synth,$(XCHECK_STAGE)),$(ENGINE)/synth.v $(TOP)/synth.v,\
  $(CHECK_DIR)/layout/csu_engine.$(XCHECK_STAGE).v $(CHECK_DIR)/layout/balaton_csu.$(XCHECK_STAGE).v)

xcheck:
	@mkdir -p $(CHECK_DIR)
	@$(SIM_RUN) $(TOP_RTL) tb/models/*.sv tb/xcheck_tb.sv --top xcheck_tb > $(CHECK_DIR)/xcheck_rtl.log 2>&1; \
	  $(call check_log,$(CHECK_DIR)/xcheck_rtl.log,XCHECK)

xcheck-netlist: $(CELL_MODELS) $(XCHECK_NETLISTS)
	@echo "four-state run on the $(XCHECK_STAGE) netlists"
	@$(SIM_NETLIST_RUN) $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_NETLISTS) tb/xcheck_tb.sv --top xcheck_tb \
	  > $(CHECK_DIR)/xcheck_$(XCHECK_STAGE).log 2>&1; $(call check_log,$(CHECK_DIR)/xcheck_$(XCHECK_STAGE).log,XCHECK)

# SCAN SHIFT
scan-sim: $(CELL_MODELS) $(ENGINE_NETLIST) $(TOP_NETLIST) $(SCAN_TABLES)
	@$(SIM_NETLIST_RUN) $(CELL_MODELS) $(SRAM_MODELS) $(ENGINE_NETLIST) $(TOP_NETLIST) $(SCAN_TABLES) tb/scan_tb.sv \
	  --top scan_tb > $(CHECK_DIR)/scan_sim.$(CHECK_STAGE).log 2>&1; $(call check_log,$(CHECK_DIR)/scan_sim.$(CHECK_STAGE).log,SCAN)

# FLAT TIMING
# Both levels' netlists, linked at the top, with each engine's parasitics
# read under its instance. One session a mode and corner.
FLAT_INPUTS = FLAT_ENGINE_NETLIST=$(ENGINE_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
  FLAT_ENGINE_SPEF=$(ENGINE_SPEF) FLAT_TOP_SPEF=$(TOP_SPEF) FLAT_ALLOW_ESTIMATE=$(ALLOW_ESTIMATE)

# Runs script $(1) in every mode at corners $(2), with logs named $(3)_MODE_CORNER.log.
define flat_runs
@mkdir -p $(CHECK_DIR)/flat
@failed=0; for mode in func shift; do for corner in $(2); do \
  log=$(CHECK_DIR)/flat/$(3)_$${mode}_$$corner.log; \
  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(CHECK_DIR)/flat $(FLAT_INPUTS) $(PNR_RUN) $(1) > $$log 2>&1 || failed=1; \
  grep -h "^FAIL\|^parasitics\|^clock\|^slew\|^[a-z]* *[A-Z][A-Z] *setup\|^FLAT TIMING\|^CLOCK SLEW" $$log | head -n 40; \
done; done; exit $$failed
endef

flat-timing: $(ENGINE_NETLIST) $(TOP_NETLIST) $(ENGINE_SPEF) $(TOP_SPEF)
	$(call flat_runs,scripts/flat_timing.tcl,SS FF,timing)

clock-slew: $(ENGINE_NETLIST) $(TOP_NETLIST) $(ENGINE_SPEF) $(TOP_SPEF)
	$(call flat_runs,scripts/clock_slew.tcl,SS TT FF,slew)


# CHANGE AFTER CLOSURE
include eco/eco.mk
include eco/top.mk

balaton_csu-eco-signoff-after-engine: $(ECO_TOP)/final.gds $(ECO)/tree.done | csu_engine-eco-signoff
	$(ECO_TOP_WHOLE_RUN)

# HAND-OFF VIEWS
# The released design, with the ECO'd engines.
include handoff.mk

# RELEASE 1.1
include compact.mk

# RELEASE 1.2
include lp/lp.mk

# RELEASE 1.3
include fast/fast.mk

# RELEASE 1.4
include spare/spare.mk

include readout/readout.mk
