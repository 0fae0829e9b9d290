# Hatysa-RS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

empty :=
space := $(empty) $(empty)
comma := ,

THREADS ?= 4
PYTHON ?= python3
SDC_SOURCE_DIR ?= /opt/signoff
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# ASAP7 views at the slow corner, macros last
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
SLOW_LIBS := $(foreach vt,$(VTS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x34.lib
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM_DIR)/lef/fakeram7_256x34.lef

# Cells kept out of synthesis and repair: the kit's crowded small cells, scan flops until the swap, and DFFHQx4,
# which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*

# Refresh a stage's input sum, which changes only when the content of its inputs or settings changes
# $(call refresh-sum,FILES,SETTINGS)
define refresh-sum
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "Inputs of $(basename $(@F)) changed"; fi
endef

# Ring stop

RING_STOP := build/ring_stop
RING_STOP_FLOW := flow/ring_stop
RING_STOP_RTL ?= rtl/hatysa_pkg.sv $(sort $(wildcard rtl/ring_stop*.sv rtl/stop_*.sv)) \
    rtl/sram_256x34.sv rtl/clock_gate.sv rtl/sync_2ff.sv
RING_STOP_SDC := constraints/ring_stop_func.sdc
RING_STOP_NETLIST := $(RING_STOP)/synth/ring_stop.v
COMMON_STAGE := flow/common/open.tcl flow/common/save.tcl $(RING_STOP_FLOW)/settings.tcl $(RING_STOP_SETTINGS) $(RING_STOP_SDC) $(SDC_INCLUDES) $(ROUTER_HOOKS)
RING_STOP_ENV := $(if $(RING_STOP_SETTINGS),LEVEL_SETTINGS=$(RING_STOP_SETTINGS) )$(if $(RING_STOP_PIN_SOURCE),PIN_SOURCE_DEF=$(RING_STOP_PIN_SOURCE) )DESIGN=ring_stop FLOW_DIR=$(RING_STOP_FLOW) COMMON_DIR=flow/common PLATFORM_DIR=$(PLATFORM_DIR) \
    LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SDC=$(RING_STOP_SDC) \
    DONT_USE="$(DONT_USE)" THREADS=$(THREADS)

.PHONY: synth-ring_stop place-ring_stop ci-ring_stop early-ring_stop picture-ring_stop check-floorplan-bad
synth-ring_stop: $(RING_STOP_NETLIST)
place-ring_stop: $(RING_STOP)/place/ring_stop.def $(RING_STOP)/placed_check.pass picture-ring_stop
picture-ring_stop: $(RING_STOP)/ring_stop_placed.png

$(RING_STOP)/synth.sum: FORCE
	$(call refresh-sum,$(RING_STOP_RTL) $(RING_STOP_SDC) $(SDC_INCLUDES) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE) $(SYNTH_LEAK_PRICE))

$(RING_STOP_NETLIST): $(RING_STOP)/synth.sum
	$(call synthesize,ring_stop,$(RING_STOP)/synth,$(RING_STOP_RTL),$(RING_STOP_SDC))

# Layout stages: each reads the last database, runs one script and saves a database and its DEF
# $(call ring-stop-stage,NAME,SCRIPT,INPUT,MORE_INPUTS)
define ring-stop-stage
$(RING_STOP)/$(1).sum: $(3) FORCE
	$$(call refresh-sum,$(3) $(2) $(4) $(COMMON_STAGE),$(DONT_USE))

$(RING_STOP)/$(1).odb: $(RING_STOP)/$(1).sum
	@mkdir -p $(RING_STOP)/logs
	$(RING_STOP_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ $$(call layout,$(2),$(RING_STOP)/logs/$(1).log)
endef

$(eval $(call ring-stop-stage,2_floorplan,$(RING_STOP_FLOW)/floorplan.tcl,$(RING_STOP_NETLIST),$(RING_STOP_FLOW)/macros.tcl $(RING_STOP_FLOW)/pins.tcl $(RING_STOP_PIN_SOURCE:%=flow/common/copy_pins.tcl %)))
$(eval $(call ring-stop-stage,3_grid,$(RING_STOP_FLOW)/grid.tcl,$(RING_STOP)/2_floorplan.odb))
$(eval $(call ring-stop-stage,4_scan,flow/common/scan_swap.tcl,$(RING_STOP)/3_grid.odb))
$(eval $(call ring-stop-stage,5_global,flow/common/global_place.tcl,$(RING_STOP)/4_scan.odb,flow/common/balance_registers.tcl))
$(eval $(call ring-stop-stage,6_stitch,flow/common/scan_stitch.tcl,$(RING_STOP)/5_global.odb))
$(eval $(call ring-stop-stage,7_resize,flow/common/resize.tcl,$(RING_STOP)/6_stitch.odb))
$(eval $(call ring-stop-stage,8_detail,flow/common/detail_place.tcl,$(RING_STOP)/7_resize.odb))

# Placed layout for sign-off
$(RING_STOP)/place/ring_stop.def: $(RING_STOP)/8_detail.odb
	@mkdir -p $(@D)
	cp $(RING_STOP)/8_detail.def $@

# Clock tree, routing, GDS and views
include $(RING_STOP_FLOW)/backend.mk

# Floorplan and scan check of the detailed placement
$(RING_STOP)/placed_check.pass: $(RING_STOP)/8_detail.odb scripts/check_floorplan.py $(RING_STOP_FLOW)/settings.tcl
	$(PYTHON) scripts/check_floorplan.py --settings $(RING_STOP_FLOW)/settings.tcl --def $(RING_STOP)/8_detail.def --legalized \
	    --start-def $(RING_STOP)/2_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS)
	touch $@

# Picture of the placed layout
$(RING_STOP)/ring_stop_placed.png: $(RING_STOP)/8_detail.odb flow/common/picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(RING_STOP)/8_detail.def IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture.tcl

# CI: layout through global placement and stitching, its checks, equivalence with the RTL, and the floorplan check
ci-ring_stop: $(RING_STOP)/ci/checks.pass $(RING_STOP)/ci/equivalence.pass $(RING_STOP)/ci/floorplan.pass

$(RING_STOP)/ci/checks.pass: $(RING_STOP)/6_stitch.odb flow/common/ci_checks.tcl
	@mkdir -p $(@D)
	$(RING_STOP_ENV) STAGE_INPUT=$< $(call layout,flow/common/ci_checks.tcl,$(RING_STOP)/logs/ci_checks.log)
	touch $@

$(RING_STOP)/ci/equivalence.pass: $(RING_STOP)/6_stitch.odb scripts/drop_ports.py
	$(call equivalence,ring_stop,$(RING_STOP)/equivalence,$(RING_STOP)/6_stitch.v,$(RING_STOP)/synth/stages,$(RING_STOP_RTL),scan_out,scan_en: 0,rst_n: 0)
	@mkdir -p $(@D) && touch $@

$(RING_STOP)/ci/floorplan.pass: $(RING_STOP)/6_stitch.odb scripts/check_floorplan.py $(RING_STOP_FLOW)/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --settings $(RING_STOP_FLOW)/settings.tcl --def $(RING_STOP)/6_stitch.def \
	    --start-def $(RING_STOP)/2_floorplan.def --lef $(TECH_LEF) $(CELL_LEFS)
	touch $@

# Sign-off's early checks of the constraints and taps on the CI layout
early-ring_stop: $(RING_STOP)/6_stitch.odb
	signoff run signoff/ring_stop.toml --early $(RING_STOP)/6_stitch.def --out build/signoff/ring_stop.early

# Show the floorplan check failing on a layout with known faults
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --settings $(RING_STOP_FLOW)/settings.tcl --def tests/cases/bad_floorplan.def \
	    --legalized --lef $(TECH_LEF) $(CELL_LEFS)
	@echo "The floorplan check failed on tests/cases/bad_floorplan.def, as it must"

# Top level
include flow/hatysa/hatysa.mk
include flow/hatysa/backend.mk

# The top's netlist for CI, with the partition as a black box of its RTL ports, so that CI needs no partition layout
HATYSA_CI_NETLIST := $(HATYSA)/ci_synth/hatysa.v
HATYSA_CI_RTL := $(HATYSA_RTL) rtl/ring_stop.sv

$(HATYSA)/ci_synth.sum: FORCE
	$(call refresh-sum,$(HATYSA_CI_RTL) $(HATYSA_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE) $(SYNTH_LEAK_PRICE))

$(HATYSA_CI_NETLIST): private SYNTH_BLACKBOXES := ring_stop
$(HATYSA_CI_NETLIST): private MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib
$(HATYSA_CI_NETLIST): private CELL_LEFS := $(filter-out %/fakeram7_256x34.lef,$(CELL_LEFS)) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
$(HATYSA_CI_NETLIST): $(HATYSA)/ci_synth.sum
	$(call synthesize,hatysa,$(HATYSA)/ci_synth,$(HATYSA_CI_RTL),$(HATYSA_SDC))

# Scan shift, reset and SRAM checks
include scripts/checks.mk

# ECO revisions, built on the base's routed databases
include flow/eco/eco.mk
include flow/eco/eco_top.mk
include scripts/eco_checks.mk

# Hand-off views of every revision
include flow/handoff/handoff.mk

# Protocol models, run outside CI
include model/model.mk

# Protocol models of revision C, which ECO 2 extends, run in its patched copy
.PHONY: model-eco2
model-eco2: $(ECO2_SOURCE)/patched
	$(MAKE) -C $(ECO2_SOURCE) -f model/model.mk model

# Sign-off's early checks of the top's constraints on that netlist; the partition's paths wait for its views
.PHONY: early-hatysa
early-hatysa: $(HATYSA_CI_NETLIST)
	signoff run signoff/hatysa.toml --early $(HATYSA_CI_NETLIST) -D ring_stop_views=build/hatysa/no_views \
	    --out build/signoff/hatysa.early

# Testbench, coverage and mutants of one level, each in its own report folder
SIGNOFF_JOBS ?= 4
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
.PHONY: bench-ring_stop bench-hatysa bench-ring_stop_eco1 bench-hatysa_eco1 bench-hatysa_eco2
bench-ring_stop bench-hatysa bench-ring_stop_eco1 bench-hatysa_eco1 bench-hatysa_eco2: bench-%:
	signoff run signoff/$*.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/$*.bench

# The ECO levels' benches run on the patched copies of the sources
bench-ring_stop_eco1: $(ECO1)/ring_stop.json
bench-hatysa_eco1: $(HATYSA_ECO1)/hatysa.json
bench-hatysa_eco2: $(HATYSA_ECO2)/hatysa.json

# Continuous integration, run as 'make -j 4 ci'. Revision B's bench runs at its partition, whose RTL it changes, and
# revision C's at its top.
.PHONY: ci
ci: bench-hatysa bench-ring_stop bench-ring_stop_eco1 bench-hatysa_eco2 ci-ring_stop early-ring_stop early-hatysa check-floorplan-bad route-overflow-bad \
    scan-shift-ring_stop reset-x-ring_stop reset-x-hatysa sram-test check-targets-bad early-ring_stop_1250 early-hatysa_1250 same-pins-bad \
    metal-space-bad

# Speed grade D: revision A's RTL laid out again for a 1.25 GHz core clock, in folders and with constraints of its
# own. A target with the grade's level name, such as backend-ring_stop_1250, runs the base's rule on them.
# The grade copies the base's pins from the base's floorplans, which are built first.
GRADE_D := RING_STOP=build/ring_stop_1250 RING_STOP_SDC=constraints/ring_stop_1250_func.sdc \
    HATYSA=build/hatysa_1250 HATYSA_SDC=constraints/hatysa_1250_func.sdc SDC_INCLUDES=constraints/sram_derates.sdc \
    RING_STOP_PIN_SOURCE=build/ring_stop/2_floorplan.def HATYSA_PIN_SOURCE=build/hatysa/2_floorplan.def \
    HATYSA_SETTINGS=flow/hatysa/settings_1250.tcl

$(RING_STOP)/2_floorplan.def: $(RING_STOP)/2_floorplan.odb
	@test -f $@

$(HATYSA)/2_floorplan.def: $(HATYSA)/2_floorplan.odb
	@test -f $@

%-ring_stop_1250: $(RING_STOP)/2_floorplan.def FORCE
	$(MAKE) $(GRADE_D) $*-ring_stop

%-hatysa_1250: $(RING_STOP)/2_floorplan.def $(HATYSA)/2_floorplan.def FORCE
	$(MAKE) $(GRADE_D) $*-hatysa

# Files of the grade's folders that no rule here names, such as its parasitics, are made the same way. A floorplan
# made this way needs the base's floorplans to be there already. Inside that run the folders are the level's own, so a
# file that it has no rule for fails there.
ifeq ($(RING_STOP),build/ring_stop)
build/ring_stop_1250/%:
	$(MAKE) $(GRADE_D) $@

build/hatysa_1250/%:
	$(MAKE) $(GRADE_D) $@
endif

# Sign-off's early checks of the grade's constraints, on the partition's stitched placement and on the top's netlist
# with the partition as a black box
.PHONY: early-ring_stop_1250 early-hatysa_1250
early-ring_stop_1250: build/ring_stop_1250/ring_stop.json $(RING_STOP)/2_floorplan.def
	$(MAKE) $(GRADE_D) build/ring_stop_1250/6_stitch.odb
	signoff run signoff/ring_stop_1250.toml --early build/ring_stop_1250/6_stitch.def --out build/signoff/ring_stop_1250.early

early-hatysa_1250: build/hatysa_1250/ci_synth/hatysa.v build/hatysa_1250/hatysa.json
	signoff run signoff/hatysa_1250.toml --early $< -D ring_stop_views=build/hatysa_1250/no_views \
	    --out build/signoff/hatysa_1250.early

# Worst setup path at SS and hold path at FF of each path class, read at global route, for the runs' records
.PHONY: classes-ring_stop classes-hatysa
classes-ring_stop: $(RING_STOP)/10_groute.odb scripts/path_classes.tcl
	$(RING_STOP_CORNER_ENV) CORNERS="slow fast" STAGE_INPUT=$< CLASS_REPORT=$(RING_STOP)/classes_groute.txt \
	    $(call layout,scripts/path_classes.tcl,$(RING_STOP)/logs/classes.log)

classes-hatysa: $(HATYSA)/11_groute.odb scripts/path_classes.tcl
	$(HATYSA_CORNER_ENV) CORNERS="slow fast" STAGE_INPUT=$< CLASS_REPORT=$(HATYSA)/classes_groute.txt \
	    $(call layout,scripts/path_classes.tcl,$(HATYSA)/logs/classes.log)

# Design descriptions of the grade's levels for sign-off: the base's, with the grade's clock and constraints
GRADE_D_DESIGNS := build/ring_stop_1250/ring_stop.json build/hatysa_1250/hatysa.json

build/ring_stop_1250/ring_stop.json: designs/ring_stop.json
	@mkdir -p $(@D)
	sed -e 's/"\(period\|target\)_ns": 0.888/"\1_ns": 0.8/' -e 's#constraints/ring_stop_func.sdc#constraints/ring_stop_1250_func.sdc#' $< > $@
	! cmp -s $< $@

build/hatysa_1250/hatysa.json: designs/hatysa.json
	@mkdir -p $(@D)
	sed -e 's/"\(period\|target\)_ns": 0.888/"\1_ns": 0.8/' -e 's#constraints/hatysa_func.sdc#constraints/hatysa_1250_func.sdc#' $< > $@
	! cmp -s $< $@

# The grade's own checks: its abstracts' pins against the base's, then the base's checks on its layouts, with the
# ring stop's floorplan check (starting utilization, outline and SRAM places) on its stitched and its detailed placement
GRADE_D_CHECKS := CHECKS=build/checks_1250 FLAT_TIMING=build/flat_timing_1250 TARGETS_CHECK=build/targets_1250 \
    IR_PARTITION_LEVEL=ring_stop_1250 IR_TOP_LEVEL=hatysa_1250
.PHONY: checks-1250 check-pins-1250 same-pins-bad
checks-1250: check-pins-1250
	$(MAKE) $(GRADE_D) $(GRADE_D_CHECKS) -k scan-shift-ring_stop scan-shift-hatysa reset-x-ring_stop reset-x-hatysa \
	    flat-timing ir-split check-targets build/ring_stop_1250/ci/floorplan.pass build/ring_stop_1250/placed_check.pass

check-pins-1250: $(RING_STOP)/views/ring_stop.lef $(HATYSA)/views/hatysa.lef build/ring_stop_1250/views/ring_stop.lef \
    build/hatysa_1250/views/hatysa.lef scripts/same_pins.py
	$(PYTHON) scripts/same_pins.py $(RING_STOP)/views/ring_stop.lef build/ring_stop_1250/views/ring_stop.lef
	$(PYTHON) scripts/same_pins.py $(HATYSA)/views/hatysa.lef build/hatysa_1250/views/hatysa.lef

# Show the pin check failing on an abstract with one pin moved by one track
same-pins-bad: scripts/same_pins.py tests/cases/same_pins/base.lef
	@mkdir -p build/checks/same_pins
	sed 's/RECT  8.0 0.0 8.024 0.084 ;/RECT  8.048 0.0 8.072 0.084 ;/' tests/cases/same_pins/base.lef > build/checks/same_pins/moved.lef
	! cmp -s tests/cases/same_pins/base.lef build/checks/same_pins/moved.lef
	! $(PYTHON) scripts/same_pins.py tests/cases/same_pins/base.lef build/checks/same_pins/moved.lef | tee build/checks/same_pins/bad.log
	grep -q 'FAULT: 1 pins differ in direction, use, layer or shape, first data_out' build/checks/same_pins/bad.log
	@echo "The pin check failed on an abstract with a moved pin, as it must"

# Every level from RTL to GDS, then the sign-off command and the own checks, revision by revision: the base (A), the
# ring stop with ECO 1 and its top (B), ECO 2 at that top (C) and the 1.25 GHz grade (D), and last the hand-off views
# with their check. Each
# partition is judged before its top, and a failure of any build, run or check still lets the rest run. These are the
# runs of record, so each writes its figures into runs/signoff.csv, which is committed with the run's record. A
# release runs the same with SIGNOFF_RUN=--release, which compares every figure with that record and fails any open
# item instead.
SIGNOFF_FAILED := build/signoff/failed
SIGNOFF_RUN := --record
.PHONY: signoff
signoff: backend-ring_stop backend-hatysa
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	signoff run signoff/ring_stop.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/ring_stop || touch $(SIGNOFF_FAILED)
	signoff run signoff/hatysa.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/hatysa || touch $(SIGNOFF_FAILED)
	$(MAKE) -k scan-shift-ring_stop scan-shift-hatysa reset-x-ring_stop reset-x-hatysa sram-test flat-timing ir-split check-targets \
	    || touch $(SIGNOFF_FAILED)
	$(MAKE) -k backend-ring_stop_eco1 backend-hatysa_eco1 || touch $(SIGNOFF_FAILED)
	signoff run signoff/ring_stop_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/ring_stop_eco1 || touch $(SIGNOFF_FAILED)
	signoff run signoff/hatysa_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/hatysa_eco1 || touch $(SIGNOFF_FAILED)
	$(MAKE) -k $(ECO_CHECKS_B) || touch $(SIGNOFF_FAILED)
	$(MAKE) -k backend-hatysa_eco2 || touch $(SIGNOFF_FAILED)
	signoff run signoff/hatysa_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/hatysa_eco2 || touch $(SIGNOFF_FAILED)
	$(MAKE) -k $(ECO_CHECKS_C) || touch $(SIGNOFF_FAILED)
	$(MAKE) -k backend-ring_stop_1250 backend-hatysa_1250 $(GRADE_D_DESIGNS) || touch $(SIGNOFF_FAILED)
	signoff run signoff/ring_stop_1250.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/ring_stop_1250 || touch $(SIGNOFF_FAILED)
	signoff run signoff/hatysa_1250.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN) --out build/signoff/hatysa_1250 || touch $(SIGNOFF_FAILED)
	$(MAKE) -k checks-1250 || touch $(SIGNOFF_FAILED)
	$(MAKE) -k handoff check-views || touch $(SIGNOFF_FAILED)
	test ! -e $(SIGNOFF_FAILED)
