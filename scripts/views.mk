# ----------------------------------------------------------------------
# views.mk
# Hand-off views and hold buffers by corner
# ----------------------------------------------------------------------

# Included from the Makefile after checks.mk. Each level's hand-off
# views are built from its final database and read back by the tools
# that consume them; none of them is committed.

PYTHON_EXE ?= python3
VIEWS_WORK := build/own

# Final databases and parasitics for the hold buffers by corner
HOLD_LANE_DB   ?= $(LANE)/final.odb
HOLD_LANE_SPEF ?= $(LANE)/final.spef
HOLD_TOP_DB    ?= $(TOP)/final.odb
HOLD_TOP_SPEF  ?= $(TOP)/final.spef

.PHONY: views views-lane views-top views-bad \
        hold-by-corner hold-by-corner-lane hold-by-corner-top hold-by-corner-bad

# ---------------------------------------------------------------- hand-off views

# $(1) block  $(2) views of the hardened blocks inside
# Abstract and Liberty come from the final database, one corner per
# session; GDS, netlist, parasitics and constraints are taken as
# finished.
define handoff_views
build/$(1)/handoff/$(1).lef: build/$(1)/final.odb build/$(1)/final.gds build/$(1)/final.spef build/$(1)/final.v \
                             flow/stages/handoff.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc $(2)
	@rm -rf build/$(1)/handoff
	@mkdir -p build/$(1)/handoff build/$(1)/logs
	@for corner in SS TT FF; do \
	  echo "$(1): handoff $$$$corner"; \
	  BLOCK=$(1) CORNER=$$$$corner $(OPENROAD) flow/stages/handoff.tcl \
	    > build/$(1)/logs/handoff_$$$$corner.log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/handoff_$$$$corner.log; exit 1; }; \
	done
	@cp build/$(1)/final.gds  build/$(1)/handoff/$(1).gds
	@cp build/$(1)/final.v    build/$(1)/handoff/$(1).v
	@cp build/$(1)/final.spef build/$(1)/handoff/$(1).spef
	@for mode in func shift; do cp constraints/$(1).$$$$mode.sdc build/$(1)/handoff/; done
endef

# The finish stage writes these beside the final database.
build/%/final.spef: build/%/final.odb
	@test -f $@
build/%/final.v: build/%/final.odb
	@test -f $@

$(eval $(call handoff_views,eq_lane,))
$(eval $(call handoff_views,lantana_eq,$(VIEWS)))

views: views-lane views-top

views-lane: $(LANE)/handoff/eq_lane.lef
	$(PYTHON_EXE) scripts/read_views.py eq_lane $(LANE)/handoff --work $(VIEWS_WORK)/read_views_eq_lane

# The top's netlist is read with the lane's own hand-off views.
views-top: $(TOP)/handoff/lantana_eq.lef $(LANE)/handoff/eq_lane.lef
	$(PYTHON_EXE) scripts/read_views.py lantana_eq $(TOP)/handoff --macro eq_lane=$(LANE)/handoff \
	  --work $(VIEWS_WORK)/read_views_lantana_eq

# A lane abstract with one pin renamed must be rejected.
views-bad: $(LANE)/handoff/eq_lane.lef
	@rm -rf $(VIEWS_WORK)/views_bad
	@mkdir -p $(VIEWS_WORK)/views_bad
	@cp $(LANE)/handoff/* $(VIEWS_WORK)/views_bad/
	@sed -i -E 's/^(  (PIN|END) )dec_valid$$/\1dec_ready/' $(VIEWS_WORK)/views_bad/eq_lane.lef
	@$(PYTHON_EXE) scripts/read_views.py eq_lane $(VIEWS_WORK)/views_bad \
	  --work $(VIEWS_WORK)/read_views_bad > $(VIEWS_WORK)/views_bad.log 2>&1 || true
	@grep '^FAIL' $(VIEWS_WORK)/views_bad.log || true
	@grep -q '^FAIL read_views: openroad: .* abstract pins: 1 netlist ports missing (first dec_valid), 1 not in the netlist (first dec_ready)' \
	    $(VIEWS_WORK)/views_bad.log \
	  && echo "read_views rejected the abstract with a renamed pin, as it must" \
	  || { echo "read_views did not report the renamed pin"; exit 1; }

# ---------------------------------------------------------------- hold buffers by corner

hold-by-corner: hold-by-corner-lane hold-by-corner-top

hold-by-corner-lane: $(HOLD_LANE_DB)
	python3 scripts/hold_by_corner.py eq_lane --db $(HOLD_LANE_DB) --spef $(HOLD_LANE_SPEF) \
	  --sdc 'constraints/eq_lane.{mode}.sdc' --work $(VIEWS_WORK)/hold_by_corner_eq_lane

# The top is timed with the lane views that it was built with.
hold-by-corner-top: $(HOLD_TOP_DB) $(VIEWS)
	python3 scripts/hold_by_corner.py lantana_eq --db $(HOLD_TOP_DB) --spef $(HOLD_TOP_SPEF) \
	  --sdc 'constraints/lantana_eq.{mode}.sdc' \
	  --lef $(LANE)/views/eq_lane.lef --lib '$(LANE)/views/eq_lane_{corner}.lib' \
	  --work $(VIEWS_WORK)/hold_by_corner_lantana_eq --timeout 7200

# Without the shift constraints the check must not run.
hold-by-corner-bad: $(HOLD_LANE_DB)
	@rm -rf $(VIEWS_WORK)/hold_by_corner_bad
	@mkdir -p $(VIEWS_WORK)/hold_by_corner_bad
	@cp constraints/eq_lane.func.sdc $(VIEWS_WORK)/hold_by_corner_bad/
	@python3 scripts/hold_by_corner.py eq_lane --db $(HOLD_LANE_DB) --spef $(HOLD_LANE_SPEF) \
	  --sdc '$(VIEWS_WORK)/hold_by_corner_bad/eq_lane.{mode}.sdc' \
	  --work $(VIEWS_WORK)/hold_by_corner_bad > $(VIEWS_WORK)/hold_by_corner_bad.log 2>&1 || true
	@cat $(VIEWS_WORK)/hold_by_corner_bad.log
	@grep -q '^FAIL hold_by_corner: no shift constraints at ' $(VIEWS_WORK)/hold_by_corner_bad.log \
	  && echo "hold_by_corner rejected the missing shift constraints, as it must" \
	  || { echo "hold_by_corner did not report the missing shift constraints"; exit 1; }
