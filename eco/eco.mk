# ECO
ECO := $(BUILD)/eco
ECO_TREE := $(ECO)/tree
ECO_ENGINE := $(ECO)/csu_engine
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl model tests tb designs proofs
ECO_DESIGN := $(ECO_TREE)/designs/csu_engine_eco.json

# The specification's limit on the cell area that the ECO adds, in percent
ECO_AREA_LIMIT_PCT ?= 2

.PHONY: eco-tree csu_engine-eco-synth csu_engine-eco csu_engine-eco-views
.PHONY: csu_engine-eco-equiv csu_engine-eco-area csu_engine-eco-signoff

eco-tree: $(ECO)/tree.done
csu_engine-eco-synth: $(ECO_ENGINE)/synth.v
csu_engine-eco: $(ECO_ENGINE)/final.gds
csu_engine-eco-views: $(ECO_ENGINE)/views/csu_engine.lef

# PATCHED TREE
# The frozen sources are copied and every patch in eco/ is applied to the
# copy in name order. The copy's design description names the copy's files,
# so that synthesis, the equivalence check and sign-off read the patched
# sources while the frozen tree stays as it was.
$(ECO)/tree.sum: FORCE
	$(call stamp,$(shell find $(ECO_SOURCES) -type f -not -name '*.pyc' | sort) $(ECO_PATCHES) scripts/eco_design.py)

$(ECO)/tree.done: $(ECO)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -a $(ECO_SOURCES) $(ECO_TREE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	python3 scripts/eco_design.py --tree $(ECO_TREE) --folders $(ECO_SOURCES) --out $(ECO_DESIGN)
	cp $(ECO)/tree.sum $@

# SYNTHESIS
# The same script, settings and constraints as the frozen engine.
eco_rtl = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Synthesis follows the patched RTL alone, not the rest of the copied tree.
$(ECO_ENGINE)/synth.sum: $(ECO)/tree.done FORCE
	$(call stamp,$(eco_rtl) constraints/csu_engine_func.sdc $(SYNTH_SCRIPT) $(COMMON))

$(ECO_ENGINE)/synth.v: $(ECO_ENGINE)/synth.sum
	SYNTH_TOP=csu_engine SYNTH_OUT=$(ECO_ENGINE) SYNTH_FILES="$(eco_rtl)" SYNTH_BLACKBOXES="" \
	  SYNTH_SDC=constraints/csu_engine_func.sdc $(SYNTH_RUN) > $(ECO_ENGINE)/synth.log 2>&1

# EDIT LIST
# The two synthesized netlists are compared endpoint by endpoint, and the
# changed cones become edits of the routed frozen database.
$(ECO_ENGINE)/edits.sum: $(ENGINE)/final.odb $(ECO_ENGINE)/synth.v FORCE
	$(call stamp,$(ENGINE)/synth.v $(ENGINE)/final.v $(ENGINE)/final.files $(ECO_ENGINE)/synth.v scripts/eco_edits.py)

ECO_LIBS = $(shell echo 'source flow/common/platform.tcl; puts [corner_libs $$slow_corner]' | tclsh)

$(ECO_ENGINE)/edits.tcl: $(ECO_ENGINE)/edits.sum
	python3 scripts/eco_edits.py --frozen $(ENGINE)/synth.v --patched $(ECO_ENGINE)/synth.v \
	  --routed $(ENGINE)/final.v --lefs $(ENGINE)/final.files --libs $(ECO_LIBS) --out $@ > $(ECO_ENGINE)/edits.log 2>&1 \
	  || { tail -n 5 $(ECO_ENGINE)/edits.log; rm -f $@; exit 1; }

# ROUTED ECO
# The routed frozen engine takes the edits, places and repairs only what
# they touch, and routes the changed nets.
$(ECO_ENGINE)/final.sum: $(ECO_ENGINE)/edits.tcl FORCE
	$(call stamp,$(ENGINE)/final.odb $(ECO_ENGINE)/edits.tcl constraints/csu_engine_func.sdc \
	  flow/csu_engine/setup.tcl flow/csu_engine/eco.tcl $(COMMON))

$(ECO_ENGINE)/final.odb: $(ECO_ENGINE)/final.sum
	ECO_EDITS=$(ECO_ENGINE)/edits.tcl ECO_BUILD=$(ECO_ENGINE) $(PNR_RUN) flow/csu_engine/eco.tcl > $(ECO_ENGINE)/eco.log 2>&1 \
	  || { grep -h "^ECO\|^Error\|ERROR" $(ECO_ENGINE)/eco.log | tail -n 10; exit 1; }

$(ECO_ENGINE)/gds.sum: $(ECO_ENGINE)/final.odb FORCE
	$(call stamp,$(ECO_ENGINE)/final.def $(ECO_ENGINE)/final.files flow/common/stream_gds.py)

$(ECO_ENGINE)/final.gds: $(ECO_ENGINE)/gds.sum
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(ECO_ENGINE)/final.files \
	  -rd def_file=$(ECO_ENGINE)/final.def -rd top=csu_engine -rd gds_file=$(ECO_ENGINE)/final.partial.gds -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(ECO_ENGINE)/gds.log 2>&1
	mv $(ECO_ENGINE)/final.partial.gds $@

# VIEWS
# One session a corner, as for the frozen engine.
$(ECO_ENGINE)/views.sum: $(ECO_ENGINE)/final.odb FORCE
	$(call stamp,$(ECO_ENGINE)/final.odb constraints/csu_engine_func.sdc flow/csu_engine/setup.tcl flow/csu_engine/views.tcl $(COMMON))

$(ECO_ENGINE)/views/csu_engine.lef: $(ECO_ENGINE)/views.sum
	for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner VIEW_BUILD=$(ECO_ENGINE) $(PNR_RUN) flow/csu_engine/views.tcl > $(ECO_ENGINE)/views_$$corner.log 2>&1 || exit 1; \
	done

# EQUIVALENCE
# The routed ECO netlist against the patched RTL, with the patched
# synthesis stages as hints.
csu_engine-eco-equiv: $(ECO_ENGINE)/final.odb
	EQUIV_TOP=csu_engine EQUIV_FILES="$(eco_rtl)" EQUIV_NETLIST=$(ECO_ENGINE)/final.v \
	  EQUIV_BASE=$(ECO_ENGINE) EQUIV_NAME=equiv_final $(EQUIV_RUN) > $(ECO_ENGINE)/equiv_final.log 2>&1; \
	  status=$$?; tail -n 3 $(ECO_ENGINE)/equiv_final.log; exit $$status

# CELL AREA
csu_engine-eco-area: $(ECO_ENGINE)/final.odb
	python3 scripts/check_eco_area.py --frozen $(ENGINE)/final.def --eco $(ECO_ENGINE)/final.def \
	  --lefs $(ECO_ENGINE)/final.files --limit-pct $(ECO_AREA_LIMIT_PCT)

# PROOFS
# The surviving mutants of the ECO'd engine's draw are the frozen ones, at
# the same statements of the patched RTL. The frozen proofs run on the
# patched copy, each broken copy again seen to fail; the projection gate's
# miter takes the ECO's new input and output (eco/0003).
.PHONY: proofs-eco
proofs-eco: $(ECO)/tree.done
	$(call run_proofs,$(ECO_TREE))

# PROJECT CHECKS
# The frozen engine's checks on the ECO'd layout: Vt mix, layers, macros
# and scan chains, read from the final database since the ECO has no
# placement stage of its own. Utilization reads the floorplan, which the
# ECO does not change, so the frozen engine's check stands for it.
.PHONY: csu_engine-eco-checks
csu_engine-eco-checks: $(ECO_ENGINE)/final.odb
	$(call run_checks,$(ECO_ENGINE),vt_mix layers macros chains,final)

# SIGN-OFF
# The whole run, which must not run beside another one.
csu_engine-eco-signoff: $(ECO_ENGINE)/final.gds $(ECO_ENGINE)/views/csu_engine.lef $(ECO)/tree.done
	signoff run signoff/csu_engine_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_BARS) \
	  --out $(BUILD)/signoff/csu_engine_eco.full
