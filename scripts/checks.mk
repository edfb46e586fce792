# ----------------------------------------------------------------------
# checks.mk
# Project checks beyond sign-off, with their failing cases
# ----------------------------------------------------------------------

# Included from the Makefile. Every check reads built results and fails
# when it cannot run. Each *-bad target feeds a check a known fault and
# passes only when the check reports that fault.

OWN         := build/own
OWN_LANE    := build/eq_lane
OWN_TOP     := build/lantana_eq
OPENROAD_PY := openroad -no_init -python -exit

# Databases with scan chains; the routed ones once they exist.
OWN_LANE_DB     ?= $(OWN_LANE)/final.odb
OWN_TOP_DB      ?= $(OWN_TOP)/final.odb
OWN_LANE_CHAINS ?= $(OWN_LANE)/reports/scan_chains.rpt
OWN_TOP_CHAINS  ?= $(OWN_TOP)/reports/scan_chains.rpt

# Flat timing inputs; a SPEF path may hold {corner}.
OWN_LANE_NETLIST ?= $(OWN_LANE)/final.v
OWN_TOP_NETLIST  ?= $(OWN_TOP)/final.v
OWN_LANE_SPEF    ?=
OWN_TOP_SPEF     ?=
FLAT_OPTIONS     ?=

# Placed databases for the README pictures.
LANE_PICTURE_DB ?= $(OWN_LANE)/7_dpl.odb
TOP_PICTURE_DB  ?= $(OWN_TOP)/7_dpl.odb

KIT_LEF      := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
                $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(KIT_LEF)/fakeram_256x64.lef $(OWN_LANE)/views/eq_lane.lef

.PHONY: own-checks own-checks-early own-checks-late own-checks-bad \
        check-scan-lane check-scan-top check-scan-bad \
        check-four-state-lane check-four-state-top check-four-state-bad \
        check-reset-crossing check-reset-crossing-bad \
        check-hold-buffers check-hold-buffers-bad check-slvt check-slvt-bad \
        check-flat-timing check-flat-timing-bad check-port-buffers-bad check-ir-sum check-ir-sum-bad \
        check-bump-sources check-bump-sources-bad check-reset-to-ready check-reset-to-ready-bad pictures

own-checks: own-checks-early check-scan-top own-checks-late

# Those that read the RTL or the lane's database alone, and those that
# read the sign-off runs too; make signoff runs them beside the runs.
own-checks-early: check-scan-lane check-four-state-lane check-four-state-top check-reset-crossing
own-checks-late: check-hold-buffers check-slvt check-flat-timing check-ir-sum check-bump-sources \
                 check-reset-to-ready

own-checks-bad: check-scan-bad check-four-state-bad check-reset-crossing-bad check-hold-buffers-bad \
                check-slvt-bad check-flat-timing-bad check-port-buffers-bad check-ir-sum-bad check-bump-sources-bad \
                check-reset-to-ready-bad

# ---------------------------------------------------------------- scan shift

check-scan-lane: $(OWN_LANE_DB)
	python3 scripts/scan_shift.py eq_lane --db $(OWN_LANE_DB) \
	  --chains $(OWN_LANE_CHAINS) --work $(OWN)/scan_eq_lane

check-scan-top: $(OWN_TOP_DB) $(OWN_LANE_DB)
	python3 scripts/scan_shift.py lantana_eq --db $(OWN_TOP_DB) \
	  --chains $(OWN_TOP_CHAINS) --lane-db $(OWN_LANE_DB) \
	  --lane-chains $(OWN_LANE_CHAINS) --work $(OWN)/scan_lantana_eq --timeout 900

check-scan-bad: $(OWN_LANE_DB)
	@mkdir -p $(OWN)
	@python3 scripts/scan_shift.py eq_lane --db $(OWN_LANE_DB) \
	  --chains $(OWN_LANE_CHAINS) --work $(OWN)/scan_bad \
	  --edit tests/cases/scan_open_si.sed > $(OWN)/scan_bad.log 2>&1 || true
	@cat $(OWN)/scan_bad.log
	@grep -q '^FAIL scan_shift eq_lane: 1 of 2 chains' $(OWN)/scan_bad.log \
	  && echo "scan_shift rejected the open scan input, as it must" \
	  || { echo "scan_shift did not report the open scan input"; exit 1; }

# ---------------------------------------------------------------- four-state

check-four-state-lane:
	python3 scripts/four_state.py eq_lane --work $(OWN)/four_state_eq_lane

check-four-state-top:
	python3 scripts/four_state.py lantana_eq --work $(OWN)/four_state_lantana_eq

check-four-state-bad:
	@mkdir -p $(OWN)
	@python3 scripts/four_state.py eq_lane --work $(OWN)/four_state_bad \
	  --patch rtl/eq_lane.sv tests/cases/four_state_lane_no_reset.sed > $(OWN)/four_state_bad.log 2>&1 || true
	@tail -n 3 $(OWN)/four_state_bad.log
	@grep -q '^FAIL four_state eq_lane: [0-9]* control output samples unknown' $(OWN)/four_state_bad.log \
	  && echo "four_state rejected the lane that is never reset, as it must" \
	  || { echo "four_state did not report the lane that is never reset"; exit 1; }

# ---------------------------------------------------------------- reset crossing

# Both levels run, so that each prints its findings.
check-reset-crossing:
	@status=0; \
	python3 scripts/reset_crossing.py eq_lane --work $(OWN)/reset_crossing_eq_lane || status=1; \
	python3 scripts/reset_crossing.py lantana_eq --work $(OWN)/reset_crossing_lantana_eq || status=1; \
	exit $$status

# The lanes' reset gated with the eq_clk synchronizer's output must be
# reported at every lane's first reset register.
check-reset-crossing-bad:
	@mkdir -p $(OWN)
	@python3 scripts/reset_crossing.py lantana_eq --work $(OWN)/reset_crossing_bad \
	  --patch rtl/eq_reset_tree.sv tests/cases/reset_crossing_lane_reset.sed > $(OWN)/reset_crossing_bad.log 2>&1 || true
	@grep -E '^finding +(u_reset_tree|eq_synced_rst_n)|^FAIL' $(OWN)/reset_crossing_bad.log || true
	@test "$$(grep -cE '^finding +eq_synced_rst_n +-> u_lane[0-7]/rst_n +eq_clk ' $(OWN)/reset_crossing_bad.log)" = 8 \
	  && grep -q '^FAIL reset_crossing lantana_eq: [0-9]* registers' $(OWN)/reset_crossing_bad.log \
	  && echo "reset_crossing rejected the lanes' reset taken from the synchronizer, as it must" \
	  || { echo "reset_crossing did not report the lanes' reset taken from the synchronizer"; exit 1; }

# ---------------------------------------------------------------- hold buffers and SLVT

check-hold-buffers: $(OWN_LANE_DB) $(OWN_TOP_DB)
	$(OPENROAD_PY) scripts/hold_buffers.py eq_lane $(OWN_LANE_DB)
	$(OPENROAD_PY) scripts/hold_buffers.py lantana_eq $(OWN_TOP_DB)

check-hold-buffers-bad: $(OWN_LANE_DB)
	@mkdir -p $(OWN)
	@EDIT_DB=$(OWN_LANE_DB) EDIT_OUT=$(OWN)/hold_bad.odb openroad -no_init -exit \
	  tests/cases/hold_buffers_scan_pairs.tcl > $(OWN)/hold_bad_edit.log 2>&1
	@$(OPENROAD_PY) scripts/hold_buffers.py eq_lane $(OWN)/hold_bad.odb > $(OWN)/hold_bad.log 2>&1 || true
	@grep -E '^(scan|shift|total|FAIL|PASS)' $(OWN)/hold_bad.log
	@grep -q '^FAIL hold_buffers eq_lane: .* limit 8' $(OWN)/hold_bad.log \
	  && echo "hold_buffers rejected two buffers on every scan input, as it must" \
	  || { echo "hold_buffers did not report the excess"; exit 1; }

check-slvt: $(OWN_LANE_DB) $(OWN_TOP_DB)
	$(OPENROAD_PY) scripts/slvt_share.py eq_lane $(OWN_LANE_DB) lantana_eq $(OWN_TOP_DB)

check-slvt-bad: $(OWN_LANE_DB)
	@mkdir -p $(OWN)
	@EDIT_DB=$(OWN_LANE_DB) EDIT_OUT=$(OWN)/slvt_bad.odb openroad -no_init -exit \
	  tests/cases/slvt_swap_half.tcl > $(OWN)/slvt_bad_edit.log 2>&1
	@$(OPENROAD_PY) scripts/slvt_share.py eq_lane $(OWN)/slvt_bad.odb > $(OWN)/slvt_bad.log 2>&1 || true
	@grep -A2 '^level' $(OWN)/slvt_bad.log
	@grep -q '^FAIL slvt_share: eq_lane' $(OWN)/slvt_bad.log \
	  && echo "slvt_share rejected half the cells in SLVT, as it must" \
	  || { echo "slvt_share did not report the SLVT excess"; exit 1; }

# ---------------------------------------------------------------- flat timing

check-flat-timing: $(OWN_TOP_NETLIST) $(OWN_LANE_NETLIST)
	python3 scripts/flat_timing.py --top $(OWN_TOP_NETLIST) --lane $(OWN_LANE_NETLIST) \
	  $(if $(OWN_TOP_SPEF),--top-spef '$(OWN_TOP_SPEF)' --lane-spef '$(OWN_LANE_SPEF)') \
	  --work $(OWN)/flat_timing $(FLAT_OPTIONS)

# Lane 3's registers clocked 300 ps late must show a hold miss at the
# fast corner, on the top's paths into the lane and on its samples timed
# from the pin. Ideal clocks keep the case independent of the tree.
check-flat-timing-bad: $(OWN_TOP_DB) $(OWN_LANE_DB)
	@mkdir -p $(OWN)
	@python3 scripts/flat_timing.py --top $(OWN_TOP_DB) --lane $(OWN_LANE_DB) --ideal \
	  --corners FF --modes func --sdc tests/cases/flat_timing_late_lane.sdc \
	  --work $(OWN)/flat_timing_bad > $(OWN)/flat_timing_bad.log 2>&1 || true
	@grep -E 'worst boundary hold|worst sample hold|^FAIL' $(OWN)/flat_timing_bad.log
	@grep -q '^FAIL flat_timing FF func: hold missed on 1 of 16 lane edges, .* (u_lane3 in)' $(OWN)/flat_timing_bad.log \
	  && echo "flat_timing rejected the late lane clock, as it must" \
	  || { echo "flat_timing did not report the late lane clock"; exit 1; }
	@grep -q '^FAIL flat_timing FF func: sample hold from the pin missed on 1 of 8 ports, .* (smp3)' $(OWN)/flat_timing_bad.log \
	  && echo "flat_timing rejected the late sample clock of lane 3, as it must" \
	  || { echo "flat_timing did not report the late sample clock of lane 3"; exit 1; }

# ---------------------------------------------------------------- reset to grant_ready

# grant_ready must fall within two eq_clk periods of eq_rst_n, at every
# corner, since the eq_clk logic enters reset on the third eq_clk edge
# after eq_rst_n falls. mac_rst_n's delay is printed beside it.
RESET_TO_READY_PS := 1768

RESET_TO_READY_EXTRA ?=

check-reset-to-ready: $(OWN_TOP_NETLIST)
	@mkdir -p $(OWN)/reset_to_ready
	@status=0; \
	for corner in SS TT FF; do \
	  spef='$(OWN_TOP_SPEF)'; spef=$${spef//\{CORNER\}/$$corner}; \
	  test -n "$$spef" || spef=$(OWN_TOP)/final.spef; \
	  log=$(OWN)/reset_to_ready/$$corner.log; \
	  CORNER=$$corner TOP_NETLIST=$(OWN_TOP_NETLIST) TOP_SPEF=$$spef \
	    LANE_LIB=$(OWN_LANE)/views/eq_lane_$${corner,,}.lib EXTRA_SDC=$(RESET_TO_READY_EXTRA) \
	    sta -no_init -exit scripts/reset_to_ready.tcl > $$log 2>&1 || { echo "FAIL reset_to_ready $$corner: sta failed, see $$log"; status=1; continue; }; \
	  grep '^RESULT' $$log; \
	  delay=$$(awk '$$1 == "RESULT" && $$3 == "eq_rst_n" {print $$4}' $$log); \
	  if [ -z "$$delay" ] || [ "$$delay" = none ]; then \
	    echo "FAIL reset_to_ready $$corner: no path from eq_rst_n to grant_ready's fall"; status=1; \
	  elif awk -v d=$$delay 'BEGIN {exit !(d >= $(RESET_TO_READY_PS))}'; then \
	    echo "FAIL reset_to_ready $$corner: grant_ready falls $$delay ps after eq_rst_n, $(RESET_TO_READY_PS) allowed"; status=1; \
	  else \
	    echo "PASS reset_to_ready $$corner: grant_ready falls $$delay ps after eq_rst_n, $(RESET_TO_READY_PS) allowed"; \
	  fi; \
	done; \
	exit $$status

# With the mac_clk reset synchronizer's reset arcs disabled, as on a
# design whose grant_ready follows eq_rst_n only through registers, the
# check must find no path.
check-reset-to-ready-bad: $(OWN_TOP_NETLIST)
	@mkdir -p $(OWN)
	@$(MAKE) --no-print-directory check-reset-to-ready OWN=$(OWN)/reset_to_ready_bad_run \
	  RESET_TO_READY_EXTRA=tests/cases/reset_to_ready_cut.sdc > $(OWN)/reset_to_ready_bad.log 2>&1 || true
	@grep '^FAIL' $(OWN)/reset_to_ready_bad.log || true
	@test "$$(grep -c '^FAIL reset_to_ready [STF][STF]: no path from eq_rst_n' $(OWN)/reset_to_ready_bad.log)" = 3 \
	  && echo "reset_to_ready rejected grant_ready held only by registers, as it must" \
	  || { echo "reset_to_ready did not report the missing path"; exit 1; }

# One sample port wired straight to its lane pin must be reported.
check-port-buffers-bad: $(OWN_TOP_DB) $(OWN_LANE_DB)
	@mkdir -p $(OWN)
	@EDIT_DB=$(OWN_TOP_DB) EDIT_OUT=$(OWN)/port_buffer_bad.odb openroad -no_init -exit \
	  tests/cases/port_buffer_removed.tcl > $(OWN)/port_buffer_bad_edit.log 2>&1
	@python3 scripts/flat_timing.py --top $(OWN)/port_buffer_bad.odb --lane $(OWN_LANE_DB) --ideal \
	  --corners FF --modes func --work $(OWN)/port_buffer_bad > $(OWN)/port_buffer_bad.log 2>&1 || true
	@grep '^FAIL' $(OWN)/port_buffer_bad.log || true
	@grep -q '^FAIL flat_timing FF func: 1 of 960 sample and adc reset ports have no port buffer of their own (first smp5_data\[7\])' \
	  $(OWN)/port_buffer_bad.log \
	  && echo "flat_timing rejected the sample port without a buffer, as it must" \
	  || { echo "flat_timing did not report the sample port without a buffer"; exit 1; }

# ---------------------------------------------------------------- IR drop

check-ir-sum:
	python3 scripts/ir_sum.py --top build/signoff/lantana_eq/report.json \
	  --lane build/signoff/eq_lane/report.json

check-ir-sum-bad:
	@mkdir -p $(OWN)
	@python3 scripts/ir_sum.py --top tests/cases/ir_sum_top.json \
	  --lane tests/cases/ir_sum_lane.json > $(OWN)/ir_sum_bad.log 2>&1 || true
	@cat $(OWN)/ir_sum_bad.log
	@grep -q '^FAIL ir_sum: VDD' $(OWN)/ir_sum_bad.log \
	  && echo "ir_sum rejected 3.03% on VDD, as it must" \
	  || { echo "ir_sum did not report the VDD sum"; exit 1; }

# ---------------------------------------------------------------- bump sources

# The sign-off configuration's supply sources against the top's straps.
check-bump-sources: $(OWN_TOP_DB)
	BUMP_DB=$(OWN_TOP_DB) $(OPENROAD_PY) scripts/bump_sources.py

# One source point moved by 1 um must be reported.
check-bump-sources-bad: $(OWN_TOP_DB)
	@mkdir -p $(OWN)
	@sed '0,/\["M9",  20.000,   19.0\]/s//["M9",  21.000,   19.0]/' signoff/lantana_eq.toml > $(OWN)/bump_bad.toml
	@BUMP_CONFIG=$(OWN)/bump_bad.toml BUMP_DB=$(OWN_TOP_DB) $(OPENROAD_PY) scripts/bump_sources.py \
	  > $(OWN)/bump_bad.log 2>&1 || true
	@grep '^FAIL' $(OWN)/bump_bad.log || true
	@grep -q '^FAIL bump_sources: the sources in .* differ' $(OWN)/bump_bad.log \
	  && echo "bump_sources rejected the moved source point, as it must" \
	  || { echo "bump_sources did not report the moved source point"; exit 1; }

# ---------------------------------------------------------------- pictures

# Pictures by unit carry the run that built their database in their
# name and title, for example: make pictures PICTURE_RUN=r012
PICTURE_RUN   ?= r023
LANE_UNITS_DB ?= $(OWN_LANE)/7_dpl.odb
TOP_UNITS_DB  ?= $(OWN_TOP)/7_dpl.odb
UNIT_PICTURES := doc/images/eq_lane_$(PICTURE_RUN)_placed_units.png \
                 doc/images/eq_lane_$(PICTURE_RUN)_placed_small.png \
                 doc/images/lantana_eq_$(PICTURE_RUN)_placed_units.png \
                 doc/images/lantana_eq_$(PICTURE_RUN)_placed_small.png

pictures: doc/images/lantana_eq_placed.png doc/images/eq_lane_placed.png doc/images/eq_lane_routed.png \
          doc/images/lantana_eq_routed.png $(UNIT_PICTURES)

$(OWN)/picture/eq_lane_$(PICTURE_RUN).units: $(LANE_UNITS_DB) scripts/layout_picture.py $(RTL)
	@mkdir -p $(OWN)/picture
	$(OPENROAD_PY) scripts/layout_picture.py eq_lane $(LANE_UNITS_DB) $@

$(OWN)/picture/lantana_eq_$(PICTURE_RUN).units: $(TOP_UNITS_DB) scripts/layout_picture.py $(RTL)
	@mkdir -p $(OWN)/picture
	$(OPENROAD_PY) scripts/layout_picture.py lantana_eq $(TOP_UNITS_DB) $@

doc/images/eq_lane_$(PICTURE_RUN)_placed_units.png: $(OWN)/picture/eq_lane_$(PICTURE_RUN).units
	klayout -zz -r scripts/layout_picture.py -rd units=$< -rd png=$@ -rd width=1000 \
	  -rd title="eq_lane, $(PICTURE_RUN), placed ($(notdir $(LANE_UNITS_DB)))"

doc/images/lantana_eq_$(PICTURE_RUN)_placed_units.png: $(OWN)/picture/lantana_eq_$(PICTURE_RUN).units
	klayout -zz -r scripts/layout_picture.py -rd units=$< -rd png=$@ -rd width=1200 \
	  -rd title="lantana_eq, $(PICTURE_RUN), placed ($(notdir $(TOP_UNITS_DB)))"

# small ones for the README
doc/images/eq_lane_$(PICTURE_RUN)_placed_small.png: $(OWN)/picture/eq_lane_$(PICTURE_RUN).units
	klayout -zz -r scripts/layout_picture.py -rd units=$< -rd png=$@ -rd width=520

doc/images/lantana_eq_$(PICTURE_RUN)_placed_small.png: $(OWN)/picture/lantana_eq_$(PICTURE_RUN).units
	klayout -zz -r scripts/layout_picture.py -rd units=$< -rd png=$@ -rd width=640

# The routed lane, from its final database.
doc/images/eq_lane_routed.png: $(OWN_LANE)/final.odb scripts/layout_picture.py
	@mkdir -p $(OWN)/picture doc/images
	EXPORT_DB=$(OWN_LANE)/final.odb EXPORT_DEF=$(OWN)/picture/eq_lane_routed.def \
	  openroad -no_init -exit scripts/export_db.tcl > $(OWN)/picture/eq_lane_routed.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(OWN)/picture/eq_lane_routed.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$@

# The routed top, from its final database.
doc/images/lantana_eq_routed.png: $(OWN_TOP)/final.odb scripts/layout_picture.py
	@mkdir -p $(OWN)/picture doc/images
	EXPORT_DB=$(OWN_TOP)/final.odb EXPORT_DEF=$(OWN)/picture/lantana_eq_routed.def \
	  openroad -no_init -exit scripts/export_db.tcl > $(OWN)/picture/lantana_eq_routed.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(OWN)/picture/lantana_eq_routed.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$@

doc/images/lantana_eq_placed.png: $(TOP_PICTURE_DB) scripts/layout_picture.py
	@mkdir -p $(OWN)/picture doc/images
	EXPORT_DB=$(TOP_PICTURE_DB) EXPORT_DEF=$(OWN)/picture/lantana_eq.def \
	  openroad -no_init -exit scripts/export_db.tcl > $(OWN)/picture/lantana_eq.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(OWN)/picture/lantana_eq.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$@

doc/images/eq_lane_placed.png: $(LANE_PICTURE_DB) scripts/layout_picture.py
	@mkdir -p $(OWN)/picture doc/images
	EXPORT_DB=$(LANE_PICTURE_DB) EXPORT_DEF=$(OWN)/picture/eq_lane.def \
	  openroad -no_init -exit scripts/export_db.tcl > $(OWN)/picture/eq_lane.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def=$(OWN)/picture/eq_lane.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$@
