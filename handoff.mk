# HAND-OFF VIEWS
# Included at the end of the Makefile, since the rules below name its
# folders and stamps.
ifndef ECO_ENGINE
$(error handoff.mk must be included after the Makefile sets BUILD, ENGINE and TOP and includes eco/eco.mk)
endif

.PHONY: handoff handoff-check balaton_csu-views

HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := SS TT FF

# Release 1.0 takes the ECO'd engine, whose views keep the frozen file
# names, in the frozen top. make handoff HANDOFF_ENGINE=build/csu_engine
# hands off the frozen design, and make handoff-compact release 1.1.
HANDOFF_TOP ?= $(TOP)
HANDOFF_TOP_ENGINE ?= $(ENGINE)
HANDOFF_ENGINE ?= $(ECO_ENGINE)
HANDOFF_ENGINE_DEF ?= $(HANDOFF_ENGINE)/final.def
HANDOFF_ENGINE_GDS ?= $(HANDOFF_ENGINE)/final.gds
HANDOFF_ENGINE_VIEWS := $(addprefix $(HANDOFF_ENGINE)/views/,csu_engine.lef csu_engine.v \
  $(foreach corner,$(VIEW_CORNERS),csu_engine_$(corner).lib csu_engine_$(corner).spef))

TOP_VIEW_FILES := $(addprefix $(HANDOFF_TOP)/views/,balaton_csu.lef balaton_csu.v \
  $(foreach corner,$(VIEW_CORNERS),balaton_csu_$(corner).lib balaton_csu_$(corner).spef))
HANDOFF_SDC := $(wildcard constraints/*.sdc)
HANDOFF_FILES := balaton_csu.gds csu_engine.gds $(notdir $(TOP_VIEW_FILES) $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_SDC)) \
  $(foreach block,balaton_csu csu_engine,$(block)_ports.csv $(block)_ports.rst) README.rst

# TOP VIEWS
# The top's timing models take the engine's models of HANDOFF_ENGINE, so
# they follow those as well as the routed top.
balaton_csu-views: $(HANDOFF_TOP)/views/balaton_csu.lef

$(HANDOFF_TOP)/views.sum: $(HANDOFF_TOP)/final.odb $(HANDOFF_ENGINE_VIEWS) FORCE
	$(call stamp,$(HANDOFF_TOP)/final.odb $(filter %.lib,$(HANDOFF_ENGINE_VIEWS)) constraints/balaton_csu_func.sdc flow/balaton_csu/views.tcl $(COMMON))

$(HANDOFF_TOP)/views/balaton_csu.lef: $(HANDOFF_TOP)/views.sum
	rm -f $@
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_ENGINE=$(HANDOFF_ENGINE) FLOW_BUILD=$(HANDOFF_TOP) $(PNR_RUN) flow/balaton_csu/views.tcl \
	    > $(HANDOFF_TOP)/views_$$corner.log 2>&1 || { rm -f $@; exit 1; }; \
	done

# The other views come with the abstract.
$(filter-out %.lef,$(TOP_VIEW_FILES)): $(HANDOFF_TOP)/views/balaton_csu.lef ;

# TOP GDS
# The routed top's GDS holds the engine that it was built with. With another
# engine its layout is merged again from the top's DEF, in place of that
# one. The stamp names the engine's files, so that a change of engine
# streams the top again.
$(HANDOFF)/gds.sum: $(HANDOFF_TOP)/final.gds $(HANDOFF_ENGINE_GDS) $(HANDOFF_ENGINE)/views/csu_engine.lef FORCE
	$(call stamp,$(HANDOFF_TOP)/final.gds $(HANDOFF_ENGINE_GDS) $(HANDOFF_ENGINE)/views/csu_engine.lef)

$(HANDOFF)/balaton_csu.gds: $(HANDOFF)/gds.sum
ifeq ($(abspath $(HANDOFF_ENGINE)),$(abspath $(HANDOFF_TOP_ENGINE)))
	cp $(HANDOFF_TOP)/final.gds $@
else
	awk -v lef=$(abspath $(HANDOFF_ENGINE)/views/csu_engine.lef) -v gds=$(abspath $(HANDOFF_ENGINE_GDS)) \
	  '$$1 == "lef" && $$2 ~ /\/csu_engine\.lef$$/ { $$2 = lef; found++ } \
	   $$1 == "gds" && $$2 ~ /\/csu_engine\/final\.gds$$/ { $$2 = gds; found++ } \
	   { print } END { exit found != 2 }' $(HANDOFF_TOP)/final.files > $(HANDOFF)/balaton_csu.files \
	  || { echo "handoff: $(HANDOFF_TOP)/final.files names no engine LEF and GDS"; exit 1; }
	klayout -zz -rd tech=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt -rd files=$(HANDOFF)/balaton_csu.files \
	  -rd def_file=$(HANDOFF_TOP)/final.def -rd top=balaton_csu -rd gds_file=$@.partial -rd black_boxes='fakeram.*' \
	  -r flow/common/stream_gds.py > $(HANDOFF)/gds.log 2>&1
	mv $@.partial $@
endif

# HAND-OFF
# Views, layout and constraints of both levels, the port budgets, and a
# README.
define HANDOFF_README
Balaton-CSU hand-off views
==========================

This folder holds the views of the routed block ``balaton_csu`` and of its
engine partition ``csu_engine``, built by ``make handoff`` from the routed
databases. The top was taken from ``$(HANDOFF_TOP)`` and the engine views
from ``$(HANDOFF_ENGINE)``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``balaton_csu.gds``
     - Layout of the block, with the engines' own layout merged in. The SRAM
       macros (``fakeram_256x64``, ``fakeram7_128x64``) have no layout in the
       PDK and are empty cells.
   * - ``balaton_csu.lef``
     - Abstract. Every layer from M1 to M9 is blocked over the whole die
       except at the pins.
   * - ``balaton_csu_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, each written in a session of its own corner from the
       functional constraints without the driving cells, with ``scan_en`` left
       free.
   * - ``balaton_csu.v``
     - Netlist of the top, with the engines as instances of ``csu_engine``.
   * - ``balaton_csu_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the top's own nets.
   * - ``csu_engine.*``
     - The same views of the engine, and its layout.
   * - ``*.sdc``
     - Constraints of each level and mode, as committed.
   * - ``*_ports.csv``, ``*_ports.rst``
     - Pins by edge and layer, supplies, and port budgets per mode, from the
       placed pins and the SDC (``scripts/port_budgets.tcl``).

The ASAP7 PDK has a single extraction rule file, so the three SPEF files of
each level hold the same parasitics. Only the cell delays differ between
corners. To time the block flat, read each engine's SPEF under its instance
(``read_spef -path u_engine0`` to ``u_engine7``).

The SDC files source the sign-off command's ``sdc.tcl`` for
``at_mean_arrival``, which counts each port delay from the mean clock arrival
at the registers. A flow without that file must give the same reference.
endef

$(HANDOFF):
	mkdir -p $@

handoff: export HANDOFF_NOTE = $(HANDOFF_README)
handoff: $(TOP_VIEW_FILES) $(HANDOFF_TOP)/final.odb $(HANDOFF)/balaton_csu.gds $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_ENGINE_GDS) | $(HANDOFF)
	cd $(HANDOFF) && rm -f $(filter-out balaton_csu.gds,$(HANDOFF_FILES))
	cp $(TOP_VIEW_FILES) $(HANDOFF_ENGINE_VIEWS) $(HANDOFF_SDC) $(HANDOFF)/
	$(if $(HANDOFF_PERIOD_PS),sed -i 's/^set csu_period 943$$/set csu_period $(HANDOFF_PERIOD_PS)/' $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_SDC))))
	cp $(HANDOFF_ENGINE_GDS) $(HANDOFF)/csu_engine.gds
	$(HANDOFF_PERIOD_ENV) BUDGET_BLOCK=balaton_csu BUDGET_DEF=$(HANDOFF_TOP)/final.def BUDGET_OUT=$(HANDOFF) tclsh scripts/port_budgets.tcl
	$(HANDOFF_PERIOD_ENV) BUDGET_BLOCK=csu_engine BUDGET_DEF=$(HANDOFF_ENGINE_DEF) BUDGET_OUT=$(HANDOFF) tclsh scripts/port_budgets.tcl
	printf '%s\n' "$$HANDOFF_NOTE" > $(HANDOFF)/README.rst
	$(HANDOFF_CHECKS)

# CHECKS
# Each file must be there and not empty, the abstracts must read back in
# the router and the Liberty files in OpenSTA. handoff-check runs them on
# the folder as it stands.
define HANDOFF_CHECKS
@failed=0; for file in $(HANDOFF_FILES); do \
  [ -s $(HANDOFF)/$$file ] || { echo "handoff: $$file is missing or empty"; failed=1; }; \
done; exit $$failed
@printf '%s\n' 'source flow/common/platform.tcl' 'read_lef $$tech_lef' \
  'foreach block {balaton_csu csu_engine} {' \
  '  read_lef $(HANDOFF)/$$block.lef' \
  '  set master [[ord::get_db] findMaster $$block]' \
  '  if {$$master eq "NULL"} { error "$$block.lef holds no $$block" }' \
  '  puts "handoff: $$block.lef [ord::dbu_to_microns [$$master getWidth]] x [ord::dbu_to_microns [$$master getHeight]] um, [llength [$$master getMTerms]] pins"' \
  '}' | $(PNR_RUN) /dev/stdin > $(HANDOFF)/lef_check.log 2>&1 \
  || { tail -n 5 $(HANDOFF)/lef_check.log; echo "handoff: the abstracts do not read back"; exit 1; }
@grep "^handoff:" $(HANDOFF)/lef_check.log
@printf '%s\n' 'foreach lib [lsort [glob $(HANDOFF)/*.lib]] {' \
  '  read_liberty $$lib' \
  '  set library [file rootname [file tail $$lib]]' \
  '  set cell [regsub {_[A-Z]+$$} $$library {}]' \
  '  set pins [get_lib_pins -quiet $$library/$$cell/*]' \
  '  if {![llength $$pins]} { error "$$lib holds no cell $$cell with pins" }' \
  '  puts "handoff: [file tail $$lib] [llength $$pins] pins"' \
  '}' | sta -no_init -no_splash -exit /dev/stdin > $(HANDOFF)/lib_check.log 2>&1 \
  || { tail -n 5 $(HANDOFF)/lib_check.log; echo "handoff: the Liberty files do not read back"; exit 1; }
@grep "^handoff:" $(HANDOFF)/lib_check.log
@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
endef

handoff-check:
	$(HANDOFF_CHECKS)

# LATER RELEASES
# Targets $(1) and $(1)-check build and read back the views of the top in
# folder $(3) with the engines of folder $(4), in folder $(2). With a
# period $(5) in ps, the constraints are copied with that period written in
# them, and the port budgets are read at it.
HANDOFF_PERIOD_PS ?=
HANDOFF_PERIOD_ENV = $(if $(HANDOFF_PERIOD_PS),CSU_PERIOD_PS=$(HANDOFF_PERIOD_PS))
define handoff_release
.PHONY: $(1) $(1)-check
$(1):
	$$(MAKE) --no-print-directory handoff HANDOFF=$(2) HANDOFF_TOP=$(3) HANDOFF_TOP_ENGINE=$(4) HANDOFF_ENGINE=$(4) \
	  HANDOFF_PERIOD_PS=$(5)

$(1)-check:
	$$(MAKE) --no-print-directory handoff-check HANDOFF=$(2) HANDOFF_TOP=$(3) HANDOFF_TOP_ENGINE=$(4) HANDOFF_ENGINE=$(4)
endef

# Release 1.1: the compact top with the compact engines
$(eval $(call handoff_release,handoff-compact,$(BUILD)/handoff_compact,$(BUILD)/compact/balaton_csu,$(BUILD)/compact/csu_engine))

# Release 1.2: the low-power top with the low-power engines
$(eval $(call handoff_release,handoff-lp,$(BUILD)/handoff_lp,$(BUILD)/lp/balaton_csu,$(BUILD)/lp/csu_engine))

# Release 1.3: the speed-grade top with the speed-grade engines, at 870 ps
$(eval $(call handoff_release,handoff-fast,$(BUILD)/handoff_fast,$(BUILD)/fast/balaton_csu,$(BUILD)/fast/csu_engine,870))
