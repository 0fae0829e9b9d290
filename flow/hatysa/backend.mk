# Hatysa top from detailed placement to the routed database and GDS

# Partition views at the fast and typical corners, and its layout
RING_STOP_FAST_LIB ?= $(RING_STOP)/views/ring_stop_fast.lib
RING_STOP_TYPICAL_LIB ?= $(RING_STOP)/views/ring_stop_typical.lib
RING_STOP_GDS ?= $(RING_STOP)/final/ring_stop.gds

# ASAP7 views at each corner, in the slow list's order, with the buffer SRAM's one view and the partition's own
HATYSA_SRAM_LIB := $(LIB_DIR)/fakeram7_128x64.lib
HATYSA_SLOW_LIBS := $(SLOW_LIBS) $(HATYSA_SRAM_LIB) $(RING_STOP_SLOW_LIB)
HATYSA_TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS)) $(HATYSA_SRAM_LIB) $(RING_STOP_TYPICAL_LIB)
HATYSA_FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS)) $(HATYSA_SRAM_LIB) $(RING_STOP_FAST_LIB)
HATYSA_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HATYSA_KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit draws no layout for its SRAMs, so their cells stay empty in the GDS
HATYSA_EMPTY_CELLS := fakeram7_.*

HATYSA_FINAL := $(HATYSA)/final
HATYSA_CORNER_ENV := $(HATYSA_ENV) SLOW_LIB_FILES="$(HATYSA_SLOW_LIBS)" TYPICAL_LIB_FILES="$(HATYSA_TYPICAL_LIBS)" \
    FAST_LIB_FILES="$(HATYSA_FAST_LIBS)"
HATYSA_BACKEND_STAGE := flow/common/open_corners.tcl flow/common/report_timing.tcl flow/common/save.tcl \
    $(HATYSA_FLOW)/settings.tcl $(HATYSA_SETTINGS) $(HATYSA_SDC) $(SDC_INCLUDES) $(RING_STOP_SLOW_LIB) $(RING_STOP_FAST_LIB) $(HATYSA_TOOL_SETTINGS) $(ROUTER_HOOKS)

.PHONY: route-hatysa final-hatysa gds-hatysa views-hatysa picture-routed-hatysa backend-hatysa
route-hatysa: $(HATYSA)/12_route.odb
final-hatysa: $(HATYSA_FINAL)/hatysa.def $(HATYSA_FINAL)/hatysa.v
gds-hatysa: $(HATYSA_FINAL)/hatysa.gds
views-hatysa: $(HATYSA)/views/hatysa.lef $(foreach corner,slow typical fast,$(HATYSA)/views/hatysa_$(corner).lib)
picture-routed-hatysa: $(HATYSA)/hatysa_routed.png
backend-hatysa: final-hatysa gds-hatysa views-hatysa picture-routed-hatysa

# Stages after placement: each reads the last database with the slow and fast libraries, runs one script and saves a
# database and its DEF
# $(call hatysa-backend-stage,NAME,SCRIPT,INPUT)
define hatysa-backend-stage
$(HATYSA)/$(1).sum: $(3) FORCE
	$$(call refresh-sum,$(3) $(2) $(HATYSA_BACKEND_STAGE),$(DONT_USE))

$(HATYSA)/$(1).odb: $(HATYSA)/$(1).sum
	@mkdir -p $(HATYSA)/logs
	$(HATYSA_CORNER_ENV) CORNERS="slow fast" STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    $$(call layout,$(2),$(HATYSA)/logs/$(1).log)
endef

$(eval $(call hatysa-backend-stage,10_cts,flow/common/clock_tree.tcl,$(HATYSA)/9_detail.odb))
$(eval $(call hatysa-backend-stage,11_groute,flow/common/global_route.tcl,$(HATYSA)/10_cts.odb))
$(eval $(call hatysa-backend-stage,12_route,flow/common/detail_route.tcl,$(HATYSA)/11_groute.odb))
$(eval $(call hatysa-backend-stage,13_final,flow/common/finish.tcl,$(HATYSA)/12_route.odb))

# Route in detail only after a global route that ends with no overflow over the adjusted capacity
$(HATYSA)/11_groute.pass: $(HATYSA)/11_groute.odb
	$(call route-overflow-check,$(HATYSA)/logs/11_groute.log)
	touch $@

$(HATYSA)/12_route.sum: $(HATYSA)/11_groute.pass

# Final database, DEF and netlist for sign-off
$(HATYSA_FINAL)/hatysa.def: $(HATYSA)/13_final.odb
	@mkdir -p $(@D)
	cp $(HATYSA)/13_final.odb $(@D)/hatysa.odb
	cp $(HATYSA)/13_final.def $@

$(HATYSA_FINAL)/hatysa.v: $(HATYSA)/13_final.odb
	@mkdir -p $(@D)
	cp $(HATYSA)/13_final.v $@

# GDS with the kit's cells and the partitions as instances
$(HATYSA_FINAL)/hatysa.gds: $(HATYSA_FINAL)/hatysa.def $(RING_STOP_GDS) flow/common/gds.py
	$(PYTHON) flow/common/gds.py --tech $(HATYSA_KLAYOUT_TECH) --def $< --top hatysa \
	    --lef $(TECH_LEF) $(HATYSA_CELL_LEFS) --gds $(HATYSA_CELL_GDS) --blocks $(RING_STOP_GDS) \
	    --allow-empty '$(HATYSA_EMPTY_CELLS)' --out $@ 2>&1 | tee $(HATYSA)/logs/gds.log

# Views of a top revision for chip integration, one corner a session, each timed with the parasitics that the hand-off
# delivers and the partition's timing model of that corner. The timing models are written from the constraints
# without their driving cells, which would otherwise count into every arc.
#
# The router's abstract blocks every layer in use over the whole box, the notch's own blockage included. It is cut to
# the L, kept on the block's signal layers and the M8 and M9 of its supply mesh, and cleared around each pin, so that
# the M9 straps stay open as supply pins and the notch stays free for the cache tag pipeline.
HATYSA_ABSTRACT_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9

# The notch's routing blockage stands 0.2 um inside its edges (flow/hatysa/notch.tcl), and the router runs the wires to
# the memory-side pins in that strip, so the abstract keeps it blocked, with a way through it to each of those pins
HATYSA_NOTCH_CLEARANCE := 0.2

# $(call top-views,FOLDER,ENV,SDC,PARASITICS,PARTITION_VIEWS)
define top-views
.SECONDARY: $(foreach corner,slow typical fast,$(1)/views/hatysa_$(corner).sum $(1)/views/hatysa_$(corner).lib) \
    $(1)/views/hatysa_abstract.lef

$(1)/views/hatysa_func.sdc: $(3)
	@mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(1)/views/hatysa_%.sum: $(1)/final/hatysa.def $(4)/hatysa_%.spef $(5)/ring_stop_%.lib $(1)/views/hatysa_func.sdc FORCE
	$$(call refresh-sum,$(1)/final/hatysa.odb $(4)/hatysa_$$*.spef $(5)/ring_stop_$$*.lib $(1)/views/hatysa_func.sdc \
	    $(HATYSA_FLOW)/views.tcl flow/common/open_corners.tcl $(HATYSA_FLOW)/settings.tcl $(HATYSA_TOOL_SETTINGS) \
	    $(ROUTER_HOOKS),$(DONT_USE))

$(1)/views/hatysa_%.lib: $(1)/views/hatysa_%.sum
	@mkdir -p $(1)/logs
	$(2) CORNERS=$$* SDC=$(1)/views/hatysa_func.sdc STAGE_INPUT=$(1)/final/hatysa.odb SPEF=$(4)/hatysa_$$*.spef \
	    VIEW_DIR=$$(@D) $$(call layout,$(HATYSA_FLOW)/views.tcl,$(1)/logs/views_$$*.log)

$(1)/views/hatysa_abstract.lef: $(1)/views/hatysa_slow.lib
	@test -f $$@

$(1)/views/hatysa.lef: $(1)/views/hatysa_abstract.lef $(1)/final/hatysa.gds flow/common/open_pins.py
	$(PYTHON) flow/common/open_pins.py $(1)/views/hatysa_abstract.lef --gds $(1)/final/hatysa.gds --notch \
	    --notch-clearance $(HATYSA_NOTCH_CLEARANCE) --layers $(HATYSA_ABSTRACT_LAYERS) --out $$@
endef

$(eval $(call top-views,$(HATYSA),$(HATYSA_CORNER_ENV),$(HATYSA_SDC),$(HATYSA)/parasitics,$(RING_STOP_VIEWS)))

# Picture of the routed top, from a copy of the DEF without the supply nets, whose mesh would cover the partitions
$(HATYSA)/hatysa_routed.png: $(HATYSA_FINAL)/hatysa.def $(HATYSA_FLOW)/picture_routed.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(HATYSA)/picture_signals.def
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(HATYSA_CELL_LEFS)" DEF=$(HATYSA)/picture_signals.def IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(HATYSA_FLOW)/picture_routed.tcl
	rm -f $(HATYSA)/picture_signals.def
