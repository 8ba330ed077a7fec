# Checks that signoff does not make

CHECKS_FLOW ?= $(FLOW_DIR)

# Pick the newest file
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))))

XPROP_NETLIST ?= $(call newest,$(CHECKS_FLOW)/synth/atmr.v $(CHECKS_FLOW)/8_final.v $(CHECKS_FLOW)/9_eco.v $(CHECKS_FLOW)/9_vt.v)
SCAN_DESIGN ?= $(call newest,$(CHECKS_FLOW)/5_*.odb $(CHECKS_FLOW)/[6-9]_*.odb)
VT_DESIGN ?= $(call newest,$(CHECKS_FLOW)/[0-9]_*.odb)
LOOPS_DESIGN ?= $(or $(call newest,$(CHECKS_FLOW)/8_final.v $(CHECKS_FLOW)/9_eco.v $(CHECKS_FLOW)/9_vt.v),$(call newest,$(CHECKS_FLOW)/[5-9]_*.odb $(CHECKS_FLOW)/synth/atmr.v))
SKEW_DESIGN ?= $(call newest,$(CHECKS_FLOW)/[6-9]_*.odb)
FLOORPLAN_DESIGN ?= $(call newest,$(CHECKS_FLOW)/[5-9]_*.odb)

.PHONY: check-free-tracks check-bad-lef checks check-outline check-xprop-rtl check-xprop-gates check-scan check-vt check-loops check-port-skew check-bad-inputs check-metal-spacing check-spacing-cases

checks: check-outline check-xprop-rtl check-xprop-gates check-scan check-vt check-loops check-port-skew check-metal-spacing check-clock-tree report-hold-cells

# Outline, utilization, keep-outs, macro orientation, pin sides, layers,
# the free M7 tracks and the chains, on the newest database
check-outline:
	@mkdir -p build/checks; CHECK_DB=$(FLOORPLAN_DESIGN) openroad -exit -no_init -no_splash flow/check_floorplan.tcl 2>&1 | grep -v 'ODB-0227' | tee build/checks/outline.log; \
	grep -q '^FLOORPLAN CHECK PASS' build/checks/outline.log

check-xprop-rtl:
	checks/xprop.sh rtl

check-xprop-gates:
	checks/xprop.sh gates "$(XPROP_NETLIST)"

check-scan:
	checks/scan.sh "$(SCAN_DESIGN)"

check-vt:
	checks/run_openroad.sh VT checks/vt_share.tcl "$(VT_DESIGN)"

check-loops:
	checks/run_openroad.sh LOOPS checks/loops.tcl "$(LOOPS_DESIGN)"

# Measure both corners
# The fast corner runs even when the slow one fails, so that both are reported.
check-port-skew:
	CHECK_CORNER=ss checks/run_openroad.sh "PORT SKEW" checks/port_skew.tcl "$(SKEW_DESIGN)"; slow=$$?; \
	CHECK_CORNER=ff checks/run_openroad.sh "PORT SKEW" checks/port_skew.tcl "$(SKEW_DESIGN)"; fast=$$?; \
	[ $$slow -eq 0 ] && [ $$fast -eq 0 ]

# Metal spacing at short edges on M1 to M3, over the whole layout
# The flow's deck leaves out every gap between an edge of 36 nm or more and
# a shorter one (checks/metal_spacing.py), and signoff runs it on a share
# of the die's windows. The newest final layout is read.
SPACING_GDS ?= $(call newest,$(CHECKS_FLOW)/8_final.gds $(CHECKS_FLOW)/9_eco.gds $(CHECKS_FLOW)/9_vt.gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
check-metal-spacing:
	@mkdir -p build/checks/logs; \
	if [ -z "$(SPACING_GDS)" ]; then echo "METAL SPACING FAIL: no final layout in $(CHECKS_FLOW)"; exit 1; fi; \
	timeout 1800 $(KLAYOUT_PYTHON) checks/metal_spacing.py "$(SPACING_GDS)" atmr 2>&1 | tee build/checks/logs/metal_spacing.log; \
	status=$${PIPESTATUS[0]}; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 build/checks/logs/metal_spacing.log)" = "METAL SPACING PASS" ]

# The spacing check on a small clean layout and its faulty copy (seconds)
check-spacing-cases:
	PYTHON_EXE="$(KLAYOUT_PYTHON)" tests/cases/checks/spacing_cases.sh

# Run the faulty inputs
check-bad-inputs:
	XPROP_NETLIST="$(XPROP_NETLIST)" SCAN_DESIGN="$(SCAN_DESIGN)" VT_DESIGN="$(VT_DESIGN)" \
	LOOPS_DESIGN="$(LOOPS_DESIGN)" SKEW_DESIGN="$(SKEW_DESIGN)" FLOORPLAN_DESIGN="$(FLOORPLAN_DESIGN)" SPACING_GDS="$(SPACING_GDS)" PYTHON_EXE="$(KLAYOUT_PYTHON)" tests/cases/checks/bad_inputs.sh

# Clock tree budgets on extracted wires
# The SPEF beside the database is read unless CLOCK_SPEF names another.
# ESTIMATE=1 takes placement estimates instead, and every line says so.
CLOCK_DESIGN ?= $(or $(call newest,$(CHECKS_FLOW)/7_route.odb $(CHECKS_FLOW)/8_final.odb $(CHECKS_FLOW)/9_eco.odb $(CHECKS_FLOW)/9_vt.odb),$(call newest,$(CHECKS_FLOW)/[6-9]_*.odb))
CLOCK_SPEF ?=
HOLD_DESIGN ?= $(call newest,$(CHECKS_FLOW)/[6-9]_*.odb)
ESTIMATE ?=
clock_label = $(if $(filter 1,$(ESTIMATE)),CLOCK TREE ESTIMATE,CLOCK TREE)

.PHONY: check-clock-tree report-hold-cells

# Skew, insertion delay and port registers at SS, clock pin slew at TT
check-clock-tree:
	CHECK_CORNER=ss CHECK_SPEF="$(CLOCK_SPEF)" CHECK_ESTIMATE="$(ESTIMATE)" checks/run_openroad.sh "$(clock_label)" checks/clock_tree.tcl "$(CLOCK_DESIGN)"; slow=$$?; \
	CHECK_CORNER=tt CHECK_SPEF="$(CLOCK_SPEF)" CHECK_ESTIMATE="$(ESTIMATE)" checks/run_openroad.sh "$(clock_label)" checks/clock_tree.tcl "$(CLOCK_DESIGN)"; typical=$$?; \
	[ $$slow -eq 0 ] && [ $$typical -eq 0 ]

# Count the hold cells
# A report with no limit, which fails only when it cannot count.
report-hold-cells:
	@mkdir -p build/checks/logs; \
	if [ -z "$(HOLD_DESIGN)" ]; then echo "HOLD CELLS FAIL: no database from clock tree synthesis on in $(CHECKS_FLOW)"; exit 1; fi; \
	CHECK_REPORT=hold_cells CHECK_DESIGN="$(HOLD_DESIGN)" timeout 1800 openroad -exit -no_init -no_splash -threads 2 checks/clock_tree.tcl \
		> build/checks/logs/hold_cells.log 2>&1; \
	grep -E '^(hold cells|HOLD CELLS)' build/checks/logs/hold_cells.log; \
	tail -n 1 build/checks/logs/hold_cells.log | grep -q '^HOLD CELLS REPORTED$$'

# Free reserved M7 tracks in the hand-off abstract (make views first)
FREE_TRACKS_LEF ?= $(VIEWS_DIR)/atmr.lef
check-free-tracks:
	checks/run_openroad.sh "FREE TRACKS" checks/free_tracks.tcl "$(FREE_TRACKS_LEF)"

# Run the free-track check on faulty copies of the abstract
check-bad-lef:
	tests/cases/checks/bad_lef.sh "$(FREE_TRACKS_LEF)"
