# RELEASE 1.3: SPEED GRADE AT 1.15 GHZ
# The released function with release 1.2's low-power clocking, at 870 ps at
# SS, on release 1.1's outline and engine pins. The patches in fast/ move
# registers inside the units (specification, section "Speed grade at 1.15
# GHz (release 1.3)"); they are applied to a copy of the low-power RTL that
# lp/lp.mk builds. Included after lp/lp.mk, whose settings it builds on.
FAST := $(BUILD)/fast
FAST_TREE := $(FAST)/tree
FAST_ENGINE := $(FAST)/csu_engine
FAST_TOP := $(FAST)/balaton_csu
FAST_PATCHES ?= $(sort $(wildcard fast/*.patch))
FAST_ENGINE_DESIGN := $(FAST_TREE)/designs/csu_engine_fast.json
FAST_TOP_DESIGN := $(FAST_TREE)/designs/balaton_csu_fast.json
ENGINE_FAST_SETTINGS := $(ENGINE_LP_SETTINGS) flow/csu_engine/fast.tcl
TOP_FAST_SETTINGS := $(TOP_COMPACT_SETTINGS) flow/balaton_csu/fast.tcl

# The functional period in ps. The constraints read it from the
# environment (CSU_PERIOD_PS); the flow's settings files set it for every
# layout stage, and the rules below for synthesis and the checks.
FAST_PERIOD_PS := 870

# SPEED-GRADE COPY
# The low-power copy's RTL with every patch in fast/ applied in name order.
# The design descriptions are the low-power levels' with their file lists
# replaced, so their bench runs are the locked ones, and with the clock's
# period at 0.870 ns: the sign-off command passes that period to every bench
# run, and its power check wants the workload at the signed-off period.
$(FAST)/tree.sum: $(LP)/tree.done FORCE
	$(call stamp,$(shell find $(LP_TREE)/rtl -type f 2>/dev/null | sort) $(LP_ENGINE_DESIGN) $(LP_TOP_DESIGN) \
	  $(FAST_PATCHES) scripts/lp_design.py)

$(FAST)/tree.done: $(FAST)/tree.sum
	rm -rf $(FAST_TREE)
	mkdir -p $(FAST_TREE)/designs
	cp -a $(LP_TREE)/rtl $(FAST_TREE)/
	@for patch in $(FAST_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(FAST_TREE) < $$patch || { echo "fast-tree: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/lp_design.py --design $(LP_ENGINE_DESIGN) --source $(LP_TREE)/rtl --copy $(FAST_TREE)/rtl --out $(FAST_ENGINE_DESIGN) \
	  --period-ns 0.870
	python3 scripts/lp_design.py --design $(LP_TOP_DESIGN) --source $(LP_TREE)/rtl --copy $(FAST_TREE)/rtl --out $(FAST_TOP_DESIGN) \
	  --period-ns 0.870
	cp $(FAST)/tree.sum $@

.PHONY: fast-tree
fast-tree: $(FAST)/tree.done

fast_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(FAST_ENGINE_DESIGN)"))["files"]))')
FAST_TOP_RTL := $(patsubst $(LP_TREE)/rtl/%,$(FAST_TREE)/rtl/%,$(LP_TOP_RTL))

# ENGINE
# Synthesized from the speed-grade RTL at 870 ps, with release 1.2's
# inferred clock gates. The high search effort builds at the default effort
# too and keeps the better netlist: on release 1.2's RTL it gave 24 ps of
# routed setup slack at 870 ps against 19 ps, in 0.4% less cell area
# (runs/fast.rst).
FAST_SYNTH_EFFORT := high
$(FAST_ENGINE)/synth.sum: $(FAST)/tree.done FORCE
	$(call stamp,$(fast_rtl) constraints/csu_engine_func.sdc fast/fast.mk $(SYNTH_SCRIPT) $(COMMON))

$(FAST_ENGINE)/synth.v: $(FAST_ENGINE)/synth.sum
	rm -rf $(FAST_ENGINE)/hints
	CSU_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) SYNTH_GATE_BITS=$(LP_GATE_BITS) SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" \
	  SYNTH_TOP=csu_engine SYNTH_OUT=$(FAST_ENGINE) SYNTH_FILES="$(fast_rtl)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(FAST_ENGINE)/synth.log 2>&1

$(eval $(call engine_layout,$(FAST_ENGINE),$(ENGINE_FAST_SETTINGS),csu_engine_fast,flow/csu_engine/pins_1.1.csv))

# TOP
# The top's RTL in the speed-grade copy (release 1.2's, unpatched), at 870 ps.
$(FAST_TOP)/synth.sum: $(FAST)/tree.done FORCE
	$(call stamp,$(FAST_TOP_RTL) constraints/balaton_csu_func.sdc fast/fast.mk $(SYNTH_SCRIPT) $(COMMON))

$(FAST_TOP)/synth.v: $(FAST_TOP)/synth.sum
	CSU_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_TOP=balaton_csu SYNTH_OUT=$(FAST_TOP) SYNTH_FILES="$(FAST_TOP_RTL)" \
	  SYNTH_BLACKBOXES="csu_engine" SYNTH_KEEP="$(TOP_UNITS)" SYNTH_SDC=constraints/balaton_csu_func.sdc \
	  $(SYNTH_RUN) > $(FAST_TOP)/synth.log 2>&1

$(eval $(call top_layout,$(FAST_TOP),$(FAST_ENGINE),$(TOP_FAST_SETTINGS),balaton_csu_fast))

# UNIT SIZES
# The speed-grade engine synthesized once more with the same settings but
# its units kept as modules, so that synthesis's cell report (synth.cells)
# gives the cells and area of each unit (runs/size_bar.rst). The kept
# boundaries cost cells against the flat netlist that the layouts use, and
# the register block's exception from the inferred gates names no register
# there.
FAST_UNITS := $(FAST)/units
ENGINE_UNITS := csu_ingest csu_projection csu_correlator csu_tracker csu_solver csu_result csu_engine_regs csu_template_addr
.PHONY: csu_engine_fast-units
csu_engine_fast-units: $(FAST)/tree.done
	rm -rf $(FAST_UNITS)
	mkdir -p $(FAST_UNITS)
	CSU_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) SYNTH_GATE_BITS=$(LP_GATE_BITS) SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" \
	  SYNTH_TOP=csu_engine SYNTH_OUT=$(FAST_UNITS) SYNTH_FILES="$(fast_rtl)" SYNTH_BLACKBOXES="" SYNTH_KEEP="$(ENGINE_UNITS)" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(FAST_UNITS)/synth.log 2>&1

# EQUIVALENCE
# The routed engine against the speed-grade RTL, with the synthesis's hints
# for its inferred gates.
.PHONY: csu_engine_fast-equiv
csu_engine_fast-equiv: $(FAST_ENGINE)/final.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(fast_rtl)" EQUIV_NETLIST=$(FAST_ENGINE)/final.v \
	  EQUIV_BASE=$(FAST_ENGINE) EQUIV_NAME=equiv_final $(EQUIV_RUN) > $(FAST_ENGINE)/equiv_final.log 2>&1; \
	  status=$$?; tail -n 3 $(FAST_ENGINE)/equiv_final.log; exit $$status

# PROJECT CHECKS
# Release 1.2's checks on the speed-grade layouts.
.PHONY: csu_engine_fast-checks balaton_csu_fast-checks csu_engine_fast-pins
csu_engine_fast-checks: export CHECK_UTILIZATION = 62.0
csu_engine_fast-checks: $(FAST_ENGINE)/final.odb
	$(call run_checks,$(FAST_ENGINE),utilization keepouts vt_mix layers macros chains clock_gates,final)

balaton_csu_fast-checks: export CHECK_UTILIZATION = 60.0
balaton_csu_fast-checks: $(FAST_TOP)/final.odb
	$(call run_checks,$(FAST_TOP),utilization channels keepouts vt_mix layers macros chains,final)

csu_engine_fast-pins: $(FAST_ENGINE)/views/csu_engine.lef
	@python3 scripts/pin_table.py --lef $< --macro csu_engine --check flow/csu_engine/pins_1.1.csv \
	  > $(FAST_ENGINE)/check_pins.log 2>&1; status=$$?; grep -h "^FAIL\|^PINS" $(FAST_ENGINE)/check_pins.log; exit $$status

# ENGINE POWER AT THE TOP
.PHONY: balaton_csu_fast-engine-power
balaton_csu_fast-engine-power: | csu_engine_fast-signoff
	python3 scripts/check_engine_power.py --engine-run $(BUILD)/signoff/csu_engine_fast.full \
	  --top-config signoff/balaton_csu_fast.toml --macro csu_engine

# POWER BY CLASS
.PHONY: csu_engine_fast-power balaton_csu_fast-power
csu_engine_fast-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/csu_engine_fast.full --netlist $(FAST_ENGINE)/final.v \
	  --json $(FAST_ENGINE)/power_breakdown.json

balaton_csu_fast-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/balaton_csu_fast.full --netlist $(FAST_TOP)/final.v \
	  --json $(FAST_TOP)/power_breakdown.json

# TIMING SURVEYS
# Setup at SS and hold at FF of a routed level at a period
# (scripts/timing_survey.tcl), into the level's folder: $(1) level, $(2)
# build folder, $(3) settings, $(4) period in ps. With $(5) set, the step
# fails where a hold buffer keeps less than 30 ps of setup slack at SS.
define timing_survey
@for corner in SS FF; do \
  CSU_PERIOD_PS=$(4) SURVEY_CORNER=$$corner SURVEY_LEVEL=$(1) SURVEY_OUT=$(2)/survey_$$corner.txt \
    FLOW_BUILD=$(2) FLOW_SETTINGS="$(3)" $(PNR_RUN) scripts/timing_survey.tcl > $(2)/survey_$$corner.log 2>&1 \
    || { tail -n 3 $(2)/survey_$$corner.log; exit 1; }; \
done
@grep -h "^endpoints\|^hold_rule\|^HOLD RULE" $(2)/survey_SS.txt
$(if $(5),@grep -q "^HOLD RULE PASS" $(2)/survey_SS.txt)
endef

.PHONY: csu_engine_fast-survey balaton_csu_fast-survey
csu_engine_fast-survey: $(FAST_ENGINE)/final.odb
	$(call timing_survey,csu_engine,$(FAST_ENGINE),$(ENGINE_FAST_SETTINGS),$(FAST_PERIOD_PS),check)

balaton_csu_fast-survey: $(FAST_TOP)/final.odb
	$(call timing_survey,balaton_csu,$(FAST_TOP),$(TOP_FAST_SETTINGS),$(FAST_PERIOD_PS),check)

# Release 1.2's routed levels timed at 870 ps: the figures before the speed
# grade, in release 1.2's folders.
.PHONY: fast-survey-before
fast-survey-before: $(LP_ENGINE)/final.odb $(LP_TOP)/final.odb
	$(call timing_survey,csu_engine,$(LP_ENGINE),$(ENGINE_LP_SETTINGS),$(FAST_PERIOD_PS))
	$(call timing_survey,balaton_csu,$(LP_TOP),$(TOP_LP_SETTINGS),$(FAST_PERIOD_PS))

# LAYOUT SIMULATIONS AND FLAT TIMING
# Release 1.1's checks on the speed-grade layouts, at 870 ps.
$(eval $(call layout_checks,fast,FAST,$(FAST_ENGINE),$(FAST_TOP),$(BUILD)/checks_fast))
$(FAST_LAYOUT_CHECKS): export CSU_PERIOD_PS = $(FAST_PERIOD_PS)
.PHONY: xcheck-fast

# Four-state run on the speed-grade RTL
xcheck-fast: $(FAST)/tree.done
	@mkdir -p $(FAST_CHECK_DIR)
	@$(SIM_RUN) $(FAST_TOP_RTL) $(ECO_TREE)/tb/models/*.sv $(ECO_TREE)/tb/xcheck_tb.sv --top xcheck_tb \
	  > $(FAST_CHECK_DIR)/xcheck_rtl.log 2>&1; $(call check_log,$(FAST_CHECK_DIR)/xcheck_rtl.log,XCHECK)

# PROOFS
# The patched tree's proofs on the speed-grade RTL.
.PHONY: proofs-fast
proofs-fast: $(FAST)/tree.done
	rm -rf $(FAST)/proofs_tree
	mkdir -p $(FAST)/proofs_tree
	cp -a $(ECO_TREE)/proofs $(ECO_TREE)/tb $(FAST_TREE)/rtl $(FAST)/proofs_tree/
	$(call run_proofs,$(FAST)/proofs_tree)

# SIGN-OFF
# The whole runs of both levels under the release bars (SIGNOFF_BARS), the
# top's after the engine's and after the check of the engine power that its
# configuration gives.
.PHONY: csu_engine_fast-signoff balaton_csu_fast-signoff signoff-fast
ENGINE_FAST_WHOLE_RUN = signoff run signoff/csu_engine_fast.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/csu_engine_fast.full
TOP_FAST_WHOLE_RUN = signoff run signoff/balaton_csu_fast.toml -j $(TOP_COMPACT_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/balaton_csu_fast.full

csu_engine_fast-signoff: $(FAST_ENGINE)/final.gds $(FAST_ENGINE)/views/csu_engine.lef $(FAST)/tree.done
	$(ENGINE_FAST_WHOLE_RUN)

balaton_csu_fast-signoff: $(FAST_TOP)/final.gds $(FAST)/tree.done | csu_engine_fast-signoff balaton_csu_fast-engine-power
	$(TOP_FAST_WHOLE_RUN)

# Release 1.3: the speed-grade levels from the committed files to their
# whole runs, with the project's own checks of their layouts.
FAST_SIGNOFF := csu_engine_fast-signoff balaton_csu_fast-signoff balaton_csu_fast-engine-power csu_engine_fast-equiv \
  csu_engine_fast-checks balaton_csu_fast-checks csu_engine_fast-pins csu_engine_fast-survey balaton_csu_fast-survey \
  proofs-fast xcheck-fast $(FAST_LAYOUT_CHECKS)
signoff-fast: $(FAST_SIGNOFF)

# PICTURES
.PHONY: csu_engine_fast-picture balaton_csu_fast-picture
csu_engine_fast-picture: $(FAST_ENGINE)/place.odb $(FAST_ENGINE)/final.odb
	PICTURE_DEF=$(FAST_ENGINE)/place.def PICTURE_PNG=$(FAST_ENGINE)/place.png $(PICTURE) > $(FAST_ENGINE)/picture.log 2>&1
	PICTURE_RESOLUTION=0.32 PICTURE_DEF=$(FAST_ENGINE)/final.def PICTURE_PNG=$(FAST_ENGINE)/final.png $(PICTURE) \
	  >> $(FAST_ENGINE)/picture.log 2>&1

balaton_csu_fast-picture: $(FAST_TOP)/final.odb
	PICTURE_RESOLUTION=0.8 PICTURE_LEFS=$(FAST_ENGINE)/views/csu_engine.lef PICTURE_DEF=$(FAST_TOP)/final.def \
	  PICTURE_PNG=$(FAST_TOP)/final.png $(PICTURE) > $(FAST_TOP)/picture.log 2>&1

# CONTINUOUS INTEGRATION
# The speed-grade RTL's bench runs, coverage and mutants.
.PHONY: ci-function-engine-fast
ci-function-engine-fast: $(FAST)/tree.done
	signoff run signoff/csu_engine_fast.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/csu_engine_fast.function
