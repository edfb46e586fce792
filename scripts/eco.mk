# ----------------------------------------------------------------------
# eco.mk
# Grant path ECO on release 1.1's routed top
# ----------------------------------------------------------------------

# Included from the Makefile. Release 1.1's sources and flow stay as
# they are and build the start, build/lantana_eq/final.odb. The ECO
# copies the sources to build/eco/src, applies eco/*.patch there, and
# runs its stages from that copy, whose build folder is build/eco, so
# that the flow's own finish and view stages write there.

ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_TOP     := $(ECO)/lantana_eq
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPY    := rtl tb flow constraints design.json designs
ECO_BASE    := $(FLOW_LIB) flow/lib/tree.tcl flow/lantana_eq/setup.tcl flow/lantana_eq/clock.tcl \
               flow/lantana_eq/routed_clock.tcl constraints/lantana_eq.func.sdc constraints/lantana_eq.shift.sdc $(VIEWS)
ECO_ROUTE   := $(ECO_BASE) flow/eco/route_lib.tcl flow/stages/eco_route.tcl flow/stages/extract.tcl
ECO_START   := $(CURDIR)/$(TOP)/final.odb
ECO_RUN     := cd $(ECO_SRC) && BLOCK=lantana_eq

RELEASE_1_1_COMMIT := 5a6e677
RELEASE_1_1_RECORD := 87e241d
START_FIGURES      := runs/release_1_1_start.csv

# Release 1.1's sources and flow, which build the start. The Makefile
# itself is left out: it only gains includes.
FROZEN := rtl tb flow/synth.tcl flow/stream.py flow/stamp.sh flow/check_floorplan.py flow/lib flow/stages \
          flow/eq_lane flow/lantana_eq constraints design.json designs

NLDM        := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
                 $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: eco-sources eco-start eco-final check-start-bad

# ---------------------------------------------------------------- sources

$(ECO)/src.done: $(ECO)/hash/src
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r $(ECO_COPY) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@ln -sfn .. $(ECO_SRC)/build
	@ln -sfn ../eq_lane $(ECO)/eq_lane
	@python3 flow/eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) $(ECO)/design.json
	@echo "eco: sources patched by $(notdir $(ECO_PATCHES))"
	@touch $@
$(ECO)/hash/src: $(ECO_PATCHES) flow/eco/design.py $(shell find $(ECO_COPY) -type f) $(FORCE)
	@$(STAMP) $@ $(filter-out $(FORCE),$^)
$(ECO)/design.json: $(ECO)/src.done ;

eco-sources: $(ECO)/src.done

# The new RTL, synthesized by the same script
$(ECO_TOP)/1_synth.v: $(ECO_TOP)/hash/1_synth.v $(ECO)/src.done
	@mkdir -p $(ECO_TOP)/logs
	@start=$$(date +%s); \
	  $(ECO_RUN) $(YOSYS) flow/synth.tcl > ../lantana_eq/logs/synth.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/synth.log; exit 1; }; \
	  echo "eco: synth -> 1_synth.v in $$(( $$(date +%s) - start )) s"
$(ECO_TOP)/hash/1_synth.v: $(ECO)/hash/src $(FORCE)
	@$(STAMP) $@ $(filter-out $(FORCE),$^)

# ---------------------------------------------------------------- start

# The start is built from release 1.1's own sources and flow, which the
# checkout must hold unchanged, and must give release 1.1's figures.
$(ECO)/start.ok: $(TOP)/final.odb scripts/start_figures.py $(START_FIGURES)
	@mkdir -p $(ECO)
	@git diff --quiet $(RELEASE_1_1_COMMIT) -- $(FROZEN) \
	  || { git diff --stat $(RELEASE_1_1_COMMIT) -- $(FROZEN); \
	       echo "eco: the start's sources differ from release 1.1's commit $(RELEASE_1_1_COMMIT)"; exit 1; }
	@set -o pipefail; $(OPENROAD_PY) scripts/start_figures.py compare $< $(START_FIGURES) \
	  $(RELEASE_1_1_RECORD) 2>&1 | tee $(ECO)/start.log
	@touch $@

eco-start: $(ECO)/start.ok

# One cell moved by a site must be reported, and nothing else. The
# unedited database must pass first, or the rejection shows nothing.
START_CHECK_DB ?= $(TOP)/final.odb

check-start-bad: $(START_CHECK_DB) scripts/start_figures.py $(START_FIGURES) tests/cases/start_moved_cell.tcl
	@mkdir -p $(ECO)
	@$(OPENROAD_PY) scripts/start_figures.py compare $(START_CHECK_DB) $(START_FIGURES) \
	  $(RELEASE_1_1_RECORD) > $(ECO)/start_good.log 2>&1 \
	  || { cat $(ECO)/start_good.log; echo "start_figures rejected the unedited database"; exit 1; }
	@grep '^PASS' $(ECO)/start_good.log
	@EDIT_DB=$(START_CHECK_DB) EDIT_OUT=$(ECO)/start_moved.odb openroad -no_init -exit \
	  tests/cases/start_moved_cell.tcl > $(ECO)/start_moved_edit.log 2>&1 \
	  || { tail -n 30 $(ECO)/start_moved_edit.log; exit 1; }
	@grep '^moved' $(ECO)/start_moved_edit.log
	@$(OPENROAD_PY) scripts/start_figures.py compare $(ECO)/start_moved.odb $(START_FIGURES) \
	  $(RELEASE_1_1_RECORD) > $(ECO)/start_bad.log 2>&1 || true
	@rm -f $(ECO)/start_moved.odb
	@grep '^FAIL' $(ECO)/start_bad.log || true
	@grep -q '^FAIL start_figures: 1 of [0-9]* figures .* differ from release 1.1 (placement_sha256)$$' $(ECO)/start_bad.log \
	  && echo "start_figures rejected the moved cell, as it must" \
	  || { echo "start_figures did not report the moved cell alone"; exit 1; }

# ---------------------------------------------------------------- patch

# eco_step output inputs command: one ECO stage, run when the content of
# its inputs changes
define eco_step
$(ECO_TOP)/$(1): $(ECO_TOP)/hash/$(1)
	@mkdir -p $(ECO_TOP)/logs $(ECO_TOP)/reports
	@start=$$$$(date +%s); \
	  ( $(3) ) > $(CURDIR)/$(ECO_TOP)/logs/$(basename $(1)).log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/$(basename $(1)).log; exit 1; }; \
	  echo "eco: $(basename $(1)) in $$$$(( $$$$(date +%s) - start )) s"
$(ECO_TOP)/hash/$(1): $(2) $(FORCE)
	@THREADS=$(4) $(STAMP) $$@ $$(filter-out $(FORCE),$$^)
endef

# Registers whose next state differs, proved where equal
$(eval $(call eco_step,diff.json,$(ECO)/start.ok $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v flow/eco/diff.py flow/eco/netlist.py,\
  python3 flow/eco/diff.py $(TOP)/1_synth.v $(ECO_TOP)/1_synth.v --liberty $(ECO_LIBERTY) --json $(ECO_TOP)/diff.json,1))

# The patch in the start database, dead start cells swept
$(eval $(call eco_step,1_patch.odb,$(ECO_TOP)/diff.json $(ECO)/start.ok flow/eco/apply.py flow/eco/netlist.py,\
  LIBERTY="$(ECO_LIBERTY)" $(OPENROAD_PY) flow/eco/apply.py $(ECO_START) $(ECO_TOP)/1_synth.v $(ECO_TOP)/diff.json \
    $(ECO_TOP)/1_synth.sync $(ECO_TOP)/1_patch.odb $(ECO_TOP)/patch.json,1))

# The frozen table that sign-off reads must be the one that this run's
# query of the removed start cells wrote.
$(ECO_TOP)/frozen.ok: $(ECO_TOP)/1_patch.odb signoff/lantana_eq_eco.frozen.toml
	@cmp -s $(ECO_TOP)/frozen.toml signoff/lantana_eq_eco.frozen.toml \
	  || { diff $(ECO_TOP)/frozen.toml signoff/lantana_eq_eco.frozen.toml | head -n 20; \
	       echo "eco: signoff/lantana_eq_eco.frozen.toml is not what this run's query wrote ($(ECO_TOP)/frozen.toml)"; exit 1; }
	@touch $@

# West-end placement, leaves of their own, chains
$(eval $(call eco_step,2_place.odb,$(ECO_TOP)/1_patch.odb $(ECO_TOP)/frozen.ok flow/eco/place.py $(TOP)/reports/scan_chains.rpt,\
  $(OPENROAD_PY) flow/eco/place.py $(ECO_TOP)/1_patch.odb $(ECO_TOP)/patch.json $(TOP)/reports/scan_chains.rpt \
    $(ECO_TOP)/2_place.odb $(ECO_TOP)/place.json $(ECO_TOP)/reports/scan_chains.rpt,1))

$(eval $(call eco_step,3_legal.odb,$(ECO_TOP)/2_place.odb $(ECO_BASE) flow/eco/legalize.tcl $(ECO)/src.done,\
  $(ECO_RUN) THREADS=$(THREADS) ECO_INPUT=build/lantana_eq/2_place.odb ECO_OUTPUT=build/lantana_eq/3_legal.odb \
    ECO_PLACE=build/lantana_eq/place.json $(OPENROAD) flow/eco/legalize.tcl,$(THREADS)))

$(eval $(call eco_step,4_route.odb,$(ECO_TOP)/3_legal.odb $(ECO_ROUTE) flow/eco/route.tcl flow/eco/unroute.tcl $(ECO)/src.done,\
  $(ECO_RUN) THREADS=$(ROUTE_THREADS) ECO_INPUT=build/lantana_eq/3_legal.odb ECO_OUTPUT=build/lantana_eq/4_route.odb \
    ECO_PATCH_CELLS=build/lantana_eq/2_place.patch_cells ECO_TOUCHED=build/lantana_eq/1_patch.touched \
    $(OPENROAD) flow/eco/route.tcl,$(ROUTE_THREADS)))

$(eval $(call eco_step,5_eco_func.odb,$(ECO_TOP)/4_route.odb $(ECO_ROUTE) flow/eco/repair.tcl $(ECO)/src.done,\
  $(ECO_RUN) THREADS=$(ROUTE_THREADS) ECO_MODE=func ECO_INPUT=build/lantana_eq/4_route.odb \
    ECO_OUTPUT=build/lantana_eq/5_eco_func.odb ECO_START_CELLS=build/lantana_eq/2_place.start_cells \
    $(OPENROAD) flow/eco/repair.tcl,$(ROUTE_THREADS)))

# A second function-mode round on the routed result of the first, which
# times on extracted wires the nets that the first round changed on
# placement estimates. r022's first round read +10.0 ps on its own view
# and -33.9 ps at SS once routed; the same repair on that routed
# database reached +10.5 ps on its view with 102 cells resized, most of
# them by threshold, and no buffer (a probe without its routing).
$(eval $(call eco_step,5_eco_fix.odb,$(ECO_TOP)/5_eco_func.odb $(ECO_ROUTE) flow/eco/repair.tcl $(ECO)/src.done,\
  $(ECO_RUN) THREADS=$(ROUTE_THREADS) ECO_MODE=func ECO_INPUT=build/lantana_eq/5_eco_func.odb \
    ECO_OUTPUT=build/lantana_eq/5_eco_fix.odb ECO_START_CELLS=build/lantana_eq/2_place.start_cells \
    $(OPENROAD) flow/eco/repair.tcl,$(ROUTE_THREADS)))

$(eval $(call eco_step,6_eco_shift.odb,$(ECO_TOP)/5_eco_fix.odb $(ECO_ROUTE) flow/eco/repair.tcl $(ECO)/src.done,\
  $(ECO_RUN) THREADS=$(ROUTE_THREADS) ECO_MODE=shift ECO_INPUT=build/lantana_eq/5_eco_fix.odb \
    ECO_OUTPUT=build/lantana_eq/6_eco_shift.odb ECO_START_CELLS=build/lantana_eq/2_place.start_cells \
    $(OPENROAD) flow/eco/repair.tcl,$(ROUTE_THREADS)))

# Start fill back where its sites are free, then the flow's own finish
$(eval $(call eco_step,7_refill.odb,$(ECO_TOP)/6_eco_shift.odb flow/eco/refill.py,\
  $(OPENROAD_PY) flow/eco/refill.py $(ECO_TOP)/6_eco_shift.odb $(ECO_TOP)/2_place.fillers $(ECO_TOP)/7_refill.odb,1))

$(eval $(call eco_step,final.odb,$(ECO_TOP)/7_refill.odb $(ECO_BASE) flow/stages/finish.tcl flow/lib/clean.tcl $(ECO)/src.done,\
  $(ECO_RUN) THREADS=$(THREADS) FINISH_INPUT=7_refill.odb $(OPENROAD) flow/stages/finish.tcl,$(THREADS)))

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(LANE)/final.gds
	@mkdir -p $(ECO_TOP)/logs
	@start=$$(date +%s); \
	  $(ECO_RUN) klayout -zz -rd design=lantana_eq -rd def_file=build/lantana_eq/final.def \
	    -rd gds_file=build/lantana_eq/final.gds -r flow/stream.py > ../lantana_eq/logs/stream.log 2>&1 \
	  || { tail -n 30 $(ECO_TOP)/logs/stream.log; exit 1; }; \
	  echo "eco: stream -> final.gds in $$(( $$(date +%s) - start )) s"
$(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final.def: $(ECO_TOP)/final.odb
	@test -f $@

# Hand-off views, as the top's
$(ECO_TOP)/handoff/lantana_eq.lef: $(ECO_TOP)/final.gds $(ECO_TOP)/final.spef $(ECO_TOP)/final.v
	@rm -rf $(ECO_TOP)/handoff
	@mkdir -p $(ECO_TOP)/handoff $(ECO_TOP)/logs
	@for corner in SS TT FF; do \
	  echo "eco: handoff $$corner"; \
	  ( $(ECO_RUN) CORNER=$$corner THREADS=$(THREADS) $(OPENROAD) flow/stages/handoff.tcl ) \
	    > $(ECO_TOP)/logs/handoff_$$corner.log 2>&1 \
	    || { tail -n 30 $(ECO_TOP)/logs/handoff_$$corner.log; exit 1; }; \
	done
	@cp $(ECO_TOP)/final.gds  $(ECO_TOP)/handoff/lantana_eq.gds
	@cp $(ECO_TOP)/final.v    $(ECO_TOP)/handoff/lantana_eq.v
	@cp $(ECO_TOP)/final.spef $(ECO_TOP)/handoff/lantana_eq.spef
	@for mode in func shift; do cp $(ECO_SRC)/constraints/lantana_eq.$$mode.sdc $(ECO_TOP)/handoff/; done

eco-final: $(ECO_TOP)/final.gds $(ECO_TOP)/handoff/lantana_eq.lef $(ECO_TOP)/start.clocks.rpt $(ECO_TOP)/final.clocks.rpt $(ECO)/lane_gds.txt

# ---------------------------------------------------------------- clocks

# Register clock arrivals before and after the patch; the mac_clk mean
# sets the grant port budgets.
$(eval $(call eco_step,start.clocks.rpt,$(ECO)/start.ok flow/eco/clocks.tcl,\
  BLOCK=lantana_eq THREADS=$(THREADS) CLOCKS_DB=$(TOP)/final.odb CLOCKS_SPEF=$(TOP)/final.spef \
    CLOCKS_REPORT=$(ECO_TOP)/start.clocks.rpt $(OPENROAD) flow/eco/clocks.tcl,$(THREADS)))

$(eval $(call eco_step,final.clocks.rpt,$(ECO_TOP)/final.odb flow/eco/clocks.tcl,\
  BLOCK=lantana_eq THREADS=$(THREADS) CLOCKS_DB=$(ECO_TOP)/final.odb CLOCKS_SPEF=$(ECO_TOP)/final.spef \
    CLOCKS_REPORT=$(ECO_TOP)/final.clocks.rpt $(OPENROAD) flow/eco/clocks.tcl,$(THREADS)))

# ---------------------------------------------------------------- lane

# The lane does not change; its GDS is held to release 1.1's (r018's
# build/eq_lane/final.gds) and the outcome is printed, not enforced,
# since the top's sign-off judges the lane through its views.
RELEASE_1_1_LANE_GDS := ec0bbdc47d608ce2c473eff9979715e9b7e3b6ff4d30f7947360a7fe9da96c6d

$(ECO)/lane_gds.txt: $(LANE)/final.gds
	@mkdir -p $(ECO)
	@sum=$$(sha256sum $< | cut -d' ' -f1); \
	  if [ "$$sum" = "$(RELEASE_1_1_LANE_GDS)" ]; then verdict="equals release 1.1's"; else verdict="differs from release 1.1's"; fi; \
	  echo "lane GDS sha256 $$sum $$verdict" | tee $@

# ---------------------------------------------------------------- picture

# The routed ECO top's west end with the patch's cells marked, named by
# the run that built it: make eco-picture ECO_PICTURE_RUN=r020
ECO_PICTURE_RUN ?= r020
ECO_PICTURE     := doc/images/lantana_eq_eco_$(ECO_PICTURE_RUN)_west_end.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_TOP)/final.odb flow/eco/picture.py scripts/layout_picture.py
	@mkdir -p $(OWN)/picture doc/images
	$(OPENROAD_PY) flow/eco/picture.py $(ECO_TOP)/final.odb $(ECO_TOP)/2_place.start_cells \
	  $(ECO_TOP)/patch.json $(ECO_TOP)/place.json $(OWN)/picture/lantana_eq_eco.units
	klayout -zz -r scripts/layout_picture.py -rd units=$(OWN)/picture/lantana_eq_eco.units -rd png=$@ \
	  -rd width=1000 -rd title="lantana_eq, release 1.2, $(ECO_PICTURE_RUN), routed west end"
