# RELEASE 1.4: RAW READOUT BY A METAL-ONLY ECO
# Bit 17 of the control word, as a change of metal and vias alone on the
# routed ECO-ready base of spare/spare.mk (specification, section "ECO-ready
# base and raw readout"). Included after spare/spare.mk.
READOUT := $(BUILD)/readout
READOUT_TREE := $(READOUT)/tree
READOUT_ENGINE := $(READOUT)/csu_engine
READOUT_TOP := $(READOUT)/balaton_csu
READOUT_SYNTH := $(READOUT)/synth
READOUT_RTL_PATCH := readout/0001-engine-raw-readout.patch
READOUT_CASES_PATCH := readout/0002-model-and-cases.patch
READOUT_PROOF_PATCH := readout/0003-readout-reset-proof.patch
READOUT_ENGINE_DESIGN := $(READOUT_TREE)/designs/csu_engine_metal_eco.json
READOUT_TOP_DESIGN := $(READOUT_TREE)/designs/balaton_csu_metal_eco.json
READOUT_EDITS := readout/edits.tcl

# PATCHED COPY
# The speed-grade RTL with the RTL patch, and the patched bench, model,
# cases and proofs of eco/ with the model-and-cases patch and the proof of
# the readout register's reset. The design descriptions are
# the speed-grade levels' with both moved into the copy and the readout case
# played after the saturation case in one bench run.
$(READOUT)/tree.sum: $(FAST)/tree.done FORCE
	$(call stamp,$(shell find $(FAST_TREE)/rtl $(addprefix $(ECO_TREE)/,model tests tb proofs) -type f -not -name '*.pyc' 2>/dev/null | sort) \
	  $(FAST_ENGINE_DESIGN) $(FAST_TOP_DESIGN) $(READOUT_RTL_PATCH) $(READOUT_CASES_PATCH) $(READOUT_PROOF_PATCH) scripts/derived_design.py)

$(READOUT)/tree.done: $(READOUT)/tree.sum
	rm -rf $(READOUT_TREE)
	mkdir -p $(READOUT_TREE)/designs
	cp -a $(FAST_TREE)/rtl $(addprefix $(ECO_TREE)/,model tests tb proofs) $(READOUT_TREE)/
	find $(READOUT_TREE) -name '*.pyc' -delete
	@for patch in $(READOUT_RTL_PATCH) $(READOUT_CASES_PATCH) $(READOUT_PROOF_PATCH); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(READOUT_TREE) < $$patch || { echo "readout-tree: $$patch does not apply"; exit 1; }; \
	done
	for level in csu_engine balaton_csu; do \
	  python3 scripts/derived_design.py --design $(FAST_TREE)/designs/$${level}_fast.json \
	    --move $(FAST_TREE)/rtl=$(READOUT_TREE)/rtl --move $(ECO_TREE)=$(READOUT_TREE) --chain saturation=readout \
	    --out $(READOUT_TREE)/designs/$${level}_metal_eco.json || exit 1; \
	done
	cp $(READOUT)/tree.sum $@

.PHONY: readout-tree
readout-tree: $(READOUT)/tree.done

readout_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(READOUT_ENGINE_DESIGN)"))["files"]))')

# SYNTHESIS OF THE PATCHED RTL
# The reference of the equivalence checks, with the speed grade's settings.
# No layout is built from it.
$(READOUT_SYNTH)/synth.sum: $(READOUT)/tree.done FORCE
	$(call stamp,$(readout_rtl) constraints/csu_engine_func.sdc fast/fast.mk $(SYNTH_SCRIPT) $(COMMON))

$(READOUT_SYNTH)/synth.v: $(READOUT_SYNTH)/synth.sum
	rm -rf $(READOUT_SYNTH)/hints
	CSU_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_EFFORT=$(FAST_SYNTH_EFFORT) SYNTH_GATE_BITS=$(LP_GATE_BITS) SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" \
	  SYNTH_TOP=csu_engine SYNTH_OUT=$(READOUT_SYNTH) SYNTH_FILES="$(readout_rtl)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(READOUT_SYNTH)/synth.log 2>&1

# METAL-ONLY ECO
# A stage of its own on the routed base engine, with its own database.
$(READOUT_ENGINE)/final.sum: $(SPARE_ENGINE)/final.odb FORCE
	$(call stamp,$(SPARE_ENGINE)/final.odb $(READOUT_EDITS) constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl \
	  flow/csu_engine/metal_eco.tcl $(ENGINE_SPARE_SETTINGS) $(COMMON))

$(READOUT_ENGINE)/final.odb: $(READOUT_ENGINE)/final.sum
	ECO_EDITS=$(READOUT_EDITS) ECO_BUILD=$(READOUT_ENGINE) FLOW_BUILD=$(SPARE_ENGINE) FLOW_SETTINGS="$(ENGINE_SPARE_SETTINGS)" \
	  $(PNR_RUN) flow/csu_engine/metal_eco.tcl > $(READOUT_ENGINE)/eco.log 2>&1 \
	  || { grep -h "^ECO\|^Error\|ERROR" $(READOUT_ENGINE)/eco.log | tail -n 10; exit 1; }

$(READOUT_ENGINE)/gds.sum: $(READOUT_ENGINE)/final.odb FORCE
	$(call stamp,$(READOUT_ENGINE)/final.def $(READOUT_ENGINE)/final.files flow/common/stream_gds.py)

$(READOUT_ENGINE)/final.gds: $(READOUT_ENGINE)/gds.sum
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(READOUT_ENGINE)/final.files \
	  -rd def_file=$(READOUT_ENGINE)/final.def -rd top=csu_engine -rd gds_file=$(READOUT_ENGINE)/final.partial.gds -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(READOUT_ENGINE)/gds.log 2>&1
	mv $(READOUT_ENGINE)/final.partial.gds $@

# One session a corner, as for every engine.
$(READOUT_ENGINE)/views.sum: $(READOUT_ENGINE)/final.odb FORCE
	$(call stamp,$(READOUT_ENGINE)/final.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/views.tcl \
	  $(ENGINE_SPARE_SETTINGS) $(COMMON))

$(READOUT_ENGINE)/views/csu_engine.lef: $(READOUT_ENGINE)/views.sum
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_BUILD=$(READOUT_ENGINE) FLOW_SETTINGS="$(ENGINE_SPARE_SETTINGS)" $(PNR_RUN) flow/csu_engine/views.tcl \
	    > $(READOUT_ENGINE)/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: csu_engine_metal_eco csu_engine_metal_eco-views csu_engine_metal_eco-gds
csu_engine_metal_eco: $(READOUT_ENGINE)/final.odb
csu_engine_metal_eco-views: $(READOUT_ENGINE)/views/csu_engine.lef
csu_engine_metal_eco-gds: $(READOUT_ENGINE)/final.gds

# TOP
# The ECO'd block's top is the base top's routed database itself, with the
# ECO'd engines' views, and its GDS is the base top's DEF streamed with the
# ECO'd engines' GDS in place of the base engines'.
$(READOUT_TOP)/gds.sum: $(SPARE_TOP)/final.odb $(READOUT_ENGINE)/final.gds FORCE
	$(call stamp,$(SPARE_TOP)/final.def $(SPARE_TOP)/final.files $(READOUT_ENGINE)/final.gds flow/common/stream_gds.py)

$(READOUT_TOP)/final.gds: $(READOUT_TOP)/gds.sum
	sed 's|spare/csu_engine/|readout/csu_engine/|' $(SPARE_TOP)/final.files > $(READOUT_TOP)/final.files
	grep -q "readout/csu_engine/final.gds" $(READOUT_TOP)/final.files
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(READOUT_TOP)/final.files \
	  -rd def_file=$(SPARE_TOP)/final.def -rd top=balaton_csu -rd gds_file=$(READOUT_TOP)/final.partial.gds -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(READOUT_TOP)/gds.log 2>&1
	mv $(READOUT_TOP)/final.partial.gds $@

.PHONY: balaton_csu_metal_eco-gds
balaton_csu_metal_eco-gds: $(READOUT_TOP)/final.gds

# EQUIVALENCE
# The ECO netlist is proved equal to the patched RTL in two steps: the
# patched RTL's synthesized netlist against the RTL here, and the ECO
# netlist against that netlist in the sign-off command's equivalence check
# of the ECO level (files.synth). The direct proof of the ECO netlist
# against the RTL ended without an answer with the hints of either
# synthesis (runs/metal_eco.rst).
.PHONY: csu_engine_metal_eco-equiv
csu_engine_metal_eco-equiv: $(READOUT_SYNTH)/synth.v
	EQUIV_TOP=csu_engine EQUIV_FILES="$(readout_rtl)" EQUIV_NETLIST=$(READOUT_SYNTH)/synth.v \
	  EQUIV_BASE=$(READOUT_SYNTH) EQUIV_NAME=equiv_synth $(EQUIV_RUN) > $(READOUT_SYNTH)/equiv_synth.log 2>&1; \
	  status=$$?; tail -n 3 $(READOUT_SYNTH)/equiv_synth.log; exit $$status

# PROJECT CHECKS
# The base engine's checks on the ECO'd layout, its pins against release
# 1.1's table and its abstract against the base engine's, and the spares:
# every spare keeps its master and place, and the report gives those used.
.PHONY: csu_engine_metal_eco-checks csu_engine_metal_eco-pins csu_engine_metal_eco-abstract csu_engine_metal_eco-spares
csu_engine_metal_eco-checks: $(READOUT_ENGINE)/final.odb
	$(call run_checks,$(READOUT_ENGINE),keepouts vt_mix layers macros chains clock_gates,final)

csu_engine_metal_eco-pins: $(READOUT_ENGINE)/views/csu_engine.lef
	@python3 scripts/pin_table.py --lef $< --macro csu_engine --check flow/csu_engine/pins_1.1.csv \
	  > $(READOUT_ENGINE)/check_pins.log 2>&1; status=$$?; grep -h "^FAIL\|^PINS" $(READOUT_ENGINE)/check_pins.log; exit $$status

csu_engine_metal_eco-abstract: $(READOUT_ENGINE)/views/csu_engine.lef $(SPARE_ENGINE)/views/csu_engine.lef
	@cmp $(SPARE_ENGINE)/views/csu_engine.lef $(READOUT_ENGINE)/views/csu_engine.lef \
	  && echo "ABSTRACT the ECO'd engine's abstract is the base engine's, byte for byte: PASS"

csu_engine_metal_eco-spares: $(READOUT_ENGINE)/final.odb
	@python3 scripts/check_spares.py --start $(SPARE_ENGINE)/final.def --final $(READOUT_ENGINE)/final.def
	@python3 scripts/spare_report.py --def $(READOUT_ENGINE)/final.def --files $(READOUT_ENGINE)/final.files \
	  --cell-area 7371.17 > $(READOUT_ENGINE)/spares.txt
	@cat $(READOUT_ENGINE)/spares.txt

# ENGINE POWER AT THE TOP
.PHONY: balaton_csu_metal_eco-engine-power csu_engine_metal_eco-power
balaton_csu_metal_eco-engine-power: | csu_engine_metal_eco-signoff
	python3 scripts/check_engine_power.py --engine-run $(BUILD)/signoff/csu_engine_metal_eco.full \
	  --top-config signoff/balaton_csu_metal_eco.toml --macro csu_engine

csu_engine_metal_eco-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/csu_engine_metal_eco.full --netlist $(READOUT_ENGINE)/final.v \
	  --json $(READOUT_ENGINE)/power_breakdown.json

# TIMING SURVEY
.PHONY: csu_engine_metal_eco-survey
csu_engine_metal_eco-survey: $(READOUT_ENGINE)/final.odb
	$(call timing_survey,csu_engine,$(READOUT_ENGINE),$(ENGINE_SPARE_SETTINGS),$(FAST_PERIOD_PS),check)

# LAYOUT SIMULATIONS AND FLAT TIMING
# The ECO'd engines in the base top: the four-state run, the scan shift,
# flat timing and clock slew, at 870 ps.
$(eval $(call layout_checks,metal_eco,METAL_ECO,$(READOUT_ENGINE),$(SPARE_TOP),$(BUILD)/checks_metal_eco))
$(METAL_ECO_LAYOUT_CHECKS): export CSU_PERIOD_PS = $(FAST_PERIOD_PS)

# Four-state run on the patched RTL
.PHONY: xcheck-readout
xcheck-readout: $(READOUT)/tree.done
	@mkdir -p $(METAL_ECO_CHECK_DIR)
	@$(SIM_RUN) $(patsubst $(FAST_TREE)/rtl/%,$(READOUT_TREE)/rtl/%,$(FAST_TOP_RTL)) $(READOUT_TREE)/tb/models/*.sv \
	  $(READOUT_TREE)/tb/xcheck_tb.sv --top xcheck_tb > $(METAL_ECO_CHECK_DIR)/xcheck_rtl.log 2>&1; \
	  $(call check_log,$(METAL_ECO_CHECK_DIR)/xcheck_rtl.log,XCHECK)

# PROOFS
# The speed grade's proofs on the patched RTL, and the proof that the
# readout register's reset value cannot be seen (proofs/README.rst, section
# On raw readout).
.PHONY: proofs-readout
proofs-readout: PROOFS += readout_reset
proofs-readout: $(READOUT)/tree.done
	rm -rf $(READOUT)/proofs_tree
	mkdir -p $(READOUT)/proofs_tree
	cp -a $(READOUT_TREE)/proofs $(READOUT_TREE)/tb $(READOUT_TREE)/rtl $(READOUT)/proofs_tree/
	$(call run_proofs,$(READOUT)/proofs_tree)

# SIGN-OFF
.PHONY: csu_engine_metal_eco-signoff balaton_csu_metal_eco-signoff signoff-metal-eco
ENGINE_METAL_ECO_WHOLE_RUN = signoff run signoff/csu_engine_metal_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/csu_engine_metal_eco.full
TOP_METAL_ECO_WHOLE_RUN = signoff run signoff/balaton_csu_metal_eco.toml -j $(TOP_COMPACT_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/balaton_csu_metal_eco.full

csu_engine_metal_eco-signoff: $(READOUT_ENGINE)/final.gds $(READOUT_ENGINE)/views/csu_engine.lef $(READOUT_SYNTH)/synth.v \
  $(READOUT)/tree.done
	$(ENGINE_METAL_ECO_WHOLE_RUN)

balaton_csu_metal_eco-signoff: $(READOUT_TOP)/final.gds $(READOUT)/tree.done \
  | csu_engine_metal_eco-signoff balaton_csu_metal_eco-engine-power
	$(TOP_METAL_ECO_WHOLE_RUN)

METAL_ECO_SIGNOFF := csu_engine_metal_eco-signoff balaton_csu_metal_eco-signoff balaton_csu_metal_eco-engine-power \
  csu_engine_metal_eco-equiv csu_engine_metal_eco-checks csu_engine_metal_eco-pins csu_engine_metal_eco-abstract \
  csu_engine_metal_eco-spares csu_engine_metal_eco-survey proofs-readout xcheck-readout $(METAL_ECO_LAYOUT_CHECKS)
signoff-metal-eco: $(METAL_ECO_SIGNOFF)

# PICTURE
# Where the ECO landed: the SRAMs and the spares that it used.
.PHONY: csu_engine_metal_eco-picture
csu_engine_metal_eco-picture: $(READOUT_ENGINE)/final.odb
	PICTURE_RESOLUTION=0.32 PICTURE_DEF=$(READOUT_ENGINE)/final.def PICTURE_PNG=$(READOUT_ENGINE)/final.png $(PICTURE) \
	  > $(READOUT_ENGINE)/picture.log 2>&1

# CONTINUOUS INTEGRATION
# The patched RTL's bench runs, the readout case among them, coverage and
# mutants.
.PHONY: ci-function-engine-readout
ci-function-engine-readout: $(READOUT)/tree.done
	signoff run signoff/csu_engine_metal_eco.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/csu_engine_metal_eco.function

# HAND-OFF VIEWS
# The released block: the base top's routed database with the ECO'd
# engines' views, its GDS merged with their GDS, the constraints at 870 ps.
.PHONY: handoff-metal-eco handoff-metal-eco-check
handoff-metal-eco:
	$(MAKE) --no-print-directory handoff HANDOFF=$(BUILD)/handoff_metal_eco HANDOFF_TOP=$(SPARE_TOP) \
	  HANDOFF_TOP_ENGINE=$(SPARE_ENGINE) HANDOFF_ENGINE=$(READOUT_ENGINE) HANDOFF_PERIOD_PS=$(FAST_PERIOD_PS)

handoff-metal-eco-check:
	$(MAKE) --no-print-directory handoff-check HANDOFF=$(BUILD)/handoff_metal_eco HANDOFF_TOP=$(SPARE_TOP) \
	  HANDOFF_TOP_ENGINE=$(SPARE_ENGINE) HANDOFF_ENGINE=$(READOUT_ENGINE)
