SHELL := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
DESIGN := jihlava_nfc
WORK_HOME := $(CURDIR)/build/flow
RESULTS := $(WORK_HOME)/results/asap7/$(DESIGN)/base
STAMPS := $(WORK_HOME)/stamps
ECO_LOGS := $(WORK_HOME)/logs/asap7/$(DESIGN)/base
ECO_REPORTS := $(WORK_HOME)/reports/asap7/$(DESIGN)/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_SETTINGS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=8
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_SETTINGS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

# STAGE INPUTS
HOOKS := flow/hooks
SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) constraints/jihlava_nfc_func.sdc flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS := flow/floorplan.py flow/pdn.tcl flow/scan/swap.tcl $(HOOKS)/checks.tcl \
  $(HOOKS)/pre_floorplan.tcl $(HOOKS)/post_floorplan.tcl $(HOOKS)/post_macro_place.tcl $(HOOKS)/post_pdn.tcl
PLACE_INPUTS := flow/place.mk flow/scan/stitch.tcl $(HOOKS)/post_global_place.tcl flow/place_report.tcl flow/place_image.py
CTS_INPUTS := flow/cts.mk $(HOOKS)/pre_cts.tcl flow/cts.tcl $(HOOKS)/post_cts.tcl flow/scan/reorder.tcl flow/repair.tcl \
  flow/crossing_pairs.tcl $(HOOKS)/checks.tcl constraints/jihlava_nfc_func.sdc constraints/jihlava_nfc_shift.sdc
ROUTE_INPUTS :=
ECO_INPUTS := flow/eco.tcl flow/eco_clock.tcl flow/crossing_pairs.tcl $(HOOKS)/checks.tcl constraints/jihlava_nfc_func.sdc constraints/jihlava_nfc_shift.sdc
SKEW_INPUTS := flow/skew.tcl flow/crossing_pairs.tcl $(HOOKS)/checks.tcl constraints/jihlava_nfc_func.sdc constraints/jihlava_nfc_shift.sdc
FINAL_INPUTS := $(HOOKS)/pre_final_report.tcl

.PHONY: all synth floorplan place cts route eco skew final layout-image hold-image views signoff ci model ir-estimate power-sources unit-cells clean FORCE
all: final

# A stage runs again only when the hash of its inputs changes. The hash file is
# rewritten only then, so its date follows the content.
$(STAMPS)/%.inputs: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(INPUTS_$*) /dev/null; echo '$(strip $(ORFS_SETTINGS) $(DONT_USE_CELLS) $(SETTINGS_$*))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

INPUTS_synth = $(SYNTH_INPUTS)
INPUTS_floorplan = $(FLOORPLAN_INPUTS)
INPUTS_place = $(PLACE_INPUTS)
INPUTS_cts = $(CTS_INPUTS)
INPUTS_route = $(ROUTE_INPUTS)
INPUTS_eco = $(ECO_INPUTS)
INPUTS_skew = $(SKEW_INPUTS)
INPUTS_final = $(FINAL_INPUTS)

# STAGES
synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.inputs
	rm -f $@
	$(ORFS) clean_synth
	$(ORFS) synth
	touch $@

# ORFS sizes a first outline and swaps in the scan flops. floorplan.py then
# sets the die, the macros and the pin regions on that database, ahead of the
# macro checks, taps and grid. The pins are placed in their regions during
# placement, once the grid exists.
floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/synth.done $(STAMPS)/floorplan.inputs
	rm -f $@
	$(ORFS) do-2_1_floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.py RUN_LOG_NAME_STEM=2_1_floorplan_py
	$(ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/floorplan.done $(STAMPS)/place.inputs
	rm -f $@
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_place_report
	touch $@

# The tree stage builds the tree only, and keeps it as 4_1_cts_tree.odb.
# Timing is then repaired one mode and one corner a session (flow/repair.tcl):
# setup and hold at SS, hold at FF in both modes, and setup at SS again with
# the hold buffers in place. The last database becomes 4_1_cts.odb.
REPAIR := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/repair.tcl

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/place.done $(STAMPS)/cts.inputs
	rm -f $@ $(ECO_LOGS)/4_2_repair_*.log
	$(ORFS) do-4_1_cts
	cp $(RESULTS)/4_1_cts.odb $(RESULTS)/4_1_cts_tree.odb
	$(REPAIR) RUN_LOG_NAME_STEM=4_2_repair_func_slow REPAIR_MODE=func CORNERS=slow REPAIR_SETUP=1 \
	  REPAIR_INPUT=4_1_cts_tree.odb REPAIR_OUTPUT=4_2_repair_func_slow.odb
	$(REPAIR) RUN_LOG_NAME_STEM=4_2_repair_func_fast REPAIR_MODE=func CORNERS=fast REPAIR_SETUP=0 \
	  REPAIR_INPUT=4_2_repair_func_slow.odb REPAIR_OUTPUT=4_2_repair_func_fast.odb
	$(REPAIR) RUN_LOG_NAME_STEM=4_2_repair_shift_fast REPAIR_MODE=shift CORNERS=fast REPAIR_SETUP=0 \
	  REPAIR_INPUT=4_2_repair_func_fast.odb REPAIR_OUTPUT=4_2_repair_shift_fast.odb
	$(REPAIR) RUN_LOG_NAME_STEM=4_2_repair_setup_slow REPAIR_MODE=func CORNERS=slow REPAIR_SETUP=1 \
	  REPAIR_INPUT=4_2_repair_shift_fast.odb REPAIR_OUTPUT=4_1_cts.odb
	cd $(ECO_LOGS) && grep -h '^REPAIR' 4_2_repair_func_slow.log 4_2_repair_func_fast.log \
	  4_2_repair_shift_fast.log 4_2_repair_setup_slow.log > $(ECO_REPORTS)/4_2_repair.rpt
	$(ORFS) do-4_cts
	touch $@

# From the tree on, the port delays have reference pins behind the clock
# muxes, and the stock metrics' report_checks -from [all_registers] never
# returns there (run route-1). The project's own reports cover timing.
POST_TREE_SETTINGS := SKIP_REPORT_METRICS=1

# Global routing repairs setup and hold at SS alone, for the reason given in
# flow/repair.tcl. Hold at FF is repaired next on extracted wires, in the ECO.
SETTINGS_route := $(POST_TREE_SETTINGS) CORNERS=slow

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/cts.done $(STAMPS)/route.inputs
	rm -f $@
	$(ORFS) do-route $(SETTINGS_route)
	touch $@

# The ECO repairs the routed database on its extracted wires: first the clock
# leaves (flow/eco_clock.tcl), then slew, capacitance, setup and hold in
# functional mode at SS, hold in functional mode at FF and hold in shift mode,
# each step in a session of its own. The shift step routes the whole design. The route stays as 5_3_fillcell.odb, and the
# repaired database replaces 5_route.odb, which the final stage reads.
# Figures before and after, one mode and corner a session, go to 5_4_eco.rpt.
ECO := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl $(POST_TREE_SETTINGS)

define eco_figures
for mode in func shift; do \
  for corner in slow fast; do \
    $(ECO) RUN_LOG_NAME_STEM=5_4_eco_$(1)_$${mode}_$${corner} ECO_STEP=report ECO_MODE=$$mode \
      CORNERS=$$corner ECO_INPUT=$(2) ECO_SPEF=$(3); \
  done; \
done
endef

.PHONY: eco
eco: $(STAMPS)/eco.done
$(STAMPS)/eco.done: $(STAMPS)/route.done $(STAMPS)/eco.inputs
	rm -f $@ $(ECO_LOGS)/5_4_eco_*.log
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_extract_before ECO_STEP=extract ECO_INPUT=5_3_fillcell.odb \
	  ECO_SPEF=5_3_fillcell.spef
	$(call eco_figures,before,5_3_fillcell.odb,5_3_fillcell.spef)
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_clock ECO_STEP=clock ECO_MODE=func CORNERS=slow \
	  ECO_INPUT=5_3_fillcell.odb ECO_SPEF=5_3_fillcell.spef ECO_OUTPUT=5_4_eco_clock.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func_slow ECO_STEP=func CORNERS=slow ECO_INPUT=5_4_eco_clock.odb \
	  ECO_SPEF=5_3_fillcell.spef ECO_OUTPUT=5_4_eco_func_slow.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_func ECO_STEP=func CORNERS=fast ECO_INPUT=5_4_eco_func_slow.odb \
	  ECO_SPEF=5_3_fillcell.spef ECO_OUTPUT=5_4_eco_func.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_shift ECO_STEP=shift CORNERS=fast ECO_INPUT=5_4_eco_func.odb \
	  ECO_SPEF=5_3_fillcell.spef ECO_OUTPUT=5_4_eco.odb
	$(ECO) RUN_LOG_NAME_STEM=5_4_eco_extract_after ECO_STEP=extract ECO_INPUT=5_4_eco.odb \
	  ECO_SPEF=5_4_eco.spef
	$(call eco_figures,after,5_4_eco.odb,5_4_eco.spef)
	cd $(ECO_LOGS) && grep -h '^ECO' 5_4_eco_before_*.log 5_4_eco_clock.log 5_4_eco_func_slow.log 5_4_eco_func.log 5_4_eco_shift.log 5_4_eco_after_*.log \
	  > $(ECO_REPORTS)/5_4_eco.rpt
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	touch $@

# Clock skew and hold by flavor (flow/skew.tcl): clock buffers swap flavors
# where a leaf or an SRAM clock pin still ends late, or a leaf ends a crossing
# over its aim, each swap
# measured at SS; at FF, cells on paths with under 2 ps of hold take slower
# flavors. A swap is kept only where no mode at either corner loses setup or
# hold slack under its floor; the fast sessions run first, so that the slow
# ones check the setup of the hold swaps. Flavors share their layout, so no
# wire changes.
SKEW := $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/skew.tcl $(POST_TREE_SETTINGS)

skew: $(STAMPS)/skew.done
$(STAMPS)/skew.done: $(STAMPS)/eco.done $(STAMPS)/skew.inputs
	rm -f $@ $(ECO_LOGS)/5_5_skew_*.log
	$(SKEW) RUN_LOG_NAME_STEM=5_5_skew_plan SKEW_STEP=plan SKEW_MODE=func CORNERS=slow
	$(SKEW) RUN_LOG_NAME_STEM=5_5_skew_shift_fast SKEW_STEP=check SKEW_MODE=shift CORNERS=fast
	$(SKEW) RUN_LOG_NAME_STEM=5_5_skew_func_fast SKEW_STEP=check SKEW_MODE=func CORNERS=fast
	$(SKEW) RUN_LOG_NAME_STEM=5_5_skew_shift_slow SKEW_STEP=check SKEW_MODE=shift CORNERS=slow
	$(SKEW) RUN_LOG_NAME_STEM=5_5_skew_write SKEW_STEP=write SKEW_MODE=func CORNERS=slow
	cd $(ECO_LOGS) && grep -h '^SKEW' 5_5_skew_plan.log 5_5_skew_shift_fast.log 5_5_skew_func_fast.log \
	  5_5_skew_shift_slow.log 5_5_skew_write.log > $(ECO_REPORTS)/5_5_skew.rpt
	cp $(RESULTS)/5_5_skew.odb $(RESULTS)/5_route.odb
	touch $@

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/skew.done $(STAMPS)/final.inputs
	rm -f $@
	$(ORFS) do-final $(POST_TREE_SETTINGS)
	$(ORFS) do-gds
	touch $@

# The routed picture shows the cells, the clock tree and its root, the macros
# and the pins of the final database, without wires.
layout-image: $(STAMPS)/final.done
	ODB=$(RESULTS)/6_final.odb SHAPES=$(WORK_HOME)/layout_shapes.txt \
	  openroad -exit -no_init flow/layout_dump.tcl > $(WORK_HOME)/logs/layout_dump.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py $(WORK_HOME)/layout_shapes.txt \
	  $(WORK_HOME)/layout.png

# The same picture with every hold buffer marked in red
hold-image: $(STAMPS)/final.done
	ODB=$(RESULTS)/6_final.odb SHAPES=$(WORK_HOME)/hold_shapes.txt MARK_HOLD=1 \
	  openroad -exit -no_init flow/layout_dump.tcl > $(WORK_HOME)/logs/hold_dump.log
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/layout_image.py $(WORK_HOME)/hold_shapes.txt \
	  $(WORK_HOME)/hold_map.png

# HAND-OFF VIEWS
# Built from the final database and its one extracted SPEF, into views/ of the
# flow folder. Each timing model is written in a session with only its own
# corner loaded, since with both loaded the fast model takes the slow
# clock-to-output.
VIEWS := $(WORK_HOME)/views
VIEW_WORK := $(WORK_HOME)/views_work
LIB_FILES_slow = $(shell $(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
LIB_FILES_fast = $(shell $(ORFS) print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
OPENROAD := openroad -no_init -no_splash -exit
VIEW_SETTINGS := ODB_FILE=$(RESULTS)/6_final.odb SPEF_FILE=$(RESULTS)/6_final.spef DESIGN_NAME=$(DESIGN) VIEW_WORK=$(VIEW_WORK)
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_FILES := $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).lef \
  $(VIEW_MODES:%=$(VIEWS)/$(DESIGN)_%.sdc) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib) \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%_min.lib) $(VIEWS)/$(DESIGN)_instance.sdc \
  $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/reports/timing_$(mode)_%.csv)) \
  $(VIEWS)/reports/pins.csv $(VIEWS)/reports/clocks.csv

views: $(VIEW_FILES)

$(VIEWS)/$(DESIGN).%: $(STAMPS)/final.done
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.$* $@

$(VIEWS)/$(DESIGN).lef: $(STAMPS)/final.done scripts/write_views.tcl
	@mkdir -p $(@D) $(VIEW_WORK)
	VIEW=lef VIEW_FILE=$@ $(VIEW_SETTINGS) $(OPENROAD) scripts/write_views.tcl > $(VIEW_WORK)/lef.log 2>&1

# The mode SDCs are written at the slow corner, where each interface's
# reference register is chosen.
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/final.done scripts/write_views.tcl constraints/$(DESIGN)_%.sdc
	@mkdir -p $(@D) $(VIEW_WORK)
	VIEW=sdc VIEW_FILE=$@ SDC_FILE=$(CURDIR)/constraints/$(DESIGN)_$*.sdc LIB_FILES='$(LIB_FILES_slow)' $(VIEW_SETTINGS) \
	  $(OPENROAD) scripts/write_views.tcl > $(VIEW_WORK)/sdc_$*.log 2>&1

# Each corner's session writes a max and a min model, whose port arcs come
# from flat timing (scripts/model_arcs.tcl).
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_func.sdc scripts/model_arcs.tcl
	VIEW=liberty VIEW_FILE=$@ SDC_FILE=$< LIB_FILES='$(LIB_FILES_$*)' $(VIEW_SETTINGS) \
	  $(OPENROAD) scripts/write_views.tcl > $(VIEW_WORK)/lib_$*.log 2>&1

$(VIEWS)/$(DESIGN)_slow_min.lib: $(VIEWS)/$(DESIGN)_slow.lib
	test -f $@

$(VIEWS)/$(DESIGN)_fast_min.lib: $(VIEWS)/$(DESIGN)_fast.lib
	test -f $@

# The chip-level constraints of a model instance
$(VIEWS)/$(DESIGN)_instance.sdc: constraints/$(DESIGN)_instance.sdc
	@mkdir -p $(@D)
	cp $< $@

# Every pin with its edge and position, and the table of the integration notes
$(VIEWS)/reports/pins.csv: $(STAMPS)/final.done scripts/pin_table.py
	@mkdir -p $(@D) $(VIEW_WORK)
	openroad -python -no_init -no_splash -exit scripts/pin_table.py --odb $(RESULTS)/6_final.odb --csv $@ \
	  --rst $(VIEWS)/reports/pin_table.rst > $(VIEW_WORK)/pins.log 2>&1

# Insertion and skew per clock at SS and FF. The report's misses are judged by
# make signoff, so here a run that ends in its own FAIL line still gives the
# figures, and only a report that stopped early fails.
$(VIEWS)/reports/clocks.csv: $(STAMPS)/final.done scripts/clock_report.py flow/crossing_pairs.tcl \
  $(VIEW_MODES:%=constraints/$(DESIGN)_%.sdc)
	@mkdir -p $(@D)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/clock_report.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	  $(foreach mode,$(VIEW_MODES),--sdc $(mode)=constraints/$(DESIGN)_$(mode).sdc) --work $(VIEW_WORK)/clock_report \
	  --csv $@.new > $(VIEWS)/reports/clock_report.txt 2>&1 || tail -1 $(VIEWS)/reports/clock_report.txt | grep -qx FAIL
	mv $@.new $@

# The views are read back against the netlist by make signoff.
VIEW_CHECK = --netlist $(VIEWS)/$(DESIGN).v --lef $(VIEWS)/$(DESIGN).lef \
  $(VIEW_CORNERS:%=--liberty $(VIEWS)/$(DESIGN)_%.lib) $(VIEW_CORNERS:%=--liberty $(VIEWS)/$(DESIGN)_%_min.lib) \
  $(VIEW_MODES:%=--sdc $(VIEWS)/$(DESIGN)_%.sdc) \
  $(addprefix --cells ,$(LIB_FILES_slow)) --work $(VIEW_WORK)/check

# Worst setup and hold slack of each ordered clock pair, from the hand-off SDCs
$(VIEWS)/reports/timing_%_slow.csv: scripts/timing_pairs.tcl $(VIEWS)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	MODE=$* CORNER=slow REPORT_FILE=$@ SDC_FILE=$(VIEWS)/$(DESIGN)_$*.sdc LIB_FILES='$(LIB_FILES_slow)' $(VIEW_SETTINGS) \
	  $(OPENROAD) scripts/timing_pairs.tcl > $(VIEW_WORK)/timing_$*_slow.log 2>&1

$(VIEWS)/reports/timing_%_fast.csv: scripts/timing_pairs.tcl $(VIEWS)/$(DESIGN)_%.sdc
	@mkdir -p $(@D)
	MODE=$* CORNER=fast REPORT_FILE=$@ SDC_FILE=$(VIEWS)/$(DESIGN)_$*.sdc LIB_FILES='$(LIB_FILES_fast)' $(VIEW_SETTINGS) \
	  $(OPENROAD) scripts/timing_pairs.tcl > $(VIEW_WORK)/timing_$*_fast.log 2>&1

# Sign-off, then the project's own checks. Every check runs, and the target
# fails if any of them failed.
MACRO_MODEL := tb/models/fakeram7_64x256.sv

# A reference run gives SIGNOFF_ARGS=--record, so that runs/signoff.csv takes
# its figures and later runs are compared with them.
SIGNOFF_ARGS ?=

# The project's checks run beside the sign-off, and their log is printed
# after it.
signoff: views layout-image
	status=0; \
	{ own=0; \
	  python3 scripts/check_views.py $(VIEW_CHECK) || own=1; \
	  FLOW_HOME=$(FLOW_HOME) python3 scripts/check_models.py --netlist $(VIEWS)/$(DESIGN).v \
	    $(foreach corner,$(VIEW_CORNERS),--model $(corner)=$(VIEWS)/$(DESIGN)_$(corner).lib) --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	    --sdc $(VIEWS)/$(DESIGN)_func.sdc --work $(WORK_HOME)/check_models || own=1; \
	  python3 scripts/scan_shift_sim.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.tsv \
	    --model $(MACRO_MODEL) --work $(WORK_HOME)/scan_shift || own=1; \
	  python3 scripts/four_state_sim.py --netlist $(RESULTS)/6_final.v --model $(MACRO_MODEL) \
	    --work $(WORK_HOME)/four_state || own=1; \
	  python3 scripts/clock_report.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef \
	    --sdc func=constraints/jihlava_nfc_func.sdc --sdc shift=constraints/jihlava_nfc_shift.sdc \
	    --work $(WORK_HOME)/clock_report || own=1; \
	  python3 scripts/vt_share.py --start $(RESULTS)/2_floorplan.odb --final $(RESULTS)/6_final.odb \
	    --work $(WORK_HOME)/vt_share || own=1; \
	  python3 scripts/check_floorplan.py --odb $(RESULTS)/6_final.odb --routed || own=1; \
	  python3 scripts/power_sources.py --odb $(RESULTS)/6_final.odb --out signoff/$(DESIGN).power.toml --check || own=1; \
	  exit $$own; } > $(WORK_HOME)/own_checks.log 2>&1 & own_checks=$$!; \
	signoff run signoff/$(DESIGN).toml -j 12 $(SIGNOFF_ARGS) || status=1; \
	wait $$own_checks || status=1; \
	cat $(WORK_HOME)/own_checks.log; \
	exit $$status

# Cells by unit: the flow's synthesis with the hierarchy kept, in a work
# folder of its own, summed by scripts/unit_stat.py.
UNIT_WORK := $(CURDIR)/build/unit_cells
unit-cells: $(SYNTH_INPUTS)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(UNIT_WORK) \
	  NUM_CORES=8 'DONT_USE_CELLS=$(DONT_USE_CELLS)' SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
	  $(UNIT_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.v
	python3 scripts/unit_stat.py $(UNIT_WORK)/reports/asap7/$(DESIGN)/base/synth_stat.txt \
	  --csv $(UNIT_WORK)/unit_cells.csv

# The feed points follow the M9 straps, so they are written again whenever the
# grid changes. make signoff fails while they differ from the routed grid.
power-sources: floorplan
	python3 scripts/power_sources.py --odb $(RESULTS)/2_floorplan.odb --out signoff/$(DESIGN).power.toml

# Landing checks: the design and bench checks, the flow through placement
# with its own stops, the early sign-off on the placed database and the
# floorplan targets.
# Each sign-off run empties its own folder, so each gets one.
ci:
	python3 -m pytest -q tests
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
	$(MAKE) place
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/3_place.odb --out build/signoff/ci_early
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb

model:
	@if [ -f model/murphi/model.mk ]; then \
	  $(MAKE) -f model/murphi/model.mk model; \
	elif [ -x model/murphi/run.sh ]; then \
	  model/murphi/run.sh; \
	else \
	  echo "model: neither model/murphi/model.mk nor model/murphi/run.sh exists" >&2; exit 1; \
	fi

ir-estimate: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=3_ir_estimate

clean:
	rm -rf $(WORK_HOME)
