# Hand-off views of revisions A, B, C and D

# Read after the ECO make files and scripts/checks.mk, whose folders and parasitics rules the rules below name

HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Databases are copied beside each final DEF
$(foreach final,$(HATYSA_FINAL)/hatysa $(HATYSA_ECO1_FINAL)/hatysa $(HATYSA_ECO2_FINAL)/hatysa \
    $(RING_STOP_FINAL)/ring_stop $(ECO1_FINAL)/ring_stop,$(eval $(final).odb: $(final).def ; @test -f $$@))

# Constraints of the patched copies
$(ECO1_SOURCE)/constraints/%.sdc: $(ECO1_SOURCE)/patched
	@test -f $@
$(ECO2_SOURCE)/constraints/%.sdc: $(ECO2_SOURCE)/patched
	@test -f $@

# One revision's views: both levels' databases, GDS, netlists, parasitics at each corner, constraints by mode and
# pin orders, and both levels' abstracts and timing models
# $(call handoff-revision,REVISION,TOP_FINAL,TOP_PARASITICS,TOP_CONSTRAINTS,PARTITION_FINAL,PARTITION_VIEWS,PARTITION_CONSTRAINTS,TOP_VIEWS)
define handoff-revision
HANDOFF_$(1) := $(addprefix $(HANDOFF)/$(1)/,hatysa.odb hatysa.gds hatysa.v hatysa.pins hatysa.lef \
    ring_stop.odb ring_stop.gds ring_stop.v ring_stop.pins ring_stop.lef \
    $(foreach corner,$(HANDOFF_CORNERS),hatysa_$(corner).spef hatysa_$(corner).lib ring_stop_$(corner).spef \
    ring_stop_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),hatysa_$(mode).sdc ring_stop_$(mode).sdc))

# Keep the sources, which only the patterns below name and make would otherwise delete as intermediate files
.SECONDARY: $(2)/hatysa.odb $(2)/hatysa.gds $(2)/hatysa.v $(5)/ring_stop.odb $(5)/ring_stop.gds $(5)/ring_stop.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(3)/hatysa_$(corner).spef $(8)/hatysa_$(corner).lib $(6)/ring_stop_$(corner).spef \
    $(6)/ring_stop_$(corner).lib) \
    $(foreach mode,$(HANDOFF_MODES),$(4)/hatysa_$(mode).sdc $(7)/ring_stop_$(mode).sdc)

$(HANDOFF)/$(1)/hatysa.%: $(2)/hatysa.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/hatysa.lef: $(8)/hatysa.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/hatysa_%.lib: $(8)/hatysa_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/hatysa_%.spef: $(3)/hatysa_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/hatysa_%.sdc: $(4)/hatysa_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/ring_stop.%: $(5)/ring_stop.%
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/ring_stop.lef: $(6)/ring_stop.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/ring_stop_%.lib: $(6)/ring_stop_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/ring_stop_%.spef: $(6)/ring_stop_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/ring_stop_%.sdc: $(7)/ring_stop_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/hatysa.pins: $(2)/hatysa.def scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py --def $$< --notch --out $$@

$(HANDOFF)/$(1)/ring_stop.pins: $(5)/ring_stop.def scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py --def $$< --out $$@
endef

$(eval $(call handoff-revision,A,$(HATYSA_FINAL),$(HATYSA_PARASITICS),constraints,$(RING_STOP_FINAL),$(RING_STOP_VIEWS),constraints,$(HATYSA)/views))
$(eval $(call handoff-revision,B,$(HATYSA_ECO1_FINAL),$(HATYSA_ECO1)/parasitics,$(ECO1_SOURCE)/constraints,$(ECO1_FINAL),$(ECO1_VIEWS),$(ECO1_SOURCE)/constraints,$(HATYSA_ECO1)/views))
$(eval $(call handoff-revision,C,$(HATYSA_ECO2_FINAL),$(HATYSA_ECO2)/parasitics,$(ECO2_SOURCE)/constraints,$(ECO1_FINAL),$(ECO1_VIEWS),$(ECO1_SOURCE)/constraints,$(HATYSA_ECO2)/views))

# Revision D, the 1.25 GHz grade, whose folders the grade's rules in the Makefile fill. Its constraints are handed off
# whole: the functional ones with the SRAM derates written in where they are sourced, the shift ones with the derates
# after them, as sign-off reads them. They keep the base's file names, since the grade keeps its module and port names.
HANDOFF_D_CONSTRAINTS := build/handoff_constraints/D

$(HANDOFF_D_CONSTRAINTS)/%_func.sdc: constraints/%_1250_func.sdc constraints/sram_derates.sdc
	@mkdir -p $(@D)
	sed -e '\#^source constraints/sram_derates.sdc$$#{r constraints/sram_derates.sdc' -e 'd}' $< > $@
	! grep -n 'source constraints/' $@
	grep -q 'set_timing_derate -late -cell_check 1.56 ' $@

$(HANDOFF_D_CONSTRAINTS)/%_shift.sdc: constraints/%_shift.sdc constraints/sram_derates.sdc
	@mkdir -p $(@D)
	{ cat $<; echo; cat constraints/sram_derates.sdc; } > $@

$(eval $(call handoff-revision,D,build/hatysa_1250/final,build/hatysa_1250/parasitics,$(HANDOFF_D_CONSTRAINTS),build/ring_stop_1250/final,build/ring_stop_1250/views,$(HANDOFF_D_CONSTRAINTS),build/hatysa_1250/views))

.PHONY: handoff handoff-A handoff-B handoff-C handoff-D
handoff-A: $(HANDOFF_A)
handoff-B: $(HANDOFF_B)
handoff-C: $(HANDOFF_C)
handoff-D: $(HANDOFF_D)
handoff: handoff-A handoff-B handoff-C handoff-D
	@for revision in A B C D; do echo "$(HANDOFF)/$$revision: $$(ls $(HANDOFF)/$$revision | wc -l) files"; done

# Check of the top's views against each revision's final layout

VIEWS_CHECK := build/checks/views
VIEWS_CLOCKS := clk pclk

# Ports that need no clock arc in the functional models: the test controls that the mode holds by case analysis, the
# inputs that the logic ignores (the APB byte offset and enable, the filter updates' reserved bits) and the snoop bits
# that every partition ties low
VIEWS_UNTIMED := scan_en test_mode apb_penable apb_paddr[0] apb_paddr[1] \
    $(foreach bit,47 48 49,cluster?_upd_data[$(bit)]) $(foreach bit,57 64 65,cluster?_snp_data[$(bit)])

# $(call check-views-run,DEF,ABSTRACT,SLOW_MODEL,TYPICAL_MODEL,FAST_MODEL,LOG)
check-views-run = $(PYTHON) scripts/check_views.py --def $(1) --lef $(2) --lib slow=$(3) typical=$(4) fast=$(5) \
    --clocks $(VIEWS_CLOCKS) --notch-clearance $(HATYSA_NOTCH_CLEARANCE) \
    --untimed $(foreach port,$(VIEWS_UNTIMED),'$(port)') | tee $(6)

# $(call check-views-revision,REVISION,TOP_FINAL)
define check-views-revision
.PHONY: check-views-$(1)
check-views-$(1): $(HANDOFF)/$(1)/hatysa.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/hatysa_$(corner).lib) \
    $(2)/hatysa.def scripts/check_views.py
	@mkdir -p $(VIEWS_CHECK)
	$$(call check-views-run,$(2)/hatysa.def,$(HANDOFF)/$(1)/hatysa.lef,$(HANDOFF)/$(1)/hatysa_slow.lib,$(HANDOFF)/$(1)/hatysa_typical.lib,$(HANDOFF)/$(1)/hatysa_fast.lib,$(VIEWS_CHECK)/$(1).log)
endef

$(eval $(call check-views-revision,A,$(HATYSA_FINAL)))
$(eval $(call check-views-revision,B,$(HATYSA_ECO1_FINAL)))
$(eval $(call check-views-revision,C,$(HATYSA_ECO2_FINAL)))
$(eval $(call check-views-revision,D,build/hatysa_1250/final))

.PHONY: check-views check-views-bad
check-views: check-views-A check-views-B check-views-C check-views-D

# Show the check failing on revision A's views with known faults: the router's abstract before it is cut to the L,
# with one pin moved to another layer; a typical model whose APB ports lost their clock; a fast model that is the slow
# one, as a session with both corners loaded would write it; and a slow model without the memory side's valid output.
# A second run takes an abstract cut at the notch's edges, which leaves the wires in the notch's strip uncovered, and a
# third one cut round its pins without the GDS, which leaves other nets' wires beside the pins uncovered.
VIEWS_BAD := $(VIEWS_CHECK)/bad
check-views-bad: $(HATYSA)/views/hatysa_abstract.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/A/hatysa_$(corner).lib) \
    $(HATYSA_FINAL)/hatysa.def $(HATYSA_FINAL)/hatysa.gds scripts/check_views.py flow/common/open_pins.py
	@mkdir -p $(VIEWS_BAD)
	sed '/^  PIN clk$$/,/^  END clk$$/s/LAYER M4/LAYER M5/' $(HATYSA)/views/hatysa_abstract.lef > $(VIEWS_BAD)/hatysa.lef
	sed 's/related_pin : "pclk"/related_pin : "presetn"/' $(HANDOFF)/A/hatysa_typical.lib > $(VIEWS_BAD)/hatysa_typical.lib
	sed 's/pin("mem_req_valid")/pin("mem_req_valid_copy")/' $(HANDOFF)/A/hatysa_slow.lib > $(VIEWS_BAD)/hatysa_slow.lib
	! { $(call check-views-run,$(HATYSA_FINAL)/hatysa.def,$(VIEWS_BAD)/hatysa.lef,$(VIEWS_BAD)/hatysa_slow.lib,$(VIEWS_BAD)/hatysa_typical.lib,$(HANDOFF)/A/hatysa_slow.lib,$(VIEWS_BAD)/bad.log); }
	grep -q 'FAIL every pin has the layout.s layers and shapes: 1 differ, first clk' $(VIEWS_BAD)/bad.log
	grep -q 'FAIL no obstruction enters the notch .*: on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad' $(VIEWS_BAD)/bad.log
	grep -q 'FAIL 980 of 981 ports in the model: missing mem_req_valid' $(VIEWS_BAD)/bad.log
	grep -q 'FAIL every clocked port has .*: [0-9]* have none, first apb_' $(VIEWS_BAD)/bad.log
	grep -q "FAIL the fast model's clock-to-output is below the slow one's at every output" $(VIEWS_BAD)/bad.log
	$(PYTHON) flow/common/open_pins.py $(HATYSA)/views/hatysa_abstract.lef --gds $(HATYSA_FINAL)/hatysa.gds --notch --layers $(HATYSA_ABSTRACT_LAYERS) \
	    --out $(VIEWS_BAD)/hatysa_edge.lef
	! { $(call check-views-run,$(HATYSA_FINAL)/hatysa.def,$(VIEWS_BAD)/hatysa_edge.lef,$(HANDOFF)/A/hatysa_slow.lib,$(HANDOFF)/A/hatysa_typical.lib,$(HANDOFF)/A/hatysa_fast.lib,$(VIEWS_BAD)/edge.log); }
	grep -q 'FAIL the obstructions and pins cover the layout.s wires .*: not on M2' $(VIEWS_BAD)/edge.log
	$(PYTHON) flow/common/open_pins.py $(HATYSA)/views/hatysa_abstract.lef --notch \
	    --notch-clearance $(HATYSA_NOTCH_CLEARANCE) --layers $(HATYSA_ABSTRACT_LAYERS) --out $(VIEWS_BAD)/hatysa_near.lef
	! { $(call check-views-run,$(HATYSA_FINAL)/hatysa.def,$(VIEWS_BAD)/hatysa_near.lef,$(HANDOFF)/A/hatysa_slow.lib,$(HANDOFF)/A/hatysa_typical.lib,$(HANDOFF)/A/hatysa_fast.lib,$(VIEWS_BAD)/near.log); }
	grep -q 'FAIL the obstructions and pins cover the layout.s wires .*: not on M4' $(VIEWS_BAD)/near.log
	@echo "The views check failed on $(VIEWS_BAD), as it must"
