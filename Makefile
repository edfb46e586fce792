# ----------------------------------------------------------------------
# Makefile
# Build targets of Lantana-EQ
# ----------------------------------------------------------------------

SHELL := /bin/bash

# ---------------------------------------------------------------- flow

# Runs repeat exactly only with a fixed thread count, which each stage's
# stamp records. On the 15-core build machine the stages on the critical
# path take 8 threads, and routing and the routed repair rounds 12, so
# that the simulations that make signoff runs beside them keep three
# cores.
THREADS ?= 8
export THREADS
ROUTE_THREADS ?= 12

OPENROAD := openroad -no_init -exit
YOSYS    := yosys -c
STAMP    := flow/stamp.sh
FORCE    := .FORCE

LANE := build/eq_lane
TOP  := build/lantana_eq

RTL      := $(sort $(wildcard rtl/*.sv))
FLOW_LIB := flow/lib/kit.tcl flow/lib/frame.tcl flow/lib/open.tcl flow/lib/pins.tcl
VIEWS    := $(LANE)/views/eq_lane.lef $(LANE)/views/eq_lane_ss.lib \
            $(LANE)/views/eq_lane_tt.lib $(LANE)/views/eq_lane_ff.lib

# Each stage runs when the content hash of its inputs changes.
#   $(1) block  $(2) output  $(3) stage script  $(4) inputs
#   $(5) settings for the stage's environment, if any
define stage
build/$(1)/$(2): build/$(1)/hash/$(2)
	@mkdir -p build/$(1)/logs
	@start=$$$$(date +%s); \
	  $(5) BLOCK=$(1) $(OPENROAD) flow/stages/$(3).tcl > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }; \
	  echo "$(1): $(3) -> $(2) in $$$$(( $$$$(date +%s) - start )) s"
build/$(1)/hash/$(2): $(4) $(FORCE)
	@$(STAMP) $$@ $$(filter-out $(FORCE),$$^)
endef

# A routing stage, run and stamped with the routing thread count.
define route_stage
build/$(1)/$(2): build/$(1)/hash/$(2)
	@mkdir -p build/$(1)/logs
	@start=$$$$(date +%s); \
	  THREADS=$(ROUTE_THREADS) BLOCK=$(1) $(OPENROAD) flow/stages/$(3).tcl > build/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }; \
	  echo "$(1): $(3) -> $(2) in $$$$(( $$$$(date +%s) - start )) s"
build/$(1)/hash/$(2): $(4) $(FORCE)
	@THREADS=$(ROUTE_THREADS) $(STAMP) $$@ $$(filter-out $(FORCE),$$^)
endef

# $(1) block  $(2) inputs of every stage  $(3) the routed database that
# the finish stage reads
define block_stages
build/$(1)/1_synth.v: build/$(1)/hash/1_synth.v
	@mkdir -p build/$(1)/logs
	@start=$$$$(date +%s); \
	  BLOCK=$(1) $(YOSYS) flow/synth.tcl > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/synth.log; exit 1; }; \
	  echo "$(1): synth -> 1_synth.v in $$$$(( $$$$(date +%s) - start )) s"
build/$(1)/hash/1_synth.v: flow/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl $(RTL) $(FORCE)
	@$(STAMP) $$@ $$(filter-out $(FORCE),$$^)

$(call stage,$(1),2_floorplan.odb,floorplan,build/$(1)/1_synth.v flow/stages/floorplan.tcl flow/$(1)/floorplan.tcl $(2))
$(call stage,$(1),3_pdn.odb,pdn,build/$(1)/2_floorplan.odb flow/stages/pdn.tcl flow/$(1)/pdn.tcl $(2))
$(call stage,$(1),4_scan.odb,scan_swap,build/$(1)/3_pdn.odb flow/stages/scan_swap.tcl $(2))
$(call stage,$(1),5_gpl.odb,global_place,build/$(1)/4_scan.odb flow/stages/global_place.tcl $(2))
$(call stage,$(1),6_stitch.odb,scan_stitch,build/$(1)/5_gpl.odb flow/stages/scan_stitch.tcl $(2))
$(call stage,$(1),7_dpl.odb,detail_place,build/$(1)/6_stitch.odb flow/stages/detail_place.tcl flow/$(1)/eco.tcl $(2))
$(call stage,$(1),8_cts.odb,cts,build/$(1)/7_dpl.odb flow/stages/cts.tcl flow/$(1)/clock.tcl flow/lib/tree.tcl $(2))
$(call route_stage,$(1),9_grt.odb,global_route,build/$(1)/8_cts.odb flow/stages/global_route.tcl flow/$(1)/clock.tcl flow/lib/tree.tcl $(wildcard flow/$(1)/route.tcl) $(wildcard flow/$(1)/routed_clock.tcl) $(2))
$(call route_stage,$(1),10_shift_hold.odb,shift_hold,build/$(1)/9_grt.odb flow/stages/shift_hold.tcl flow/$(1)/clock.tcl flow/lib/tree.tcl constraints/$(1).shift.sdc $(2))
$(call route_stage,$(1),11_drt.odb,detail_route,build/$(1)/10_shift_hold.odb flow/stages/detail_route.tcl $(2))
$(call stage,$(1),final.odb,finish,build/$(1)/$(3) flow/stages/finish.tcl flow/lib/tree.tcl flow/lib/clean.tcl $(2),FINISH_INPUT=$(3))

# The GDS keeps the kit's cells as instances, in the platform's layers.
build/$(1)/final.gds: build/$(1)/final.odb flow/stream.py
	@start=$$$$(date +%s); \
	  klayout -zz -rd design=$(1) -rd def_file=build/$(1)/final.def -rd gds_file=$$@ \
	    -r flow/stream.py > build/$(1)/logs/stream.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/stream.log; exit 1; }; \
	  echo "$(1): stream -> final.gds in $$$$(( $$$$(date +%s) - start )) s"
endef

LANE_INPUTS := $(FLOW_LIB) flow/eq_lane/setup.tcl $(LANE)/1_synth.v constraints/eq_lane.func.sdc
TOP_INPUTS  := $(FLOW_LIB) flow/lantana_eq/setup.tcl flow/lantana_eq/edge_band.tcl flow/lantana_eq/budgets.tcl flow/lantana_eq/port_buffers.tcl $(TOP)/1_synth.v constraints/lantana_eq.func.sdc $(VIEWS)

# The lane is finished as routed; the top after one repair round in
# function mode and one in shift mode on the routed database, and a
# last slew round. Its clock groups are trimmed at global routing, so
# the function round's trim moves few stages.
$(eval $(call block_stages,eq_lane,$(LANE_INPUTS),11_drt.odb))
$(eval $(call block_stages,lantana_eq,$(TOP_INPUTS),14_eco_slew.odb))

# eco_stage block output input mode: a repair round on the routed
# database, on extracted parasitics
define eco_stage
build/$(1)/$(2): build/$(1)/hash/$(2)
	@mkdir -p build/$(1)/logs
	@start=$$$$(date +%s); \
	  THREADS=$(ROUTE_THREADS) ECO_MODE=$(4) ECO_INPUT=$(3) ECO_OUTPUT=$(2) BLOCK=$(1) \
	    $(OPENROAD) flow/stages/eco.tcl > build/$(1)/logs/$(basename $(2)).log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/$(basename $(2)).log; exit 1; }; \
	  echo "$(1): eco $(4) -> $(2) in $$$$(( $$$$(date +%s) - start )) s"
build/$(1)/hash/$(2): build/$(1)/$(3) constraints/$(1).$(4).sdc flow/stages/eco.tcl flow/stages/eco_route.tcl flow/stages/extract.tcl \
                      flow/lib/tree.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/routed_clock.tcl) $(5) $(FORCE)
	@THREADS=$(ROUTE_THREADS) $(STAMP) $$@ $$(filter-out $(FORCE),$$^)
endef

$(eval $(call eco_stage,lantana_eq,12_eco.odb,11_drt.odb,func,$(TOP_INPUTS)))
$(eval $(call eco_stage,lantana_eq,13_eco_shift.odb,12_eco.odb,shift,$(TOP_INPUTS)))

# The top's slew round: loads that read over the slew target once
# extracted, which repair_design leaves behind a strong driver, are split
# off behind a buffer (r024: four pins at 322.7 to 325.8 ps against 320).
$(TOP)/14_eco_slew.odb: $(TOP)/hash/14_eco_slew.odb
	@mkdir -p $(TOP)/logs
	@start=$$(date +%s); \
	  THREADS=$(ROUTE_THREADS) ECO_INPUT=13_eco_shift.odb ECO_OUTPUT=14_eco_slew.odb BLOCK=lantana_eq \
	    $(OPENROAD) flow/stages/eco_slew.tcl > $(TOP)/logs/14_eco_slew.log 2>&1 \
	  || { tail -n 30 $(TOP)/logs/14_eco_slew.log; exit 1; }; \
	  echo "lantana_eq: eco slew -> 14_eco_slew.odb in $$(( $$(date +%s) - start )) s"
$(TOP)/hash/14_eco_slew.odb: $(TOP)/13_eco_shift.odb constraints/lantana_eq.func.sdc flow/stages/eco_slew.tcl \
                             flow/stages/eco_route.tcl flow/stages/extract.tcl flow/lib/tree.tcl \
                             flow/lantana_eq/clock.tcl $(wildcard flow/lantana_eq/routed_clock.tcl) $(TOP_INPUTS) $(FORCE)
	@THREADS=$(ROUTE_THREADS) $(STAMP) $@ $(filter-out $(FORCE),$^)

# Lane views for the top from the routed lane: abstract, and Liberty and
# parasitics per corner, each corner in a session of its own; netlist
# and constraints as routed.
$(LANE)/views/eq_lane.lef: $(LANE)/hash/views
	@mkdir -p $(LANE)/views
	@for corner in SS TT FF; do \
	  echo "eq_lane: views $$corner"; \
	  BLOCK=eq_lane CORNER=$$corner $(OPENROAD) flow/stages/views.tcl \
	    > $(LANE)/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 $(LANE)/logs/views_$$corner.log; exit 1; }; \
	done
	@cp $(LANE)/final.v $(LANE)/views/eq_lane.v
	@for mode in func shift; do cp constraints/eq_lane.$$mode.sdc $(LANE)/views/; done
$(LANE)/views/eq_lane_%.lib: $(LANE)/views/eq_lane.lef
	@test -f $@
$(LANE)/hash/views: $(LANE)/final.odb flow/stages/views.tcl constraints/eq_lane.shift.sdc $(LANE_INPUTS) $(FORCE)
	@$(STAMP) $@ $(filter-out $(FORCE),$^)

# ---------------------------------------------------------------- checks

# Constraints and supplies on a placed database, one session per mode.
$(LANE)/checks.ok: $(LANE)/5_gpl.odb flow/stages/checks.tcl constraints/eq_lane.shift.sdc
	@for mode in func shift; do \
	  echo "eq_lane: checks $$mode"; \
	  BLOCK=eq_lane MODE=$$mode CHECK_DB=$(LANE)/5_gpl.odb $(OPENROAD) flow/stages/checks.tcl \
	    > $(LANE)/logs/checks_$$mode.log 2>&1 \
	    || { tail -n 30 $(LANE)/logs/checks_$$mode.log; exit 1; }; \
	done
	@touch $@

CHECK_FLOORPLAN := openroad -no_init -python -exit flow/check_floorplan.py

# ---------------------------------------------------------------- targets

.PHONY: $(FORCE) lane-synth lane-floorplan lane-pdn lane-scan lane-gpl lane-stitch lane-place \
        lane-cts lane-route lane-final lane-views \
        top-synth top-floorplan top-pdn top-scan top-gpl top-stitch top-place \
        top-cts top-route top-eco top-final \
        ci-flow check-floorplan-bad check-constraints-bad check-reset-bound-bad

$(FORCE):

lane-synth:     $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn:       $(LANE)/3_pdn.odb
lane-scan:      $(LANE)/4_scan.odb
lane-gpl:       $(LANE)/5_gpl.odb
lane-stitch:    $(LANE)/6_stitch.odb
lane-place:     $(LANE)/7_dpl.odb
	$(CHECK_FLOORPLAN) eq_lane $(LANE)/7_dpl.odb flow/eq_lane/setup.tcl
lane-cts:       $(LANE)/8_cts.odb
lane-route:     $(LANE)/11_drt.odb
lane-final:     $(LANE)/final.gds $(VIEWS)
lane-views:     $(VIEWS)

top-synth:      $(TOP)/1_synth.v
top-floorplan:  $(TOP)/2_floorplan.odb
top-pdn:        $(TOP)/3_pdn.odb
top-scan:       $(TOP)/4_scan.odb
top-gpl:        $(TOP)/5_gpl.odb
top-stitch:     $(TOP)/6_stitch.odb
top-place:      $(TOP)/7_dpl.odb
	$(CHECK_FLOORPLAN) lantana_eq $(TOP)/7_dpl.odb flow/lantana_eq/setup.tcl
top-cts:        $(TOP)/8_cts.odb
top-route:      $(TOP)/11_drt.odb
top-eco:        $(TOP)/14_eco_slew.odb
top-final:      $(TOP)/final.gds

# The top's GDS takes in the routed lane's.
$(TOP)/final.gds: $(LANE)/final.gds

# The lane through global placement, held to its constraints, supplies
# and floorplan targets.
ci-flow: $(LANE)/checks.ok
	$(CHECK_FLOORPLAN) eq_lane $(LANE)/5_gpl.odb flow/eq_lane/setup.tcl

# The floorplan check must reject settings with a wrong pin side.
check-floorplan-bad: $(LANE)/5_gpl.odb
	@if $(CHECK_FLOORPLAN) eq_lane $(LANE)/5_gpl.odb tests/cases/eq_lane_wrong_side.tcl; then \
	  echo "check_floorplan passed a wrong pin side"; exit 1; \
	else \
	  echo "check_floorplan rejected the wrong pin side, as it must"; \
	fi

# The constraint check must reject an SDC that names a missing port.
check-constraints-bad: $(LANE)/5_gpl.odb
	@if BLOCK=eq_lane MODE=func CHECK_DB=$(LANE)/5_gpl.odb CHECK_SDC=tests/cases/eq_lane_unmatched.sdc \
	    $(OPENROAD) flow/stages/checks.tcl > $(LANE)/logs/checks_bad.log 2>&1; then \
	  echo "checks passed an SDC that names a missing port"; exit 1; \
	else \
	  grep '^FAIL' $(LANE)/logs/checks_bad.log; \
	  echo "checks rejected the unmatched constraint, as they must"; \
	fi

# The constraint check must reject a reset synchronizer's first stage
# whose reset pin has lost its bound.
check-reset-bound-bad: $(LANE)/5_gpl.odb
	@mkdir -p $(LANE)/logs
	@sed -f tests/cases/eq_lane_reset_unbounded.sed constraints/eq_lane.func.sdc > $(LANE)/logs/reset_unbounded.sdc
	@if BLOCK=eq_lane MODE=func CHECK_DB=$(LANE)/5_gpl.odb CHECK_SDC=$(LANE)/logs/reset_unbounded.sdc \
	    $(OPENROAD) flow/stages/checks.tcl > $(LANE)/logs/checks_reset_unbounded.log 2>&1; then \
	  echo "checks passed a reset synchronizer with no bound on its reset pin"; exit 1; \
	else \
	  grep '^FAIL' $(LANE)/logs/checks_reset_unbounded.log; \
	  grep -q 'u_adc_reset_clocked_sync.stage1' $(LANE)/logs/checks_reset_unbounded.log \
	    || { echo "checks failed elsewhere than on the reset synchronizer"; exit 1; }; \
	  echo "checks rejected the unbounded reset synchronizer, as they must"; \
	fi

# ---------------------------------------------------------------- CI

# Sign-off groups that need only the sources, one out folder per level.
SIGNOFF_CI := lock,design,bench,coverage,mutants

.PHONY: ci test-model signoff-ci-lane signoff-ci-top early-lane early-top

test-model:
	python3 -m pytest -q model

signoff-ci-lane:
	signoff run signoff/eq_lane.toml --only $(SIGNOFF_CI) --out build/ci/eq_lane

signoff-ci-top:
	signoff run signoff/lantana_eq.toml --only $(SIGNOFF_CI) --out build/ci/lantana_eq

# The lane on the database that CI placed, the top, which CI does not
# place, on its synthesized netlist.
early-lane: $(LANE)/5_gpl.odb
	signoff run signoff/eq_lane.toml --early $(LANE)/5_gpl.odb --out build/ci/eq_lane.early

early-top: $(TOP)/1_synth.v
	signoff run signoff/lantana_eq.toml --early $(TOP)/1_synth.v --out build/ci/lantana_eq.early

# Every step runs, and the closing line counts them.
ci:
	bash scripts/ci.sh

# ---------------------------------------------------------------- sign-off

# Both levels from the sources to GDS, a whole sign-off run of each, the
# lane first, and the project's own checks. RECORD=1 renews
# runs/signoff.csv.
.PHONY: signoff
signoff:
	RECORD=$(RECORD) bash scripts/signoff.sh

# ---------------------------------------------------------------- own checks

include scripts/checks.mk
include scripts/views.mk
