# Scan shift and reset checks

# Read after flow/hatysa/hatysa.mk, whose folders and RTL lists the prerequisites below name
include tools/sim.mk

CHECKS := build/checks

# The kit models its cells in one flavour only, so netlist copies are mapped onto it
SIM_CELL_MODELS := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v)
SIM_SRAM_MODELS := tb/sram/fakeram7_256x34.sv tb/sram/fakeram7_128x64.sv

# $(call cell-flavour-copy,NETLIST,COPY)
define cell-flavour-copy
	mkdir -p $(dir $(2))
	sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(1) > $(2)
endef

# Fail unless the log holds the testbench's pass line
# $(call expect-pass,LOG,LINE)
expect-pass = grep -q '^$(2)' $(1) || { echo "$(1) has no '$(2)' line"; exit 1; }

# Scan shift

SCAN_RING_STOP_NETLIST ?= $(RING_STOP)/6_stitch.v
SCAN_RING_STOP_CHAINS ?= $(RING_STOP)/6_stitch.chains
SCAN_RING_STOP_FINAL ?= $(wildcard $(RING_STOP_FINAL)/ring_stop.v)
SCAN_HATYSA_NETLIST ?= $(HATYSA)/6_stitch.v
SCAN_HATYSA_CHAINS ?= $(HATYSA)/6_stitch.chains

# The top's check models each ring stop as shift registers of its chain lengths; set to netlist to shift through
# the ring stop's stitched netlist instead
SCAN_PARTITION ?= model

SCAN_TB := tb/scan_shift_check.sv
SCAN_RING_STOP_TB := $(SCAN_TB) tb/scan_shift_ring_stop_tb.sv
SCAN_HATYSA_TB := $(SCAN_TB) tb/scan_shift_hatysa_tb.sv
SCAN_PARTITION_FILES = $(if $(filter netlist,$(SCAN_PARTITION)),$(CHECKS)/scan_shift/partition/netlist.v,\
    tb/ring_stop_scan_model.sv)

$(RING_STOP)/6_stitch.v $(RING_STOP)/6_stitch.chains: $(RING_STOP)/6_stitch.odb
	@test -f $@
$(HATYSA)/6_stitch.v $(HATYSA)/6_stitch.chains: $(HATYSA)/6_stitch.odb
	@test -f $@

# $(call scan-prepare,NETLIST,CHAINS,FOLDER,MORE_OPTIONS)
scan-prepare = $(PYTHON) scripts/scan_shift.py --netlist $(1) --chains $(2) --out $(3) $(4)

# $(call scan-ring-stop,NETLIST,FOLDER,MORE_OPTIONS)
scan-ring-stop = $(call scan-prepare,$(1),$(SCAN_RING_STOP_CHAINS),$(2),$(3)) && \
    $(call simulate,scan_shift_ring_stop_tb,$(SIM_SRAM_MODELS) $(2)/netlist.v $(SCAN_RING_STOP_TB) \
    $(SIM_CELL_MODELS),$(2)/chains.f,$(2)/sim.log)

# $(call scan-hatysa,FOLDER,MORE_OPTIONS)
scan-hatysa = $(call scan-prepare,$(SCAN_HATYSA_NETLIST),$(SCAN_HATYSA_CHAINS),$(1),--partition-netlist \
    $(SCAN_RING_STOP_NETLIST) --partition-chains $(SCAN_RING_STOP_CHAINS) $(2)) && \
    $(call simulate,scan_shift_hatysa_tb,$(SIM_SRAM_MODELS) $(1)/netlist.v $(SCAN_PARTITION_FILES) \
    $(SCAN_HATYSA_TB) $(SIM_CELL_MODELS),$(1)/chains.f,$(1)/sim.log)

.PHONY: scan-shift-ring_stop scan-shift-hatysa scan-shift-ring_stop-bad scan-shift-hatysa-bad scan-shift-bad
scan-shift-ring_stop: $(SCAN_RING_STOP_NETLIST) $(SCAN_RING_STOP_CHAINS) $(SCAN_RING_STOP_FINAL) \
    scripts/scan_shift.py $(SCAN_RING_STOP_TB)
	$(call scan-ring-stop,$(SCAN_RING_STOP_NETLIST),$(CHECKS)/scan_shift/ring_stop)
	$(call expect-pass,$(CHECKS)/scan_shift/ring_stop/sim.log,SCAN SHIFT PASS)
	$(if $(SCAN_RING_STOP_FINAL),$(call scan-ring-stop,$(SCAN_RING_STOP_FINAL),$(CHECKS)/scan_shift/ring_stop_final))
	$(if $(SCAN_RING_STOP_FINAL),$(call expect-pass,$(CHECKS)/scan_shift/ring_stop_final/sim.log,SCAN SHIFT PASS))

scan-shift-hatysa: $(SCAN_HATYSA_NETLIST) $(SCAN_HATYSA_CHAINS) $(SCAN_RING_STOP_NETLIST) $(SCAN_RING_STOP_CHAINS) \
    scripts/scan_shift.py $(SCAN_HATYSA_TB) tb/ring_stop_scan_model.sv
	$(if $(filter netlist,$(SCAN_PARTITION)),$(call scan-prepare,$(SCAN_RING_STOP_NETLIST),$(SCAN_RING_STOP_CHAINS),$(CHECKS)/scan_shift/partition))
	$(call scan-hatysa,$(CHECKS)/scan_shift/hatysa)
	$(call expect-pass,$(CHECKS)/scan_shift/hatysa/sim.log,SCAN SHIFT PASS)

# Show the check failing on copies with one scan input cut (ring stop chain 1) or two swapped (top chain 17)
scan-shift-ring_stop-bad: $(SCAN_RING_STOP_NETLIST) $(SCAN_RING_STOP_CHAINS) scripts/scan_shift.py $(SCAN_RING_STOP_TB)
	! { $(call scan-ring-stop,$(SCAN_RING_STOP_NETLIST),$(CHECKS)/scan_shift/ring_stop_cut,--break cut --break-chain 1); }
	grep -q 'chain 1: BROKEN' $(CHECKS)/scan_shift/ring_stop_cut/sim.log
	@echo "The scan shift check failed on a ring stop netlist with a cut chain, as it must"

scan-shift-hatysa-bad: $(SCAN_HATYSA_NETLIST) $(SCAN_HATYSA_CHAINS) $(SCAN_RING_STOP_NETLIST) $(SCAN_RING_STOP_CHAINS) \
    scripts/scan_shift.py $(SCAN_HATYSA_TB) tb/ring_stop_scan_model.sv
	! { $(call scan-hatysa,$(CHECKS)/scan_shift/hatysa_swap,--break swap --break-chain 17); }
	grep -q 'chain 17: BROKEN' $(CHECKS)/scan_shift/hatysa_swap/sim.log
	@echo "The scan shift check failed on a top netlist with two scan inputs swapped, as it must"

scan-shift-bad: scan-shift-ring_stop-bad scan-shift-hatysa-bad

# Reset from unknown

RESET_RING_STOP_NETLIST ?= $(RING_STOP_NETLIST)
RESET_RING_STOP_FINAL ?= $(wildcard $(RING_STOP_FINAL)/ring_stop.v)
RESET_HATYSA_NETLIST ?= $(HATYSA_CI_NETLIST)
RESET_HATYSA_RTL := $(HATYSA_RTL) $(filter-out $(HATYSA_RTL),$(RING_STOP_RTL))
RESET_RING_STOP_TB := tb/reset_x_ring_stop_tb.sv
RESET_HATYSA_TB := tb/reset_x_hatysa_tb.sv

# The faulty copies each lose the reset of one control flop: the sweep's done flag in the ring stop, and the valid
# flag of the memory-side output in the top
RESET_BAD := $(CHECKS)/reset_x/bad
RESET_BAD_STOP_FILE := rtl/stop_init_sweep.sv
RESET_BAD_STOP_LINE := init_done <= 1'b0;
RESET_BAD_TOP_FILE := rtl/top_mem_output.sv
RESET_BAD_TOP_LINE := out_valid_q <= 1'b0;
RESET_BAD_RING_STOP_RTL := $(patsubst $(RESET_BAD_STOP_FILE),$(RESET_BAD)/$(notdir $(RESET_BAD_STOP_FILE)),$(RING_STOP_RTL))
RESET_BAD_HATYSA_RTL := $(patsubst $(RESET_BAD_TOP_FILE),$(RESET_BAD)/$(notdir $(RESET_BAD_TOP_FILE)),$(RESET_HATYSA_RTL))

# $(call reset-run,TOP,FILES,FOLDER)
reset-run = mkdir -p $(3) && $(call simulate,$(1),$(2) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS),,$(3)/sim.log)

.PHONY: reset-x-ring_stop reset-x-hatysa reset-x-ring_stop-bad reset-x-hatysa-bad reset-x-bad
# $(call reset-ring-stop-gates,NETLIST,FOLDER)
define reset-ring-stop-gates
	$(call cell-flavour-copy,$(1),$(2)/ring_stop.v)
	$(call reset-run,reset_x_ring_stop_tb,rtl/hatysa_pkg.sv $(2)/ring_stop.v $(RESET_RING_STOP_TB),$(2))
	$(call expect-pass,$(2)/sim.log,RESET X PASS)
endef

# The routed netlist, where it exists, runs too, with its scan flops in functional mode
reset-x-ring_stop: $(RING_STOP_RTL) $(RESET_RING_STOP_NETLIST) $(RESET_RING_STOP_FINAL) $(RESET_RING_STOP_TB)
	$(call reset-run,reset_x_ring_stop_tb,$(RING_STOP_RTL) $(RESET_RING_STOP_TB),$(CHECKS)/reset_x/ring_stop_rtl)
	$(call expect-pass,$(CHECKS)/reset_x/ring_stop_rtl/sim.log,RESET X PASS)
	$(call reset-ring-stop-gates,$(RESET_RING_STOP_NETLIST),$(CHECKS)/reset_x/ring_stop_gates)
	$(if $(RESET_RING_STOP_FINAL),$(call reset-ring-stop-gates,$(RESET_RING_STOP_FINAL),$(CHECKS)/reset_x/ring_stop_final))

# The top's netlist keeps the ring stops as black boxes, which the ring stop's synthesized netlist fills
reset-x-hatysa: $(RESET_HATYSA_RTL) $(RESET_HATYSA_NETLIST) $(RESET_RING_STOP_NETLIST) $(RESET_HATYSA_TB)
	$(call reset-run,reset_x_hatysa_tb,$(RESET_HATYSA_RTL) $(RESET_HATYSA_TB),$(CHECKS)/reset_x/hatysa_rtl)
	$(call expect-pass,$(CHECKS)/reset_x/hatysa_rtl/sim.log,RESET X PASS)
	$(call cell-flavour-copy,$(RESET_HATYSA_NETLIST),$(CHECKS)/reset_x/hatysa_gates/hatysa.v)
	$(call cell-flavour-copy,$(RESET_RING_STOP_NETLIST),$(CHECKS)/reset_x/hatysa_gates/ring_stop.v)
	$(call reset-run,reset_x_hatysa_tb,rtl/hatysa_pkg.sv $(CHECKS)/reset_x/hatysa_gates/hatysa.v \
	    $(CHECKS)/reset_x/hatysa_gates/ring_stop.v $(RESET_HATYSA_TB),$(CHECKS)/reset_x/hatysa_gates)
	$(call expect-pass,$(CHECKS)/reset_x/hatysa_gates/sim.log,RESET X PASS)

# Faulty copies of the RTL and their synthesized netlists
$(RESET_BAD)/$(notdir $(RESET_BAD_STOP_FILE)): $(RESET_BAD_STOP_FILE)
	mkdir -p $(@D)
	sed "/$(RESET_BAD_STOP_LINE)/d" $< > $@
	! cmp -s $< $@

$(RESET_BAD)/$(notdir $(RESET_BAD_TOP_FILE)): $(RESET_BAD_TOP_FILE)
	mkdir -p $(@D)
	sed "/$(RESET_BAD_TOP_LINE)/d" $< > $@
	! cmp -s $< $@

$(RESET_BAD)/ring_stop_synth/ring_stop.v: $(RESET_BAD_RING_STOP_RTL) $(RING_STOP_SDC)
	$(call synthesize,ring_stop,$(@D),$(RESET_BAD_RING_STOP_RTL),$(RING_STOP_SDC))

# The top's synthesis reads the ring stop's views where they lie and does not remake them
$(RESET_BAD)/hatysa_synth/hatysa.v: MACRO_LIBS := $(HATYSA_MACRO_LIBS)
$(RESET_BAD)/hatysa_synth/hatysa.v: CELL_LEFS := $(HATYSA_CELL_LEFS)
$(RESET_BAD)/hatysa_synth/hatysa.v: $(RESET_BAD)/$(notdir $(RESET_BAD_TOP_FILE)) $(HATYSA_RTL) $(HATYSA_SDC)
	$(call synthesize,hatysa,$(@D),$(patsubst $(RESET_BAD_TOP_FILE),$<,$(HATYSA_RTL)),$(HATYSA_SDC))

reset-x-ring_stop-bad: $(RESET_BAD_RING_STOP_RTL) $(RESET_BAD)/ring_stop_synth/ring_stop.v $(RESET_RING_STOP_TB)
	! { $(call reset-run,reset_x_ring_stop_tb,$(RESET_BAD_RING_STOP_RTL) $(RESET_RING_STOP_TB),$(RESET_BAD)/ring_stop_rtl); }
	grep -q 'RESET X FAIL' $(RESET_BAD)/ring_stop_rtl/sim.log
	$(call cell-flavour-copy,$(RESET_BAD)/ring_stop_synth/ring_stop.v,$(RESET_BAD)/ring_stop_gates/ring_stop.v)
	! { $(call reset-run,reset_x_ring_stop_tb,rtl/hatysa_pkg.sv $(RESET_BAD)/ring_stop_gates/ring_stop.v \
	    $(RESET_RING_STOP_TB),$(RESET_BAD)/ring_stop_gates); }
	grep -q 'RESET X FAIL' $(RESET_BAD)/ring_stop_gates/sim.log
	@echo "The reset check failed on the ring stop RTL and netlist without the sweep's reset, as it must"

reset-x-hatysa-bad: $(RESET_BAD_HATYSA_RTL) $(RESET_BAD)/hatysa_synth/hatysa.v $(RESET_RING_STOP_NETLIST) \
    $(RESET_HATYSA_TB)
	! { $(call reset-run,reset_x_hatysa_tb,$(RESET_BAD_HATYSA_RTL) $(RESET_HATYSA_TB),$(RESET_BAD)/hatysa_rtl); }
	grep -q 'RESET X FAIL' $(RESET_BAD)/hatysa_rtl/sim.log
	$(call cell-flavour-copy,$(RESET_BAD)/hatysa_synth/hatysa.v,$(RESET_BAD)/hatysa_gates/hatysa.v)
	$(call cell-flavour-copy,$(RESET_RING_STOP_NETLIST),$(RESET_BAD)/hatysa_gates/ring_stop.v)
	! { $(call reset-run,reset_x_hatysa_tb,rtl/hatysa_pkg.sv $(RESET_BAD)/hatysa_gates/hatysa.v \
	    $(RESET_BAD)/hatysa_gates/ring_stop.v $(RESET_HATYSA_TB),$(RESET_BAD)/hatysa_gates); }
	grep -q 'RESET X FAIL' $(RESET_BAD)/hatysa_gates/sim.log
	@echo "The reset check failed on the top RTL and netlist without the output valid's reset, as it must"

reset-x-bad: reset-x-ring_stop-bad reset-x-hatysa-bad

# SRAM models and wrappers: a pattern and its complement, and an unknown output after a cycle without a read
.PHONY: sram-test
sram-test: tests/cases/sram_wrapper.f tb/sram_wrapper_tb.sv $(SIM_SRAM_MODELS)
	@mkdir -p $(CHECKS)/sram
	$(call simulate,sram_wrapper_tb,,tests/cases/sram_wrapper.f,$(CHECKS)/sram/sim.log)
	@$(call expect-pass,$(CHECKS)/sram/sim.log,SRAM WRAPPER PASS)

# Flat timing across the hierarchy

FLAT_TIMING := build/flat_timing
HATYSA_PARASITICS := $(HATYSA)/parasitics

# Extract the top's own wires at one corner, in the same way as the partition's views
$(HATYSA_PARASITICS)/hatysa_%.spef: $(HATYSA_FINAL)/hatysa.def flow/common/extract.tcl flow/common/open_corners.tcl $(ROUTER_HOOKS)
	@mkdir -p $(HATYSA)/logs
	$(HATYSA_CORNER_ENV) CORNERS=$* STAGE_INPUT=$(HATYSA_FINAL)/hatysa.odb SPEF=$@ \
	    $(call layout,flow/common/extract.tcl,$(HATYSA)/logs/extract_$*.log)

# The partition's parasitics are written with its timing views
$(RING_STOP_VIEWS)/ring_stop_%.spef: $(RING_STOP_VIEWS)/ring_stop_%.lib
	@test -f $@

# Read the kit's sequential libraries without the enable condition on the clock gates' clock arcs. With it, a gate whose
# enable is held passes no edge, and the registers behind it go untimed.
FLAT_LIBERTY := $(FLAT_TIMING)/liberty
$(FLAT_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# $(call flat-libs,CORNER_LIBS)
flat-libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIBERTY)/$(notdir $(lib)),$(lib))) \
    $(LIB_DIR)/fakeram7_256x34.lib $(HATYSA_SRAM_LIB)
FLAT_LIBS_slow := $(call flat-libs,$(SLOW_LIBS))
FLAT_LIBS_fast := $(call flat-libs,$(FAST_LIBS))

# One session for each mode and corner, with only that corner loaded
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
FLAT_COPIES := u_stop0 u_stop1 u_stop2 u_stop3
FLAT_UNANNOTATED_PCT := 0.1
FLAT_INPUTS := scripts/flat_timing.tcl $(HATYSA_FINAL)/hatysa.v $(RING_STOP_FINAL)/ring_stop.v \
    $(filter $(FLAT_LIBERTY)/%,$(FLAT_LIBS_slow) $(FLAT_LIBS_fast)) $(HATYSA_SDC) constraints/hatysa_shift.sdc $(SDC_INCLUDES) \
    $(foreach corner,$(FLAT_CORNERS),$(HATYSA_PARASITICS)/hatysa_$(corner).spef $(RING_STOP_VIEWS)/ring_stop_$(corner).spef)

# Constraints of each mode, with the files that the level adds to them
FLAT_SDC_func := $(HATYSA_SDC)
FLAT_SDC_shift := constraints/hatysa_shift.sdc $(SDC_INCLUDES)

# Mode and corner of a session's folder name, such as func_slow
flat-mode = $(word 1,$(subst _, ,$(1)))
flat-corner = $(word 2,$(subst _, ,$(1)))

# $(call flat-spefs,CORNER,COPIES,PARTITION_VIEWS)
flat-spefs = $(foreach copy,$(2),$(copy) $(or $(3),$(RING_STOP_VIEWS))/ring_stop_$(1).spef)

# The base's layouts, unless the last four arguments name a revision's netlists and parasitics folders
# $(call flat-run,MODE,CORNER,FOLDER,COPIES_WITH_PARASITICS,SDC,TOP_NETLIST,PARTITION_NETLIST,TOP_PARASITICS,PARTITION_VIEWS)
define flat-run
mkdir -p $(3) && MODE=$(1) CORNER=$(2) REPORT_DIR=$(3) THREADS=$(THREADS) TOP=hatysa PARTITION=ring_stop LIB_FILES="$(FLAT_LIBS_$(2))" \
    TOP_NETLIST=$(or $(6),$(HATYSA_FINAL)/hatysa.v) PARTITION_NETLIST=$(or $(7),$(RING_STOP_FINAL)/ring_stop.v) \
    TOP_SPEF=$(or $(8),$(HATYSA_PARASITICS))/hatysa_$(2).spef PARTITION_SPEFS="$(call flat-spefs,$(2),$(4),$(9))" SDC=$(5) \
    UNANNOTATED_PCT=$(FLAT_UNANNOTATED_PCT) $(call layout,scripts/flat_timing.tcl,$(3)/flat.log)
endef

$(FLAT_SESSIONS:%=$(FLAT_TIMING)/%/flat.pass): $(FLAT_TIMING)/%/flat.pass: $(FLAT_INPUTS)
	rm -f $@
	$(call flat-run,$(call flat-mode,$*),$(call flat-corner,$*),$(@D),$(FLAT_COPIES),"$(strip $(FLAT_SDC_$(call flat-mode,$*)))")
	@$(call expect-pass,$(@D)/flat.log,FLAT TIMING PASS)
	touch $@

.PHONY: flat-timing flat-timing-bad
flat-timing: $(FLAT_SESSIONS:%=$(FLAT_TIMING)/%/flat.pass)
	@cat $(FLAT_SESSIONS:%=$(FLAT_TIMING)/%/summary.txt)

# Show the check failing without the parasitics of one partition copy, and on a clock period tightened to 850 ps
FLAT_BAD := $(FLAT_TIMING)/bad
flat-timing-bad: $(FLAT_INPUTS)
	! { $(call flat-run,func,slow,$(FLAT_BAD)/no_parasitics,$(filter-out u_stop2,$(FLAT_COPIES)),$(HATYSA_SDC)); }
	grep -q 'FAULT: u_stop2 has no parasitics' $(FLAT_BAD)/no_parasitics/flat.log
	grep -q 'FAULT: .* loaded drivers have no or partial parasitics' $(FLAT_BAD)/no_parasitics/flat.log
	@mkdir -p $(FLAT_BAD)/period
	sed 's/-period 888 /-period 850 /' $(HATYSA_SDC) > $(FLAT_BAD)/period/hatysa_func.sdc
	! cmp -s $(HATYSA_SDC) $(FLAT_BAD)/period/hatysa_func.sdc
	! { $(call flat-run,func,slow,$(FLAT_BAD)/period,$(FLAT_COPIES),$(FLAT_BAD)/period/hatysa_func.sdc); }
	grep -q 'FAULT: setup slack' $(FLAT_BAD)/period/flat.log
	@echo "The flat timing check failed without one copy's parasitics and at a tightened period, as it must"

# IR drop split between the levels

# Static IR drop of both levels together, per rail, from the specification; each level's share is in its limits
IR_TOTAL_PCT := 3.0
# Levels whose sign-off reports are split: the base's, unless a grade names its own
IR_PARTITION_LEVEL ?= ring_stop
IR_TOP_LEVEL ?= hatysa
IR_SPLIT_LIMITS := --partition-limits signoff/$(IR_PARTITION_LEVEL).limits.toml --top-limits signoff/$(IR_TOP_LEVEL).limits.toml \
    --total-pct $(IR_TOTAL_PCT)

.PHONY: ir-split ir-split-bad
ir-split: scripts/ir_split.py
	$(PYTHON) scripts/ir_split.py --partition-report build/signoff/$(IR_PARTITION_LEVEL)/report.json \
	    --top-report build/signoff/$(IR_TOP_LEVEL)/report.json $(IR_SPLIT_LIMITS)

# Show the check failing on a top whose drop is within the total but over its own share
ir-split-bad: scripts/ir_split.py tests/cases/ir_split/ring_stop.json tests/cases/ir_split/hatysa_over_share.json
	@mkdir -p build/checks/ir_split
	! $(PYTHON) scripts/ir_split.py --partition-report tests/cases/ir_split/ring_stop.json \
	    --top-report tests/cases/ir_split/hatysa_over_share.json $(IR_SPLIT_LIMITS) | tee build/checks/ir_split/bad.log
	grep -q 'FAULT: VDD: the top drops 2.400%, over its share of 2%' build/checks/ir_split/bad.log
	@echo "The IR split check failed on a top over its share, as it must"

# Layout targets that sign-off does not measure

TARGETS_CHECK := build/targets
TARGETS_LIMITS := --limits signoff/$(IR_PARTITION_LEVEL).limits.toml signoff/$(IR_TOP_LEVEL).limits.toml
TARGETS_KIT_LEFS := $(TECH_LEF) $(CELL_LEFS) $(filter-out $(CELL_LEFS) $(RING_STOP_LEF),$(HATYSA_CELL_LEFS))

# The final layouts are read where they lie and not rebuilt, so a missing one fails the check
.PHONY: check-targets check-targets-bad
check-targets: scripts/check_targets.py
	@mkdir -p $(TARGETS_CHECK)
	$(PYTHON) scripts/check_targets.py --partition-def $(RING_STOP_FINAL)/ring_stop.def \
	    --top-def $(HATYSA_FINAL)/hatysa.def --lef $(TARGETS_KIT_LEFS) $(RING_STOP_LEF) $(TARGETS_LIMITS) \
	    | tee $(TARGETS_CHECK)/targets.log

# Show the check failing on a hand-made pair with SLVT cells over the limit, a 20 um channel, a cell in the notch
# and a south pin on the west edge
TARGETS_BAD := tests/cases/targets
check-targets-bad: scripts/check_targets.py $(TARGETS_BAD)/ring_stop_slvt.def $(TARGETS_BAD)/hatysa_faults.def \
    $(TARGETS_BAD)/ring_stop.lef
	@mkdir -p $(TARGETS_CHECK)
	! $(PYTHON) scripts/check_targets.py --partition-def $(TARGETS_BAD)/ring_stop_slvt.def \
	    --top-def $(TARGETS_BAD)/hatysa_faults.def --lef $(TARGETS_KIT_LEFS) $(TARGETS_BAD)/ring_stop.lef \
	    $(TARGETS_LIMITS) | tee $(TARGETS_CHECK)/bad.log
	grep -q 'FAIL ring_stop: .* SLVT 60.0%' $(TARGETS_CHECK)/bad.log
	grep -q 'FAIL whole design .* SLVT 54.3%' $(TARGETS_CHECK)/bad.log
	grep -q 'FAIL x gap from u_stop2 to u_stop1 is 20.00 um' $(TARGETS_CHECK)/bad.log
	grep -q 'FAIL 1 cells or macros in the quarter' $(TARGETS_CHECK)/bad.log
	grep -q 'FAIL 1 top pins off their edges: cluster0_req_valid on west' $(TARGETS_CHECK)/bad.log
	@echo "The targets check failed on $(TARGETS_BAD), as it must"

# Flat timing of the base under the 1.25 GHz grade's SRAM derates

# This is an analysis of the released layouts, with constraints/sram_derates.sdc read after each mode's constraints.
# A missed setup or hold check is recorded in the session's verdict and does not stop make. Any other fault, a
# session that ends before its summary or without a verdict line, or a failed exit without a FAIL verdict stops it.
FLAT_SCALED := $(FLAT_TIMING)/scaled
FLAT_SCALED_DERATES := constraints/sram_derates.sdc

# The mode's constraints and the derates, quoted as one list for the session
# $(call flat-scaled-sdc,MODE)
flat-scaled-sdc = "constraints/hatysa_$(1).sdc $(FLAT_SCALED_DERATES)"

# Accept a session whose only faults are missed slack
# $(call expect-analysis,FOLDER)
define expect-analysis
	@grep -q '^Summary in ' $(1)/flat.log || { echo "$(1)/flat.log: the session ended before its summary"; exit 1; }
	@test -s $(1)/summary.txt || { echo "$(1)/summary.txt is missing or empty"; exit 1; }
	@grep -q -E '^FLAT TIMING (PASS|FAIL) ' $(1)/flat.log || { echo "$(1)/flat.log has no verdict line"; exit 1; }
	@test "$$(cat $(1)/exit_status)" = 0 || grep -q '^FLAT TIMING FAIL ' $(1)/flat.log || \
	    { echo "$(1): the session failed without a FAIL verdict"; exit 1; }
	@! grep '^FAULT: ' $(1)/flat.log | grep -v -E '^FAULT: (setup|hold) slack is ' || \
	    { echo "$(1)/flat.log: faults other than missed slack"; exit 1; }
endef

$(FLAT_SESSIONS:%=$(FLAT_SCALED)/%/verdict.txt): $(FLAT_SCALED)/%/verdict.txt: $(FLAT_INPUTS) $(FLAT_SCALED_DERATES)
	rm -f $@ $(@D)/flat.log $(@D)/summary.txt $(@D)/exit_status
	$(call flat-run,$(call flat-mode,$*),$(call flat-corner,$*),$(@D),$(FLAT_COPIES),$(call flat-scaled-sdc,$(call flat-mode,$*))); \
	    echo $$? > $(@D)/exit_status
	$(call expect-analysis,$(@D))
	grep -h -E '^(FLAT TIMING (PASS|FAIL) |FAULT: )' $(@D)/flat.log > $@

.PHONY: flat-timing-a-scaled
flat-timing-a-scaled: $(FLAT_SESSIONS:%=$(FLAT_SCALED)/%/verdict.txt)
	@cat $(FLAT_SESSIONS:%=$(FLAT_SCALED)/%/summary.txt)
	@cat $^

# The metal spacing deck, which the sign-off command's drc check runs on each level's whole GDS (decks.own), shown
# failing on a hand-made layout with gaps under the least spacing at short edges, and passing on the same shapes at it
METAL_SPACE_DECK := signoff/decks/metal_space.drc
METAL_SPACE_CHECK := build/checks/metal_space
# The deck's report path counts from the input's folder unless it is absolute
METAL_SPACE_ABS := $(abspath $(METAL_SPACE_CHECK))
.PHONY: metal-space-bad
metal-space-bad: $(METAL_SPACE_DECK) tests/cases/metal_space/make_cases.py
	@mkdir -p $(METAL_SPACE_CHECK)
	$(PYTHON) tests/cases/metal_space/make_cases.py --bad $(METAL_SPACE_CHECK)/bad.gds --good $(METAL_SPACE_CHECK)/good.gds
	klayout -b -r $(METAL_SPACE_DECK) -rd input=$(METAL_SPACE_ABS)/bad.gds -rd top_cell=metal_space \
	    -rd report=$(METAL_SPACE_ABS)/bad.lyrdb | tee $(METAL_SPACE_CHECK)/bad.log
	grep -q 'METAL SPACE FINISHED' $(METAL_SPACE_CHECK)/bad.log
	test "$$(grep -c '<category>.M3.S.1.</category>' $(METAL_SPACE_CHECK)/bad.lyrdb)" = 2
	test "$$(grep -c '<category>.M4.S.1.</category>' $(METAL_SPACE_CHECK)/bad.lyrdb)" = 1
	test "$$(grep -c '<category>.M8.S.1.</category>' $(METAL_SPACE_CHECK)/bad.lyrdb)" = 1
	klayout -b -r $(METAL_SPACE_DECK) -rd input=$(METAL_SPACE_ABS)/good.gds -rd top_cell=metal_space \
	    -rd report=$(METAL_SPACE_ABS)/good.lyrdb | tee $(METAL_SPACE_CHECK)/good.log
	grep -q 'METAL SPACE FINISHED' $(METAL_SPACE_CHECK)/good.log
	grep -q '<items>' $(METAL_SPACE_CHECK)/good.lyrdb
	! grep -q '<item>' $(METAL_SPACE_CHECK)/good.lyrdb
	@echo "The metal spacing deck found the 4 short gaps of the bad layout and none at the least spacing, as it must"
