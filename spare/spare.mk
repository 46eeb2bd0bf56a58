# RELEASE 1.4: ECO-READY BASE
# Release 1.3's netlists laid out again with groups of spare cells placed
# and fixed before the rest (specification, section "ECO-ready base and raw
# readout"), on release 1.3's outline, pins and clocking. Included after
# fast/fast.mk, whose settings it builds on.
SPARE := $(BUILD)/spare
SPARE_ENGINE := $(SPARE)/csu_engine
SPARE_TOP := $(SPARE)/balaton_csu
ENGINE_SPARE_SETTINGS := $(ENGINE_FAST_SETTINGS) flow/csu_engine/spare.tcl
TOP_SPARE_SETTINGS := $(TOP_FAST_SETTINGS) flow/balaton_csu/spare.tcl
SPARE_SCRIPTS := flow/common/spares.tcl

# NETLISTS
# Release 1.3's synthesized netlists, byte for byte, with the engine's
# synthesis hints for the equivalence check.
$(SPARE_ENGINE)/synth.v: $(FAST_ENGINE)/synth.v
	@mkdir -p $(dir $@)
	rm -rf $(SPARE_ENGINE)/hints
	cp -a $(FAST_ENGINE)/hints $(SPARE_ENGINE)/hints
	cp $< $@

$(SPARE_TOP)/synth.v: $(FAST_TOP)/synth.v
	@mkdir -p $(dir $@)
	cp $< $@

# ENGINE
# The spare groups join the grid's database before placement: the power
# grid stage is followed by the spare stage, which writes the same stage.
$(eval $(call engine_layout,$(SPARE_ENGINE),$(ENGINE_SPARE_SETTINGS),csu_engine_spare,flow/csu_engine/pins_1.1.csv flow/csu_engine/spares.tcl $(SPARE_SCRIPTS)))

$(SPARE_ENGINE)/pdn.odb: $(SPARE_ENGINE)/pdn.sum
	FLOW_BUILD=$(SPARE_ENGINE) FLOW_SETTINGS="$(ENGINE_SPARE_SETTINGS)" $(PNR_RUN) flow/csu_engine/pdn.tcl > $(SPARE_ENGINE)/pdn.log 2>&1
	FLOW_BUILD=$(SPARE_ENGINE) FLOW_SETTINGS="$(ENGINE_SPARE_SETTINGS)" $(PNR_RUN) flow/csu_engine/spares.tcl \
	  > $(SPARE_ENGINE)/spares.log 2>&1

# TOP
$(eval $(call top_layout,$(SPARE_TOP),$(SPARE_ENGINE),$(TOP_SPARE_SETTINGS),balaton_csu_spare))

$(SPARE_TOP)/spares.sum: FORCE
	$(call stamp,flow/balaton_csu/spares.tcl $(SPARE_SCRIPTS))

$(SPARE_TOP)/pdn.odb: $(SPARE_TOP)/pdn.sum $(SPARE_TOP)/spares.sum
	FLOW_BUILD=$(SPARE_TOP) FLOW_SETTINGS="$(TOP_SPARE_SETTINGS)" $(PNR_RUN) flow/balaton_csu/pdn.tcl > $(SPARE_TOP)/pdn.log 2>&1
	FLOW_BUILD=$(SPARE_TOP) FLOW_SETTINGS="$(TOP_SPARE_SETTINGS)" $(PNR_RUN) flow/balaton_csu/spares.tcl \
	  > $(SPARE_TOP)/spares.log 2>&1

# EQUIVALENCE
# The routed base engine against release 1.3's RTL, with the synthesis's
# hints for its inferred gates.
.PHONY: csu_engine_spare-equiv
csu_engine_spare-equiv: $(SPARE_ENGINE)/final.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(fast_rtl)" EQUIV_NETLIST=$(SPARE_ENGINE)/final.v \
	  EQUIV_BASE=$(SPARE_ENGINE) EQUIV_NAME=equiv_final $(EQUIV_RUN) > $(SPARE_ENGINE)/equiv_final.log 2>&1; \
	  status=$$?; tail -n 3 $(SPARE_ENGINE)/equiv_final.log; exit $$status

# PROJECT CHECKS
# Release 1.3's checks on the base layouts, and the spare cells: every spare
# keeps its master, place and tie from the spare stage to the routed base.
.PHONY: csu_engine_spare-checks balaton_csu_spare-checks csu_engine_spare-pins
.PHONY: csu_engine_spare-spares balaton_csu_spare-spares
# Utilization counts the spares too, from the grid stage that places them.
define spare_utilization
@CHECK_DB=$(1)/pdn.odb $(PNR_RUN) scripts/check_utilization.tcl > $(1)/check_utilization.log 2>&1; status=$$?; \
  grep -h "^FAIL\|^CHECK" $(1)/check_utilization.log; exit $$status
endef

csu_engine_spare-checks: export CHECK_UTILIZATION = 62.0
csu_engine_spare-checks: $(SPARE_ENGINE)/final.odb
	$(call spare_utilization,$(SPARE_ENGINE))
	$(call run_checks,$(SPARE_ENGINE),keepouts vt_mix layers macros chains clock_gates,final)

# The spares add 11.4 um2 to the west fence and 22.9 um2 to the east one, so
# the fences' figure is 61% (outline note, section "Release 1.4: spare
# cells").
balaton_csu_spare-checks: export CHECK_UTILIZATION = 61.0
balaton_csu_spare-checks: $(SPARE_TOP)/final.odb
	$(call spare_utilization,$(SPARE_TOP))
	$(call run_checks,$(SPARE_TOP),channels keepouts vt_mix layers macros chains,final)

csu_engine_spare-pins: $(SPARE_ENGINE)/views/csu_engine.lef
	@python3 scripts/pin_table.py --lef $< --macro csu_engine --check flow/csu_engine/pins_1.1.csv \
	  > $(SPARE_ENGINE)/check_pins.log 2>&1; status=$$?; grep -h "^FAIL\|^PINS" $(SPARE_ENGINE)/check_pins.log; exit $$status

# Area and coverage of the spares, against the standard-cell area of the
# routed level that sign-off measured
define spare_checks
@python3 scripts/check_spares.py --start $(1)/pdn.def --final $(1)/final.def --ties
@python3 scripts/spare_report.py --def $(1)/final.def --files $(1)/final.files $(2) > $(1)/spares.txt
@cat $(1)/spares.txt
endef

csu_engine_spare-spares: $(SPARE_ENGINE)/final.odb
	$(call spare_checks,$(SPARE_ENGINE),--cell-area 7371.17)

balaton_csu_spare-spares: $(SPARE_TOP)/final.odb
	$(call spare_checks,$(SPARE_TOP),--cell-area 2815.0)

# ENGINE POWER AT THE TOP
.PHONY: balaton_csu_spare-engine-power
balaton_csu_spare-engine-power: | csu_engine_spare-signoff
	python3 scripts/check_engine_power.py --engine-run $(BUILD)/signoff/csu_engine_spare.full \
	  --top-config signoff/balaton_csu_spare.toml --macro csu_engine

# POWER BY CLASS
.PHONY: csu_engine_spare-power balaton_csu_spare-power
csu_engine_spare-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/csu_engine_spare.full --netlist $(SPARE_ENGINE)/final.v \
	  --json $(SPARE_ENGINE)/power_breakdown.json

balaton_csu_spare-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/balaton_csu_spare.full --netlist $(SPARE_TOP)/final.v \
	  --json $(SPARE_TOP)/power_breakdown.json

# TIMING SURVEYS
.PHONY: csu_engine_spare-survey balaton_csu_spare-survey
csu_engine_spare-survey: $(SPARE_ENGINE)/final.odb
	$(call timing_survey,csu_engine,$(SPARE_ENGINE),$(ENGINE_SPARE_SETTINGS),$(FAST_PERIOD_PS),check)

balaton_csu_spare-survey: $(SPARE_TOP)/final.odb
	$(call timing_survey,balaton_csu,$(SPARE_TOP),$(TOP_SPARE_SETTINGS),$(FAST_PERIOD_PS),check)

# LAYOUT SIMULATIONS AND FLAT TIMING
# Release 1.1's checks on the base layouts, at 870 ps: the four-state run,
# the scan shift through every chain with the spare flops in them, flat
# timing and clock slew.
$(eval $(call layout_checks,spare,SPARE,$(SPARE_ENGINE),$(SPARE_TOP),$(BUILD)/checks_spare))
$(SPARE_LAYOUT_CHECKS): export CSU_PERIOD_PS = $(FAST_PERIOD_PS)

# SIGN-OFF
.PHONY: csu_engine_spare-signoff balaton_csu_spare-signoff signoff-spare
ENGINE_SPARE_WHOLE_RUN = signoff run signoff/csu_engine_spare.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/csu_engine_spare.full
TOP_SPARE_WHOLE_RUN = signoff run signoff/balaton_csu_spare.toml -j $(TOP_COMPACT_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/balaton_csu_spare.full

csu_engine_spare-signoff: $(SPARE_ENGINE)/final.gds $(SPARE_ENGINE)/views/csu_engine.lef $(FAST)/tree.done
	$(ENGINE_SPARE_WHOLE_RUN)

balaton_csu_spare-signoff: $(SPARE_TOP)/final.gds $(FAST)/tree.done | csu_engine_spare-signoff balaton_csu_spare-engine-power
	$(TOP_SPARE_WHOLE_RUN)

# The base of release 1.4: both levels from the committed files to their
# whole runs, with release 1.3's project checks and the spare checks. The
# RTL is release 1.3's, so its four-state run and proofs are release 1.3's.
SPARE_SIGNOFF := csu_engine_spare-signoff balaton_csu_spare-signoff balaton_csu_spare-engine-power csu_engine_spare-equiv \
  csu_engine_spare-checks balaton_csu_spare-checks csu_engine_spare-pins csu_engine_spare-spares balaton_csu_spare-spares \
  csu_engine_spare-survey balaton_csu_spare-survey proofs-fast xcheck-fast $(SPARE_LAYOUT_CHECKS)
signoff-spare: $(SPARE_SIGNOFF)

# PICTURES
.PHONY: csu_engine_spare-picture balaton_csu_spare-picture
csu_engine_spare-picture: $(SPARE_ENGINE)/final.odb
	PICTURE_RESOLUTION=0.32 PICTURE_DEF=$(SPARE_ENGINE)/final.def PICTURE_PNG=$(SPARE_ENGINE)/final.png $(PICTURE) \
	  > $(SPARE_ENGINE)/picture.log 2>&1

balaton_csu_spare-picture: $(SPARE_TOP)/final.odb
	PICTURE_RESOLUTION=0.8 PICTURE_LEFS=$(SPARE_ENGINE)/views/csu_engine.lef PICTURE_DEF=$(SPARE_TOP)/final.def \
	  PICTURE_PNG=$(SPARE_TOP)/final.png $(PICTURE) > $(SPARE_TOP)/picture.log 2>&1
