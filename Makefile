include tools/tools.mk

BUILD := build
ENGINE := $(BUILD)/csu_engine
TOP := $(BUILD)/balaton_csu

.PHONY: all rebuild synth place early checks FORCE
.PHONY: csu_engine-synth csu_engine-floorplan csu_engine-pdn csu_engine-place csu_engine-views
.PHONY: csu_engine-clock csu_engine-route
.PHONY: balaton_csu-synth balaton_csu-floorplan balaton_csu-pdn balaton_csu-place
.PHONY: csu_engine-early balaton_csu-early csu_engine-checks balaton_csu-checks
.PHONY: csu_engine-picture balaton_csu-picture

all: csu_engine-route balaton_csu-place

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
ENGINE_VIEWS := $(ENGINE)/views/csu_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/views/csu_engine_$(corner).lib)

# ENGINE
csu_engine-synth: $(ENGINE)/synth.v
csu_engine-floorplan: $(ENGINE)/floorplan.odb
csu_engine-pdn: $(ENGINE)/pdn.odb
csu_engine-place: $(ENGINE)/place.odb
csu_engine-views: $(ENGINE)/views/csu_engine.lef
csu_engine-clock: $(ENGINE)/clock.odb
csu_engine-route: $(ENGINE)/route.odb

$(ENGINE)/synth.sum: FORCE
	$(call stamp,$(ENGINE_RTL) constraints/csu_engine_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(ENGINE)/synth.v: $(ENGINE)/synth.sum
	SYNTH_TOP=csu_engine SYNTH_OUT=$(ENGINE) SYNTH_FILES="$(ENGINE_RTL)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(ENGINE)/synth.log 2>&1

$(ENGINE)/floorplan.sum: $(ENGINE)/synth.v FORCE
	$(call stamp,$(ENGINE)/synth.v constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/floorplan.tcl $(COMMON))

$(ENGINE)/pdn.sum: $(ENGINE)/floorplan.odb FORCE
	$(call stamp,$(ENGINE)/floorplan.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/pdn.tcl $(COMMON))

$(ENGINE)/place.sum: $(ENGINE)/pdn.odb FORCE
	$(call stamp,$(ENGINE)/pdn.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/place.tcl $(COMMON))

$(ENGINE)/clock.sum: $(ENGINE)/place.odb FORCE
	$(call stamp,$(ENGINE)/place.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/clock.tcl $(COMMON))

$(ENGINE)/route.sum: $(ENGINE)/clock.odb FORCE
	$(call stamp,$(ENGINE)/clock.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/route.tcl $(COMMON))

$(ENGINE)/views.sum: $(ENGINE)/place.odb FORCE
	$(call stamp,$(ENGINE)/place.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/views.tcl $(COMMON))

$(ENGINE)/%.odb: $(ENGINE)/%.sum
	$(PNR_RUN) flow/csu_engine/$*.tcl > $(ENGINE)/$*.log 2>&1

# Views of the placed engine let the top be floorplanned and placed before
# the engine is routed. One session a corner: with several corners loaded,
# every view would get the slow clock-to-output.
$(ENGINE)/views/csu_engine.lef: $(ENGINE)/views.sum
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner $(PNR_RUN) flow/csu_engine/views.tcl > $(ENGINE)/views_$$corner.log 2>&1 || exit 1; \
	done

# TOP
balaton_csu-synth: $(TOP)/synth.v
balaton_csu-floorplan: $(TOP)/floorplan.odb
balaton_csu-pdn: $(TOP)/pdn.odb
balaton_csu-place: $(TOP)/place.odb

# The engines stay black boxes in the top's synthesis. Their ports are
# registered, so the default guess of 40% of the period inside each engine
# matches the budget. The top's units keep their modules, so that the
# floorplan can fence them into their columns by name.
$(TOP)/synth.sum: FORCE
	$(call stamp,$(TOP_RTL) constraints/balaton_csu_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(TOP)/synth.v: $(TOP)/synth.sum
	SYNTH_TOP=balaton_csu SYNTH_OUT=$(TOP) SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="csu_engine" \
	  SYNTH_KEEP="csu_reset_ctrl csu_ingress csu_distributor csu_config_decoder csu_merger" \
	  SYNTH_SDC=constraints/balaton_csu_func.sdc $(SYNTH_RUN) > $(TOP)/synth.log 2>&1

$(TOP)/floorplan.sum: $(TOP)/synth.v $(ENGINE)/views/csu_engine.lef FORCE
	$(call stamp,$(TOP)/synth.v $(ENGINE_VIEWS) constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/floorplan.tcl $(COMMON))

$(TOP)/pdn.sum: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP)/floorplan.odb constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/pdn.tcl $(COMMON))

$(TOP)/place.sum: $(TOP)/pdn.odb FORCE
	$(call stamp,$(TOP)/pdn.odb constraints/balaton_csu_func.sdc flow/balaton_csu/setup.tcl flow/balaton_csu/place.tcl $(COMMON))

$(TOP)/%.odb: $(TOP)/%.sum
	$(PNR_RUN) flow/balaton_csu/$*.tcl > $(TOP)/$*.log 2>&1

# EARLY SIGN-OFF
# Constraints and taps of the placed layout, each level in a folder of its own.
csu_engine-early: $(ENGINE)/place.odb
	signoff run signoff/csu_engine.toml --early $(ENGINE)/place.def --out $(BUILD)/signoff/csu_engine.early

balaton_csu-early: $(TOP)/place.odb
	signoff run signoff/balaton_csu.toml --early $(TOP)/place.def --out $(BUILD)/signoff/balaton_csu.early

# PROJECT CHECKS
# Utilization counts the floorplan with its scan flops, before the tree and
# repair. The other checks read the placed design. Every check runs, and the
# target fails if any of them failed.
define run_checks
@failed=0; for check in $(2); do \
  db=$(1)/place.odb; [ $$check = utilization ] && db=$(1)/floorplan.odb; \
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

csu_engine-picture: $(ENGINE)/place.odb
	PICTURE_DEF=$(ENGINE)/place.def PICTURE_PNG=$(ENGINE)/place.png $(PICTURE) > $(ENGINE)/picture.log 2>&1

balaton_csu-picture: $(TOP)/place.odb
	PICTURE_LEFS=$(ENGINE)/views/csu_engine.lef PICTURE_DEF=$(TOP)/place.def PICTURE_PNG=$(TOP)/place.png $(PICTURE) > $(TOP)/picture.log 2>&1

# FLOW GATE
# The placed engine fails here on a constraint that finds nothing, an
# unconstrained endpoint, a macro out of place or an unconnected supply.
.PHONY: csu_engine-gate
csu_engine-gate: $(ENGINE)/place.odb
	@GATE_BLOCK=csu_engine $(PNR_RUN) flow/common/gate.tcl > $(ENGINE)/gate.log 2>&1; rc=$$?; \
	  grep "^GATE" $(ENGINE)/gate.log; exit $$rc

# CONTINUOUS INTEGRATION
# scripts/ci.sh runs the steps below in turn, past any failure, and counts them.
.PHONY: ci ci-tools ci-model ci-function-top ci-function-engine ci-flow ci-equiv ci-early-engine ci-early-top ci-checks
ci:
	scripts/ci.sh

ci-tools:
	$(TOOLS_PRESENT)

ci-model:
	python3 -m unittest discover -s model -t .

ci-function-top:
	signoff run signoff/balaton_csu.toml --only lock,design,bench,mutants,goals --out $(BUILD)/ci/balaton_csu.function

ci-function-engine:
	signoff run signoff/csu_engine.toml --only lock,design,bench,mutants,goals --out $(BUILD)/ci/csu_engine.function

ci-flow: csu_engine-gate

ci-equiv:
	$(MAKE) --no-print-directory csu_engine-equiv-place

ci-early-engine: $(ENGINE)/place.odb
	signoff run signoff/csu_engine.toml --early $(ENGINE)/place.def --out $(BUILD)/ci/csu_engine.early

ci-early-top: $(TOP)/synth.v
	signoff run signoff/balaton_csu.toml --early $(TOP)/synth.v --out $(BUILD)/ci/balaton_csu.early

ci-checks: csu_engine-checks
