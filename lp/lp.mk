# RELEASE 1.2: LOW-POWER DERIVATIVE
# The released function with clock gates in the SRAM wrappers (the patches in
# lp/, applied to a copy of the patched RTL that eco/eco.mk builds) and
# clock gates inferred by synthesis on register banks, laid out on release
# 1.1's outline and pins. Included after compact.mk, whose settings it
# builds on.
LP := $(BUILD)/lp
LP_TREE := $(LP)/tree
LP_ENGINE := $(LP)/csu_engine
LP_TOP := $(LP)/balaton_csu
LP_PATCHES ?= $(sort $(wildcard lp/*.patch))
LP_ENGINE_DESIGN := $(LP_TREE)/designs/csu_engine_lp.json
LP_TOP_DESIGN := $(LP_TREE)/designs/balaton_csu_lp.json
ENGINE_LP_SETTINGS := $(ENGINE_COMPACT_SETTINGS) flow/csu_engine/lp.tcl
TOP_LP_SETTINGS := $(TOP_COMPACT_SETTINGS) flow/balaton_csu/lp.tcl

# Register banks that share an enable of at least this many bits get an
# inferred clock gate. Smaller banks give the gate too little load for a
# tree, and ten flops on an ICGx1 miss the slew limit. The thresholds in
# u_regs get none: they lie behind the registers' own gate, which opens on
# configuration writes alone.
LP_GATE_BITS := 32
LP_GATE_EXCEPT := u_regs.*

# LOW-POWER COPY
# The patched copy's RTL is copied and every patch in lp/ is applied in name
# order. The design descriptions of the low-power levels are the ECO'd
# levels' with their file lists moved into the copy, so their bench runs are
# the locked ones.
$(LP)/tree.sum: $(ECO)/tree.done FORCE
	$(call stamp,$(shell find $(ECO_TREE)/rtl -type f 2>/dev/null | sort) $(ECO_DESIGN) designs/balaton_csu_eco.json \
	  $(LP_PATCHES) scripts/lp_design.py)

$(LP)/tree.done: $(LP)/tree.sum
	rm -rf $(LP_TREE)
	mkdir -p $(LP_TREE)/designs
	cp -a $(ECO_TREE)/rtl $(LP_TREE)/
	@for patch in $(LP_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(LP_TREE) < $$patch || { echo "lp-tree: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/lp_design.py --design $(ECO_DESIGN) --source $(ECO_TREE)/rtl --copy $(LP_TREE)/rtl --out $(LP_ENGINE_DESIGN)
	python3 scripts/lp_design.py --design designs/balaton_csu_eco.json --source $(ECO_TREE)/rtl --copy $(LP_TREE)/rtl \
	  --out $(LP_TOP_DESIGN)
	cp $(LP)/tree.sum $@

.PHONY: lp-tree
lp-tree: $(LP)/tree.done

lp_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(LP_ENGINE_DESIGN)"))["files"]))')
LP_TOP_RTL := $(patsubst $(ECO_TREE)/rtl/%,$(LP_TREE)/rtl/%,$(ECO_TOP_RTL))

# ENGINE
# Synthesized from the low-power RTL with the frozen engine's script and
# constraints, with inferred clock gates.
$(LP_ENGINE)/synth.sum: $(LP)/tree.done FORCE
	$(call stamp,$(lp_rtl) constraints/csu_engine_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(LP_ENGINE)/synth.v: $(LP_ENGINE)/synth.sum
	rm -rf $(LP_ENGINE)/hints
	SYNTH_GATE_BITS=$(LP_GATE_BITS) SYNTH_GATE_EXCEPT="$(LP_GATE_EXCEPT)" SYNTH_TOP=csu_engine SYNTH_OUT=$(LP_ENGINE) SYNTH_FILES="$(lp_rtl)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(LP_ENGINE)/synth.log 2>&1

$(eval $(call engine_layout,$(LP_ENGINE),$(ENGINE_LP_SETTINGS),csu_engine_lp,flow/csu_engine/pins_1.1.csv))

# TOP
# The top's RTL in the low-power copy, with the frozen top's script, settings
# and constraints. Its own registers are not gated in this release.
$(LP_TOP)/synth.sum: $(LP)/tree.done FORCE
	$(call stamp,$(LP_TOP_RTL) constraints/balaton_csu_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(LP_TOP)/synth.v: $(LP_TOP)/synth.sum
	SYNTH_TOP=balaton_csu SYNTH_OUT=$(LP_TOP) SYNTH_FILES="$(LP_TOP_RTL)" SYNTH_BLACKBOXES="csu_engine" \
	  SYNTH_KEEP="$(TOP_UNITS)" SYNTH_SDC=constraints/balaton_csu_func.sdc $(SYNTH_RUN) > $(LP_TOP)/synth.log 2>&1

$(eval $(call top_layout,$(LP_TOP),$(LP_ENGINE),$(TOP_LP_SETTINGS),balaton_csu_lp))

# EQUIVALENCE
# The routed engine against the low-power RTL, with the synthesis's hints
# for its inferred gates.
.PHONY: csu_engine_lp-equiv
csu_engine_lp-equiv: $(LP_ENGINE)/final.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(lp_rtl)" EQUIV_NETLIST=$(LP_ENGINE)/final.v \
	  EQUIV_BASE=$(LP_ENGINE) EQUIV_NAME=equiv_final $(EQUIV_RUN) > $(LP_ENGINE)/equiv_final.log 2>&1; \
	  status=$$?; tail -n 3 $(LP_ENGINE)/equiv_final.log; exit $$status

# PROJECT CHECKS
# Release 1.1's checks, and two of this release: every SRAM clocked through
# its own wrapper's gate, and the engine's pins equal to release 1.1's.
.PHONY: csu_engine_lp-checks balaton_csu_lp-checks csu_engine_lp-pins csu_engine_lp-pin-table
csu_engine_lp-checks: export CHECK_UTILIZATION = 62.0
csu_engine_lp-checks: $(LP_ENGINE)/final.odb
	$(call run_checks,$(LP_ENGINE),utilization keepouts vt_mix layers macros chains clock_gates,final)

balaton_csu_lp-checks: export CHECK_UTILIZATION = 60.0
balaton_csu_lp-checks: $(LP_TOP)/final.odb
	$(call run_checks,$(LP_TOP),utilization channels keepouts vt_mix layers macros chains,final)

csu_engine_lp-pins: $(LP_ENGINE)/views/csu_engine.lef
	@python3 scripts/pin_table.py --lef $< --macro csu_engine --check flow/csu_engine/pins_1.1.csv \
	  > $(LP_ENGINE)/check_pins.log 2>&1; status=$$?; grep -h "^FAIL\|^PINS" $(LP_ENGINE)/check_pins.log; exit $$status

# The table of release 1.1's engine pins, written again from a build of
# release 1.1 (make signoff-1.1 or csu_engine_compact-views).
csu_engine_lp-pin-table: $(COMPACT_ENGINE)/views/csu_engine.lef
	python3 scripts/pin_table.py --lef $< --macro csu_engine --write flow/csu_engine/pins_1.1.csv

# ENGINE POWER AT THE TOP
# The top's configuration gives each engine the power that the engine's own
# whole run measured in the same build; this step fails where they differ.
.PHONY: balaton_csu_lp-engine-power
balaton_csu_lp-engine-power: | csu_engine_lp-signoff
	python3 scripts/check_engine_power.py --engine-run $(BUILD)/signoff/csu_engine_lp.full \
	  --top-config signoff/balaton_csu_lp.toml --macro csu_engine

# POWER BY CLASS
.PHONY: csu_engine_lp-power balaton_csu_lp-power
csu_engine_lp-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/csu_engine_lp.full --netlist $(LP_ENGINE)/final.v \
	  --json $(LP_ENGINE)/power_breakdown.json

balaton_csu_lp-power:
	python3 scripts/power_breakdown.py --run $(BUILD)/signoff/balaton_csu_lp.full --netlist $(LP_TOP)/final.v \
	  --json $(LP_TOP)/power_breakdown.json

# LAYOUT SIMULATIONS AND FLAT TIMING
# Release 1.1's checks (compact.mk) on the low-power layouts, in a folder of
# their own.
$(eval $(call layout_checks,lp,LP,$(LP_ENGINE),$(LP_TOP),$(BUILD)/checks_lp))
.PHONY: xcheck-lp

# Four-state run on the low-power RTL
xcheck-lp: $(LP)/tree.done
	@mkdir -p $(LP_CHECK_DIR)
	@$(SIM_RUN) $(LP_TOP_RTL) $(ECO_TREE)/tb/models/*.sv $(ECO_TREE)/tb/xcheck_tb.sv --top xcheck_tb \
	  > $(LP_CHECK_DIR)/xcheck_rtl.log 2>&1; $(call check_log,$(LP_CHECK_DIR)/xcheck_rtl.log,XCHECK)

# PROOFS
# The patched tree's proofs on the low-power RTL, in a folder that holds
# them, the bench's models and the low-power copy's RTL.
.PHONY: proofs-lp
proofs-lp: $(LP)/tree.done
	rm -rf $(LP)/proofs_tree
	mkdir -p $(LP)/proofs_tree
	cp -a $(ECO_TREE)/proofs $(ECO_TREE)/tb $(LP_TREE)/rtl $(LP)/proofs_tree/
	$(call run_proofs,$(LP)/proofs_tree)

# SIGN-OFF
# The whole runs of both levels under the release bars (SIGNOFF_BARS), the
# top's after the engine's and after the check of the engine power that its
# configuration gives.
.PHONY: csu_engine_lp-signoff balaton_csu_lp-signoff signoff-lp
ENGINE_LP_WHOLE_RUN = signoff run signoff/csu_engine_lp.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/csu_engine_lp.full
TOP_LP_WHOLE_RUN = signoff run signoff/balaton_csu_lp.toml -j $(TOP_COMPACT_CORES) $(SIGNOFF_BARS) \
  --out $(BUILD)/signoff/balaton_csu_lp.full

csu_engine_lp-signoff: $(LP_ENGINE)/final.gds $(LP_ENGINE)/views/csu_engine.lef $(LP)/tree.done
	$(ENGINE_LP_WHOLE_RUN)

balaton_csu_lp-signoff: $(LP_TOP)/final.gds $(LP)/tree.done | csu_engine_lp-signoff balaton_csu_lp-engine-power
	$(TOP_LP_WHOLE_RUN)

# Release 1.2: the low-power levels from the committed files to their whole
# runs, with the project's own checks of their layouts.
LP_SIGNOFF := csu_engine_lp-signoff balaton_csu_lp-signoff balaton_csu_lp-engine-power csu_engine_lp-equiv \
  csu_engine_lp-checks balaton_csu_lp-checks csu_engine_lp-pins proofs-lp xcheck-lp $(LP_LAYOUT_CHECKS)
signoff-lp: $(LP_SIGNOFF)

# PICTURES
.PHONY: csu_engine_lp-picture balaton_csu_lp-picture
csu_engine_lp-picture: $(LP_ENGINE)/place.odb $(LP_ENGINE)/final.odb
	PICTURE_DEF=$(LP_ENGINE)/place.def PICTURE_PNG=$(LP_ENGINE)/place.png $(PICTURE) > $(LP_ENGINE)/picture.log 2>&1
	PICTURE_RESOLUTION=0.32 PICTURE_DEF=$(LP_ENGINE)/final.def PICTURE_PNG=$(LP_ENGINE)/final.png $(PICTURE) \
	  >> $(LP_ENGINE)/picture.log 2>&1

balaton_csu_lp-picture: $(LP_TOP)/final.odb
	PICTURE_RESOLUTION=0.8 PICTURE_LEFS=$(LP_ENGINE)/views/csu_engine.lef PICTURE_DEF=$(LP_TOP)/final.def \
	  PICTURE_PNG=$(LP_TOP)/final.png $(PICTURE) > $(LP_TOP)/picture.log 2>&1

# CONTINUOUS INTEGRATION
# The low-power RTL's bench runs, coverage and mutants.
.PHONY: ci-function-engine-lp
ci-function-engine-lp: $(LP)/tree.done
	signoff run signoff/csu_engine_lp.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/csu_engine_lp.function
