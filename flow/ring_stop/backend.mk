# Ring stop from detailed placement to the routed database, GDS and views

# ASAP7 views at the fast and typical corners, in the slow list's order
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# The kit draws no layout for its SRAMs, so their cells stay empty in the GDS
EMPTY_CELLS := fakeram7_.*

RING_STOP_FINAL := $(RING_STOP)/final
RING_STOP_VIEWS := $(RING_STOP)/views
RING_STOP_CORNER_ENV := $(RING_STOP_ENV) SLOW_LIB_FILES="$(SLOW_LIBS) $(MACRO_LIBS)" \
    TYPICAL_LIB_FILES="$(TYPICAL_LIBS) $(MACRO_LIBS)" FAST_LIB_FILES="$(FAST_LIBS) $(MACRO_LIBS)"
BACKEND_STAGE := flow/common/open_corners.tcl flow/common/report_timing.tcl flow/common/save.tcl \
    $(RING_STOP_FLOW)/settings.tcl $(RING_STOP_SETTINGS) $(RING_STOP_SDC) $(SDC_INCLUDES) $(ROUTER_HOOKS)

.PHONY: route-ring_stop final-ring_stop gds-ring_stop views-ring_stop picture-routed-ring_stop backend-ring_stop
route-ring_stop: $(RING_STOP)/11_route.odb
final-ring_stop: $(RING_STOP_FINAL)/ring_stop.def $(RING_STOP_FINAL)/ring_stop.v
gds-ring_stop: $(RING_STOP_FINAL)/ring_stop.gds
views-ring_stop: $(RING_STOP_VIEWS)/ring_stop.lef \
    $(foreach corner,slow typical fast,$(RING_STOP_VIEWS)/ring_stop_$(corner).lib)
picture-routed-ring_stop: $(RING_STOP)/ring_stop_routed.png
backend-ring_stop: final-ring_stop gds-ring_stop views-ring_stop picture-routed-ring_stop

# Stages after placement: each reads the last database with the slow and fast libraries, runs one script and saves a
# database and its DEF
# $(call ring-stop-backend-stage,NAME,SCRIPT,INPUT)
define ring-stop-backend-stage
$(RING_STOP)/$(1).sum: $(3) FORCE
	$$(call refresh-sum,$(3) $(2) $(BACKEND_STAGE),$(DONT_USE))

$(RING_STOP)/$(1).odb: $(RING_STOP)/$(1).sum
	@mkdir -p $(RING_STOP)/logs
	$(RING_STOP_CORNER_ENV) CORNERS="slow fast" STAGE_INPUT=$(3) STAGE_OUTPUT=$$@ \
	    $$(call layout,$(2),$(RING_STOP)/logs/$(1).log)
endef

$(eval $(call ring-stop-backend-stage,9_cts,flow/common/clock_tree.tcl,$(RING_STOP)/8_detail.odb))
$(eval $(call ring-stop-backend-stage,10_groute,flow/common/global_route.tcl,$(RING_STOP)/9_cts.odb))
$(eval $(call ring-stop-backend-stage,11_route,flow/common/detail_route.tcl,$(RING_STOP)/10_groute.odb))
$(eval $(call ring-stop-backend-stage,12_final,flow/common/finish.tcl,$(RING_STOP)/11_route.odb))

# Route in detail only after a global route that ends with no overflow over the adjusted capacity
$(RING_STOP)/10_groute.pass: $(RING_STOP)/10_groute.odb
	$(call route-overflow-check,$(RING_STOP)/logs/10_groute.log)
	touch $@

$(RING_STOP)/11_route.sum: $(RING_STOP)/10_groute.pass

# Final database, DEF and netlist for sign-off and the level above
$(RING_STOP_FINAL)/ring_stop.def: $(RING_STOP)/12_final.odb
	@mkdir -p $(@D)
	cp $(RING_STOP)/12_final.odb $(@D)/ring_stop.odb
	cp $(RING_STOP)/12_final.def $@

$(RING_STOP_FINAL)/ring_stop.v: $(RING_STOP)/12_final.odb
	@mkdir -p $(@D)
	cp $(RING_STOP)/12_final.v $@

# GDS with the kit's cells as instances
$(RING_STOP_FINAL)/ring_stop.gds: $(RING_STOP_FINAL)/ring_stop.def flow/common/gds.py
	$(PYTHON) flow/common/gds.py --tech $(KLAYOUT_TECH) --def $< --top ring_stop --lef $(TECH_LEF) $(CELL_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(EMPTY_CELLS)' --out $@ 2>&1 | tee $(RING_STOP)/logs/gds.log

# Views for the top, one corner a session. The timing models are written from the constraints without their driving
# cells, which would otherwise count into every arc.
$(RING_STOP_VIEWS)/ring_stop_func.sdc: $(RING_STOP_SDC) $(SDC_INCLUDES)
	@mkdir -p $(@D)
	sed '/set_driving_cell/d' $< > $@

$(RING_STOP_VIEWS)/ring_stop_%.lib: $(RING_STOP)/12_final.odb $(RING_STOP_VIEWS)/ring_stop_func.sdc flow/common/views.tcl \
    flow/common/open_corners.tcl $(ROUTER_HOOKS)
	@mkdir -p $(RING_STOP)/logs
	$(RING_STOP_CORNER_ENV) CORNERS=$* SDC=$(RING_STOP_VIEWS)/ring_stop_func.sdc STAGE_INPUT=$< VIEW_DIR=$(@D) \
	    $(call layout,flow/common/views.tcl,$(RING_STOP)/logs/views_$*.log)

# The abstract's grown obstructions cover the pins, so they are cut back around each pin, where the GDS's metal of
# other nets stays obstructed as drawn
$(RING_STOP_VIEWS)/ring_stop.lef: $(RING_STOP_VIEWS)/ring_stop_slow.lib $(RING_STOP_FINAL)/ring_stop.gds flow/common/open_pins.py
	$(PYTHON) flow/common/open_pins.py $(RING_STOP_VIEWS)/ring_stop_abstract.lef --gds $(RING_STOP_FINAL)/ring_stop.gds --out $@

# Picture of the routed layout, from a copy of the DEF without the supply nets, whose rails and straps would cover
# the cells
$(RING_STOP)/ring_stop_routed.png: $(RING_STOP_FINAL)/ring_stop.def flow/common/picture_routed.tcl
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $< > $(RING_STOP)/picture_signals.def
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" DEF=$(RING_STOP)/picture_signals.def IMAGE=$@ \
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/common/picture_routed.tcl
	rm -f $(RING_STOP)/picture_signals.def
