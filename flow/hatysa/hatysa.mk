# Hatysa top

HATYSA := build/hatysa
HATYSA_FLOW := flow/hatysa
HATYSA_RTL ?= rtl/hatysa_pkg.sv $(sort $(wildcard rtl/hatysa.sv rtl/top_*.sv)) \
    rtl/sram_128x64.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
HATYSA_SDC := constraints/hatysa_func.sdc
HATYSA_NETLIST := $(HATYSA)/synth/hatysa.v

# Partition views from the ring stop layout: its abstract and its slow-corner timing model. The
# top reads them in place of the ring_stop RTL, which synthesis therefore keeps as a black box.
RING_STOP_LEF ?= $(RING_STOP)/views/ring_stop.lef
RING_STOP_SLOW_LIB ?= $(RING_STOP)/views/ring_stop_slow.lib

HATYSA_MACRO_LIBS := $(LIB_DIR)/fakeram7_128x64.lib $(RING_STOP_SLOW_LIB)
HATYSA_CELL_LEFS := $(filter-out %/fakeram7_256x34.lef,$(CELL_LEFS)) $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
    $(RING_STOP_LEF)
HATYSA_TOOL_SETTINGS := tools/top_layout.tcl
HATYSA_COMMON_STAGE := flow/common/open.tcl flow/common/save.tcl $(HATYSA_FLOW)/settings.tcl $(HATYSA_SETTINGS) $(HATYSA_SDC) $(SDC_INCLUDES) $(HATYSA_TOOL_SETTINGS) \
    $(ROUTER_HOOKS)
HATYSA_ENV := $(if $(HATYSA_SETTINGS),LEVEL_SETTINGS=$(HATYSA_SETTINGS) )$(if $(HATYSA_PIN_SOURCE),PIN_SOURCE_DEF=$(HATYSA_PIN_SOURCE) )DESIGN=hatysa FLOW_DIR=$(HATYSA_FLOW) COMMON_DIR=flow/common PLATFORM_DIR=$(PLATFORM_DIR) \
    LIB_FILES="$(SLOW_LIBS) $(HATYSA_MACRO_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEFS="$(HATYSA_CELL_LEFS)" \
    SDC=$(HATYSA_SDC) DONT_USE="$(DONT_USE)" THREADS=$(THREADS) TOOL_SETTINGS=$(HATYSA_TOOL_SETTINGS)

.PHONY: synth-hatysa place-hatysa picture-hatysa
synth-hatysa: $(HATYSA_NETLIST)
place-hatysa: $(HATYSA)/9_detail.odb picture-hatysa
picture-hatysa: $(HATYSA)/hatysa_placed.png

$(HATYSA)/synth.sum: $(HATYSA_MACRO_LIBS) FORCE
	$(call refresh-sum,$(HATYSA_RTL) $(HATYSA_SDC) $(SDC_INCLUDES) $(HATYSA_MACRO_LIBS) $(SYNTH_SCRIPT) tools/tools.mk,$(DONT_USE) $(SYNTH_LEAK_PRICE))

$(HATYSA_NETLIST): private MACRO_LIBS := $(HATYSA_MACRO_LIBS)
$(HATYSA_NETLIST): private CELL_LEFS := $(HATYSA_CELL_LEFS)
$(HATYSA_NETLIST): $(HATYSA)/synth.sum
	$(call synthesize,hatysa,$(HATYSA)/synth,$(HATYSA_RTL),$(HATYSA_SDC))

# Layout stages: each reads the last database, runs one script and saves a database and its DEF
# $(call hatysa-stage,NAME,SCRIPT,INPUT,MORE_INPUTS)
define hatysa-stage
$(HATYSA)/$(1).sum: $(3) FORCE
	$$(call refresh-sum,$(3) $(2) $(4) $(HATYSA_COMMON_STAGE),$(DONT_USE))

$(HATYSA)/$(1).odb: $(HATYSA)/$(1).sum
	@mkdir -p $(HATYSA)/logs
	$(HATYSA_ENV) STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ $$(call layout,$(2),$(HATYSA)/logs/$(1).log)
endef

$(eval $(call hatysa-stage,2_floorplan,$(HATYSA_FLOW)/floorplan.tcl,$(HATYSA_NETLIST),$(HATYSA_FLOW)/notch.tcl $(HATYSA_FLOW)/macros.tcl $(HATYSA_FLOW)/pins.tcl $(HATYSA_FLOW)/pin_strip.tcl $(RING_STOP_LEF) $(HATYSA_MACRO_LIBS) $(HATYSA_PIN_SOURCE:%=flow/common/copy_pins.tcl %)))
$(eval $(call hatysa-stage,3_grid,$(HATYSA_FLOW)/grid.tcl,$(HATYSA)/2_floorplan.odb))
$(eval $(call hatysa-stage,4_scan,flow/common/scan_swap.tcl,$(HATYSA)/3_grid.odb))
$(eval $(call hatysa-stage,5_global,flow/common/global_place.tcl,$(HATYSA)/4_scan.odb,flow/common/balance_registers.tcl))
$(eval $(call hatysa-stage,6_stitch,$(HATYSA_FLOW)/scan_stitch.tcl,$(HATYSA)/5_global.odb))
$(eval $(call hatysa-stage,7_resize,flow/common/resize.tcl,$(HATYSA)/6_stitch.odb))
$(eval $(call hatysa-stage,8_legal,$(HATYSA_FLOW)/legal_repair.tcl,$(HATYSA)/7_resize.odb))
$(eval $(call hatysa-stage,9_detail,flow/common/detail_place.tcl,$(HATYSA)/8_legal.odb))

# Picture of the placed top
$(HATYSA)/hatysa_placed.png: $(HATYSA)/9_detail.odb $(HATYSA_FLOW)/picture.tcl
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(HATYSA_CELL_LEFS)" DEF=$(HATYSA)/9_detail.def IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(HATYSA_FLOW)/picture.tcl
