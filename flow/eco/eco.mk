# Revision B: the ring stop with ECO 1, made on the base's routed database

# Read after the ring stop's make files and scripts/checks.mk, whose folders, settings and macros the rules below name
ECO1 := build/ring_stop_eco1
ECO1_SOURCE := build/eco1/src
ECO1_PATCH_DIR ?= eco/eco1
ECO1_PATCHES = $(sort $(wildcard $(ECO1_PATCH_DIR)/*.patch))
ECO_SOURCE_DIRS := rtl tb doc designs constraints model
ECO1_RTL := $(addprefix $(ECO1_SOURCE)/,$(RING_STOP_RTL))
ECO1_SDC := $(ECO1_SOURCE)/$(RING_STOP_SDC)
ECO1_BASE := $(RING_STOP)/12_final
ECO1_NETLIST := $(ECO1)/synth/ring_stop.v
ECO1_FINAL := $(ECO1)/final
ECO1_VIEWS := $(ECO1)/views
ECO1_ENV := $(RING_STOP_CORNER_ENV) SDC=$(ECO1_SDC)

# Share of the level's placed cells that an ECO may add, resize, move or remove, from the specification's late changes
ECO_CELL_SHARE := 0.03

# The router's own netlist update, in a hook of its own
ECO_UPDATE_SCRIPT := tools/eco_update.tcl
ECO_STAGE := flow/common/eco.tcl $(ECO_UPDATE_SCRIPT) $(BACKEND_STAGE)

.PHONY: source-ring_stop_eco1 synth-ring_stop_eco1 eco-ring_stop_eco1 final-ring_stop_eco1 gds-ring_stop_eco1 \
    views-ring_stop_eco1 equivalence-ring_stop_eco1 scan-shift-ring_stop_eco1 backend-ring_stop_eco1
source-ring_stop_eco1: $(ECO1_SOURCE)/patched
synth-ring_stop_eco1: $(ECO1_NETLIST)
eco-ring_stop_eco1: $(ECO1)/13_eco.odb
final-ring_stop_eco1: $(ECO1_FINAL)/ring_stop.def $(ECO1_FINAL)/ring_stop.v
gds-ring_stop_eco1: $(ECO1_FINAL)/ring_stop.gds
views-ring_stop_eco1: $(ECO1_VIEWS)/ring_stop.lef $(foreach corner,slow typical fast,$(ECO1_VIEWS)/ring_stop_$(corner).lib)
equivalence-ring_stop_eco1: $(ECO1)/equivalence.pass
backend-ring_stop_eco1: final-ring_stop_eco1 gds-ring_stop_eco1 views-ring_stop_eco1 equivalence-ring_stop_eco1 \
    scan-shift-ring_stop_eco1 $(ECO1)/ring_stop.json

# Copy the sources and apply the ECO's patches to the copy
$(ECO1_SOURCE).sum: FORCE
	$(call refresh-sum,$(ECO1_PATCHES) $(sort $(shell find $(ECO_SOURCE_DIRS) -type f)),$(ECO1_PATCH_DIR))

$(ECO1_SOURCE)/patched: $(ECO1_SOURCE).sum
	@test -n "$(ECO1_PATCHES)" || { echo "$(ECO1_PATCH_DIR) holds no patch"; false; }
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO_SOURCE_DIRS) $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do echo "Applying $$patch"; patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) < $$patch || exit 1; done
	touch $@

$(ECO1_RTL) $(ECO1_SDC): $(ECO1_SOURCE)/patched
	@test -f $@

# Point a copy of the ring stop's design description at the patched sources, for sign-off
$(ECO1)/ring_stop.json: $(ECO1_SOURCE)/patched
	@mkdir -p $(@D)
	sed -E 's#"(rtl|tb|doc|constraints)/#"$(ECO1_SOURCE)/\1/#g' $(ECO1_SOURCE)/designs/ring_stop.json > $@

# Synthesize the patched ring stop with the base's script and settings, so that its registers keep their names
$(ECO1)/synth.sum: $(ECO1_SOURCE)/patched FORCE
	$(call refresh-sum,$(ECO1_RTL) $(ECO1_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE) $(SYNTH_LEAK_PRICE))

$(ECO1_NETLIST): $(ECO1)/synth.sum
	$(call synthesize,ring_stop,$(ECO1)/synth,$(ECO1_RTL),$(ECO1_SDC))

# Bring the new netlist into the layout's register form, and write the chain order that it gives. A new register joins
# the chain after a scan flop of its own unit a few gates away, unless ECO1_NEIGHBOURS names one (NEW=REGISTER).
ECO1_NEIGHBOURS ?=

$(ECO1_BASE).v: $(ECO1_BASE).odb
	@test -f $@

$(ECO1)/eco_netlist.v: $(ECO1_NETLIST) $(ECO1_BASE).v $(RING_STOP)/6_stitch.chains scripts/eco_netlist.py \
    $(RING_STOP_FLOW)/settings.tcl
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --layout $(ECO1_BASE).v --new $(ECO1_NETLIST) --chains $(RING_STOP)/6_stitch.chains \
	    --settings $(RING_STOP_FLOW)/settings.tcl --lef $(TECH_LEF) $(CELL_LEFS) $(ECO1_NEIGHBOURS:%=--neighbour %) \
	    --out $@ --out-chains $(ECO1)/eco.chains 2>&1 | tee $(ECO1)/eco_netlist.log

$(ECO1)/eco.chains: $(ECO1)/eco_netlist.v
	@test -f $@

# ECO stage on the base's routed database
$(ECO1)/13_eco.sum: $(ECO1)/eco_netlist.v $(ECO1_BASE).odb FORCE
	$(call refresh-sum,$(ECO1)/eco_netlist.v $(ECO1_BASE).odb $(ECO_STAGE) $(ECO1_SDC),$(DONT_USE) $(ECO_CELL_SHARE))

$(ECO1)/13_eco.odb: $(ECO1)/13_eco.sum
	@mkdir -p $(ECO1)/logs
	$(ECO1_ENV) CORNERS="slow fast" STAGE_INPUT=$(ECO1_BASE).odb ECO_NETLIST=$(ECO1)/eco_netlist.v \
	    ECO_UPDATE=$(ECO_UPDATE_SCRIPT) ECO_CELL_SHARE=$(ECO_CELL_SHARE) STAGE_OUTPUT=$@ \
	    $(call layout,flow/common/eco.tcl,$(ECO1)/logs/13_eco.log)

# Fill, checks and the final netlist, as at the base
$(ECO1)/14_final.sum: $(ECO1)/13_eco.odb FORCE
	$(call refresh-sum,$(ECO1)/13_eco.odb flow/common/finish.tcl $(BACKEND_STAGE) $(ECO1_SDC),$(DONT_USE))

$(ECO1)/14_final.odb: $(ECO1)/14_final.sum
	@mkdir -p $(ECO1)/logs
	$(ECO1_ENV) CORNERS="slow fast" STAGE_INPUT=$(ECO1)/13_eco.odb STAGE_OUTPUT=$@ \
	    $(call layout,flow/common/finish.tcl,$(ECO1)/logs/14_final.log)

# Final database, DEF and netlist
$(ECO1_FINAL)/ring_stop.def: $(ECO1)/14_final.odb
	@mkdir -p $(@D)
	cp $(ECO1)/14_final.odb $(@D)/ring_stop.odb
	cp $(ECO1)/14_final.def $@

$(ECO1_FINAL)/ring_stop.v: $(ECO1)/14_final.odb
	@mkdir -p $(@D)
	cp $(ECO1)/14_final.v $@

# GDS with the kit's cells as instances
$(ECO1_FINAL)/ring_stop.gds: $(ECO1_FINAL)/ring_stop.def flow/common/gds.py
	$(PYTHON) flow/common/gds.py --tech $(KLAYOUT_TECH) --def $< --top ring_stop --lef $(TECH_LEF) $(CELL_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(EMPTY_CELLS)' --out $@ 2>&1 | tee $(ECO1)/logs/gds.log

# Views for the top, one corner a session, from the constraints without their driving cells
$(ECO1_VIEWS)/ring_stop_func.sdc: $(ECO1_SDC)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(ECO1_VIEWS)/ring_stop_%.lib: $(ECO1)/14_final.odb $(ECO1_VIEWS)/ring_stop_func.sdc flow/common/views.tcl \
    flow/common/open_corners.tcl $(ROUTER_HOOKS)
	@mkdir -p $(ECO1)/logs
	$(ECO1_ENV) CORNERS=$* SDC=$(ECO1_VIEWS)/ring_stop_func.sdc STAGE_INPUT=$< VIEW_DIR=$(@D) \
	    $(call layout,flow/common/views.tcl,$(ECO1)/logs/views_$*.log)

$(ECO1_VIEWS)/ring_stop.lef: $(ECO1_VIEWS)/ring_stop_slow.lib $(ECO1_FINAL)/ring_stop.gds flow/common/open_pins.py
	$(PYTHON) flow/common/open_pins.py $(ECO1_VIEWS)/ring_stop_abstract.lef --gds $(ECO1_FINAL)/ring_stop.gds --out $@

# Equivalence of the ECO netlist with the patched RTL
$(ECO1)/equivalence.pass: $(ECO1_FINAL)/ring_stop.v scripts/drop_ports.py
	$(call equivalence,ring_stop,$(ECO1)/equivalence,$(ECO1_FINAL)/ring_stop.v,$(ECO1)/synth/stages,$(ECO1_RTL),scan_out,scan_en: 0,rst_n: 0)
	touch $@

# Scan shift through the ECO's chains, on the final netlist
scan-shift-ring_stop_eco1: SCAN_RING_STOP_CHAINS := $(ECO1)/eco.chains
scan-shift-ring_stop_eco1: $(ECO1_FINAL)/ring_stop.v $(ECO1)/eco.chains scripts/scan_shift.py $(SCAN_RING_STOP_TB)
	$(call scan-ring-stop,$(ECO1_FINAL)/ring_stop.v,$(CHECKS)/scan_shift/ring_stop_eco1)
	$(call expect-pass,$(CHECKS)/scan_shift/ring_stop_eco1/sim.log,SCAN SHIFT PASS)

# Show the ECO stage failing when its changes pass the limit, here set to no cell at all
.PHONY: eco-limit-bad
eco-limit-bad: $(ECO1)/eco_netlist.v $(ECO1_BASE).odb
	@mkdir -p $(ECO1)/limit_bad
	! { $(ECO1_ENV) CORNERS="slow fast" STAGE_INPUT=$(ECO1_BASE).odb ECO_NETLIST=$(ECO1)/eco_netlist.v \
	    ECO_UPDATE=$(ECO_UPDATE_SCRIPT) ECO_CELL_SHARE=0 STAGE_OUTPUT=$(ECO1)/limit_bad/13_eco.odb \
	    $(call layout,flow/common/eco.tcl,$(ECO1)/limit_bad/13_eco.log); }
	grep -q 'over the limit of 0' $(ECO1)/limit_bad/13_eco.log
	@echo "The ECO stage failed on a limit of no changed cell, as it must"
