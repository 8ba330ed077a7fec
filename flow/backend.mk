# atmr back end: clock tree, routing, finishing, ECO

# Stage databases
CTS_DB   := $(FLOW_DIR)/6_cts.odb
GRT_DB   := $(FLOW_DIR)/7_1_grt.odb
ROUTED   := $(FLOW_DIR)/7_route.odb
CLEANED  := $(FLOW_DIR)/7_2_clean.odb
FINAL    := $(FLOW_DIR)/8_final.odb
FINAL_GDS := $(FLOW_DIR)/8_final.gds
ECO_DB   := $(FLOW_DIR)/9_eco.odb
ECO_GDS  := $(FLOW_DIR)/9_eco.gds

BACKEND_COMMON := flow/setup.tcl flow/figures.tcl flow/padding.tcl flow/atmr_func.sdc
SHIFT_SDC := flow/atmr_shift.sdc

# Kit views for the GDS stream
KIT := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
	$(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT)/lef/fakeram_256x128.lef \
	$(KIT)/lef/fakeram7_64x256.lef
STREAM_GDS := $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
	$(KIT)/gds/asap7sc7p5t_28_R_220121a.gds
STREAM_TECH := $(KIT)/KLayout/asap7.lyt
STREAM_INPUTS := flow/stream_gds.py $(STREAM_TECH) $(STREAM_LEFS) $(STREAM_GDS)

# The kit ships no layout for the fakeram macros. They stay empty cells in
# the GDS, which sign-off reads as black boxes.
STREAM_EMPTY := fakeram.*

# Stream one DEF to GDS
define stream_stage
	@echo "== GDS of $(1)"
	@start=$$(date +%s); \
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(FLOW_DIR)/$(1).def --top atmr --out $(FLOW_DIR)/$(1).gds \
		--tech $(STREAM_TECH) --lef $(STREAM_LEFS) --gds $(STREAM_GDS) --allow-empty '$(STREAM_EMPTY)' \
		2>&1 | tee $(LOG_DIR)/gds_$(1).log; \
	echo "gds $(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# Report one stage in scan shift mode
define shift_report
	@echo "== $(1) in shift mode"
	@start=$$(date +%s); \
	STAGE=$(1) MODE=shift $(OPENROAD) -exit -no_init -threads 8 flow/report.tcl 2>&1 | tee $(LOG_DIR)/report_$(1)_shift.log | grep -v 'ODB-0227'; \
	echo "report $(1) shift: $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

.PHONY: cts grt route route-clean finish gds eco eco-gds shift-reports backend

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTED)
route-clean: $(CLEANED)
finish: $(FINAL)
gds: $(FINAL_GDS)
eco: $(ECO_DB)
eco-gds: $(ECO_GDS)
shift-reports: $(foreach stage,6_cts 7_route 8_final 9_vt,$(FLOW_DIR)/reports/$(stage)_shift.rpt)

# The final database is the Vt ECO's (9_vt), which 'signoff run
# signoff/atmr.toml' judges; the finishing stage's (8_final) is kept for
# comparison. The buffering ECO (9_eco, 'make eco eco-gds') routes the
# whole design again and is not part of the build.
# VT_GDS is set further down, after this line is read, so the GDS is
# named by its path.
backend: $(FINAL_GDS) $(FLOW_DIR)/9_vt.gds shift-reports

# Clock tree and timing repair
# The stage brings the port registers to the mean clock arrival
# (flow/port_clock.tcl) and orders the scan chains by clock arrival
# (flow/scan_order.tcl); SCAN_ORDER=0 keeps the stitched order.
SCAN_ORDER ?= 1
export SCAN_ORDER
$(FLOW_DIR)/cts.sum: $(PLACED) FORCE
	$(call stamp,$(PLACED) $(BACKEND_COMMON) flow/cts.tcl flow/leaf_split.tcl flow/gate_balance.tcl flow/port_clock.tcl flow/scan_order.tcl,echo scan_order=$(SCAN_ORDER) && $(OPENROAD) -version)
$(CTS_DB): $(FLOW_DIR)/cts.sum
	$(call openroad_stage,cts)

# Global routing with repair, then detailed routing
# Detailed routing starts only from a globally routed database whose
# report has been read: 'make grt' stops there.
$(FLOW_DIR)/grt.sum: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(BACKEND_COMMON) flow/grt.tcl flow/wire_model.tcl,$(OPENROAD) -version)
$(GRT_DB): $(FLOW_DIR)/grt.sum
	$(call openroad_stage,grt)

# Cap the router's iterations
# ROUTE_ITERS caps the router's iterations (64 when empty). Past about
# 20 iterations the router is left with a few violations in crowded
# spots and spends 10 to 20 minutes an iteration on one core on them
# (run r16), so the routing stage stops at 22 and the clean-up stage
# gives those spots new wires.
ROUTE_ITERS ?= 22
export ROUTE_ITERS
$(FLOW_DIR)/route.sum: $(GRT_DB) FORCE
	$(call stamp,$(GRT_DB) $(BACKEND_COMMON) flow/route.tcl,echo route_iters=$(ROUTE_ITERS) && $(OPENROAD) -version)
$(ROUTED): $(FLOW_DIR)/route.sum
	$(call openroad_stage,route)

# Detailed routing takes most of the run. It runs at a fixed count of 12
# threads, so that it repeats exactly: the final database, run r19's, was
# routed at 12.
ROUTE_THREADS ?= 12
$(ROUTED): export FLOW_THREADS = $(ROUTE_THREADS)
$(FLOW_DIR)/7_route.spef: $(ROUTED) ;

# Clean up the router's last violations
# A routed database with no violation passes as it is. Otherwise
# flow/route_clean.tcl gives the nets around each violation new wires in
# a new router session, CLEAN_SESSIONS sessions at most (1 to 4), with a
# margin of CLEAN_MARGIN um a session; a session that ends with violations
# and is not the last exits with status 4 and hands 7_2_retry.odb to the
# next. The last session writes its database with what is left, and the
# finishing stage counts it. CLEAN_SESSIONS=0 runs no session and passes
# the routed database on with its violations, which the violation report
# copied beside it lists.
# The defaults are run r19's: one session at 6 threads, a margin of 0
# (the nets named in each violation and those of the cells that touch its
# box), at most 12 iterations, the access points that the routing stage
# stored, and the nets around u_ref_loader.kept[12] rerouted up front,
# since its D pin stops every new session with DRT-1231. It took r18's 10
# violations to none in 7 iterations and 1,290 s. On r18, margins of 2
# and 4 um with the router's own pin access step rerouted far more of the
# design (1,521 nets in the second session) and were stopped with 830
# violations left in the ninth iteration.
CLEAN_SESSIONS ?= 1
CLEAN_ITERS ?= 12
CLEAN_MARGIN ?= 0
CLEAN_THREADS ?= 6
CLEAN_PIN_CELLS ?= u_ref_loader.kept\[12\]$$_DFF_P_
export CLEAN_ITERS CLEAN_MARGIN CLEAN_PIN_CELLS
$(FLOW_DIR)/route_clean.sum: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(FLOW_DIR)/reports/7_route_drc.rpt $(BACKEND_COMMON) flow/eco_common.tcl flow/route_clean.tcl,echo clean_iters=$(CLEAN_ITERS) clean_sessions=$(CLEAN_SESSIONS) clean_margin=$(CLEAN_MARGIN) clean_threads=$(CLEAN_THREADS) clean_pin_cells='$(CLEAN_PIN_CELLS)' && $(OPENROAD) -version)
$(CLEANED): export FLOW_THREADS = $(CLEAN_THREADS)
$(CLEANED): $(FLOW_DIR)/route_clean.sum
	@echo "== route_clean"
	@start=$$(date +%s); rm -f $(FLOW_DIR)/7_2_retry.odb $(LOG_DIR)/route_clean_[0-9]*.log; \
	left=$$(grep -c '^ *violation type:' $(FLOW_DIR)/reports/7_route_drc.rpt); \
	if [ "$$left" -eq 0 ]; then \
		cp $(ROUTED) $@.tmp && mv $@.tmp $@ && cp $(FLOW_DIR)/reports/7_route_drc.rpt $(FLOW_DIR)/reports/7_2_clean_drc.rpt; \
		echo "route_clean: no router violation, 7_route.odb passes as it is" | tee $(LOG_DIR)/route_clean.log; \
		exit 0; \
	fi; \
	if [ $(CLEAN_SESSIONS) -eq 0 ]; then \
		cp $(ROUTED) $@.tmp && mv $@.tmp $@ && cp $(FLOW_DIR)/reports/7_route_drc.rpt $(FLOW_DIR)/reports/7_2_clean_drc.rpt; \
		echo "route_clean: CLEAN_SESSIONS=0, 7_route.odb passes on with its $$left router violations (reports/7_2_clean_drc.rpt)" | tee $(LOG_DIR)/route_clean.log; \
		exit 0; \
	fi; \
	input=$(ROUTED); report=$(FLOW_DIR)/reports/7_route_drc.rpt; session=1; \
	while :; do \
		last=0; [ $$session -ge $(CLEAN_SESSIONS) ] && last=1; \
		CLEAN_INPUT=$$input CLEAN_REPORT=$$report CLEAN_SESSION=$$session CLEAN_LAST=$$last \
			$(OPENROAD) -exit -no_init -threads 8 flow/route_clean.tcl 2>&1 | tee $(LOG_DIR)/route_clean_$$session.log | grep -v 'ODB-0227'; \
		status=$${PIPESTATUS[0]}; \
		if [ $$status -ne 4 ]; then break; fi; \
		echo "route_clean: session $$session left violations; new session"; \
		input=$(FLOW_DIR)/7_2_retry.odb; report=$(FLOW_DIR)/reports/7_2_retry_drc.rpt; session=$$((session + 1)); \
	done; \
	cat $(LOG_DIR)/route_clean_[0-9]*.log > $(LOG_DIR)/route_clean.log; \
	echo "route_clean: $$(( $$(date +%s) - start )) s in $$session sessions" | tee -a $(LOG_DIR)/times.txt; \
	exit $$status

# Fill, final database, netlist and parasitics
$(FLOW_DIR)/finish.sum: $(CLEANED) FORCE
	$(call stamp,$(CLEANED) $(BACKEND_COMMON) flow/finish.tcl,$(OPENROAD) -version)
$(FINAL): $(FLOW_DIR)/finish.sum
	$(call openroad_stage,finish)
$(FLOW_DIR)/8_final.def $(FLOW_DIR)/8_final.spef $(FLOW_DIR)/8_final.v: $(FINAL) ;

$(FLOW_DIR)/gds_final.sum: $(FLOW_DIR)/8_final.def FORCE
	$(call stamp,$(FLOW_DIR)/8_final.def $(STREAM_INPUTS),$(KLAYOUT_PYTHON) -c 'import klayout.db as db; print(db.__version__)')
$(FINAL_GDS): $(FLOW_DIR)/gds_final.sum
	$(call stream_stage,8_final)

# Filled extraction of the final database
# The ECO stage repairs on the extraction with every reserved M7 track
# filled, the worse of the two (specification, routing section), so the
# finishing stage's database gets one too, by flow/m7_fill.mk's recipe.
FINAL_M7_SPEF := $(FLOW_DIR)/8_final_m7.spef
ifneq ($(M7_SPEF),$(FINAL_M7_SPEF))
$(FINAL_M7_SPEF): $(FINAL) $(FLOW_DIR)/8_final.spef FORCE
	@$(MAKE) --no-print-directory extract-m7 EXTRACT_DB=$(FINAL) M7_SPEF=$@
endif

# Route an ECO stage's database in sessions
# A session that stops on a pin without access (status 3) hands its
# database to a new one, eight sessions at most.
define eco_route
	@echo "== $(2)"
	@start=$$(date +%s); rm -f $(FLOW_DIR)/$(1)_retry.odb $(LOG_DIR)/$(2)_[0-9]*.log; \
	input=$(FLOW_DIR)/$(1)_grt.odb; session=1; \
	while :; do \
		ECO_STAGE=$(1) ECO_INPUT=$$input $(OPENROAD) -exit -no_init -threads 8 flow/eco.tcl 2>&1 | tee $(LOG_DIR)/$(2)_$$session.log | grep -v 'ODB-0227'; \
		status=$${PIPESTATUS[0]}; \
		if [ $$status -ne 3 ] || [ $$session -ge $(ECO_SESSIONS) ]; then break; fi; \
		echo "$(2): session $$session stopped on a pin without access; new session"; \
		input=$(FLOW_DIR)/$(1)_retry.odb; session=$$((session + 1)); \
	done; \
	cat $(LOG_DIR)/$(2)_[0-9]*.log > $(LOG_DIR)/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s in $$session sessions" | tee -a $(LOG_DIR)/times.txt; \
	exit $$status
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(LOG_DIR)/$(2).log; then \
		echo "$(2): a constraint names an object that does not exist"; exit 1; fi
endef

# Timing ECO on the final database, in two stages
# The repair stage writes 9_eco_grt.odb with its global routes; the routing
# stage routes it in one session, and after a DRT-1231 stop (status 3)
# again in a new session on 9_eco_retry.odb, eight sessions at most.
ECO_GRT_DB := $(FLOW_DIR)/9_eco_grt.odb
ECO_SESSIONS := 8
$(FLOW_DIR)/eco_repair.sum: $(FINAL) $(FLOW_DIR)/8_final.spef $(FINAL_M7_SPEF) FORCE
	$(call stamp,$(FINAL) $(FLOW_DIR)/8_final.spef $(FINAL_M7_SPEF) $(BACKEND_COMMON) flow/eco_common.tcl flow/eco_repair.tcl,$(OPENROAD) -version)
$(ECO_GRT_DB): $(FLOW_DIR)/eco_repair.sum
	$(call openroad_stage,eco_repair)
$(FLOW_DIR)/9_eco_grt.txt: $(ECO_GRT_DB) ;
$(FLOW_DIR)/eco.sum: $(ECO_GRT_DB) $(FLOW_DIR)/9_eco_grt.txt FORCE
	$(call stamp,$(ECO_GRT_DB) $(FLOW_DIR)/9_eco_grt.txt $(BACKEND_COMMON) flow/eco_common.tcl flow/eco.tcl,echo route_iters=$(ROUTE_ITERS) && $(OPENROAD) -version)
$(ECO_DB): $(FLOW_DIR)/eco.sum
	$(call eco_route,9_eco,eco)
$(FLOW_DIR)/9_eco.def $(FLOW_DIR)/9_eco.spef $(FLOW_DIR)/9_eco.v: $(ECO_DB) ;

$(FLOW_DIR)/gds_eco.sum: $(FLOW_DIR)/9_eco.def FORCE
	$(call stamp,$(FLOW_DIR)/9_eco.def $(STREAM_INPUTS),$(KLAYOUT_PYTHON) -c 'import klayout.db as db; print(db.__version__)')
$(ECO_GDS): $(FLOW_DIR)/gds_eco.sum
	$(call stream_stage,9_eco)

# Hold ECO on the final database, in two stages
# flow/eco_hold.tcl puts delay cells in front of the endpoints under its
# hold target on both extractions and writes 8_hold_grt.odb, and the
# routing sessions route the split nets around the wires that stay.
HOLD_GRT_DB := $(FLOW_DIR)/8_hold_grt.odb
HOLD_DB := $(FLOW_DIR)/8_hold.odb
HOLD_THREADS ?= 8
.PHONY: hold
hold: $(HOLD_DB)
$(HOLD_GRT_DB) $(HOLD_DB): export FLOW_THREADS = $(HOLD_THREADS)
$(FLOW_DIR)/eco_hold.sum: $(FINAL) $(FLOW_DIR)/8_final.spef $(FINAL_M7_SPEF) FORCE
	$(call stamp,$(FINAL) $(FLOW_DIR)/8_final.spef $(FINAL_M7_SPEF) flow/figures.tcl flow/padding.tcl flow/atmr_func.sdc flow/eco_common.tcl flow/hold_cells.tcl flow/eco_hold.tcl,$(OPENROAD) -version)
$(HOLD_GRT_DB): $(FLOW_DIR)/eco_hold.sum
	$(call openroad_stage,eco_hold)
$(FLOW_DIR)/8_hold_grt.txt: $(HOLD_GRT_DB) ;
$(FLOW_DIR)/hold_route.sum: $(HOLD_GRT_DB) $(FLOW_DIR)/8_hold_grt.txt FORCE
	$(call stamp,$(HOLD_GRT_DB) $(FLOW_DIR)/8_hold_grt.txt $(BACKEND_COMMON) flow/eco_common.tcl flow/eco.tcl,echo route_iters=$(ROUTE_ITERS) && $(OPENROAD) -version)
$(HOLD_DB): $(FLOW_DIR)/hold_route.sum
	$(call eco_route,8_hold,hold_route)
$(FLOW_DIR)/8_hold.def $(FLOW_DIR)/8_hold.spef $(FLOW_DIR)/8_hold.v: $(HOLD_DB) ;

# Vt ECO on the final database
# Swaps between Vt flavours, which share outlines and pins, repair setup
# and hold on both extractions without moving a cell or a wire
# (flow/eco_vt.tcl). VT_INPUT names another routed database, such as the
# hold ECO's (8_hold.odb).
VT_INPUT ?= $(FINAL)
VT_DB    := $(FLOW_DIR)/9_vt.odb
VT_GDS   := $(FLOW_DIR)/9_vt.gds
VT_M7_SPEF := $(VT_INPUT:.odb=_m7.spef)
export VT_INPUT
ifneq ($(VT_M7_SPEF),$(FINAL_M7_SPEF))
ifneq ($(VT_M7_SPEF),$(M7_SPEF))
$(VT_M7_SPEF): $(VT_INPUT) $(VT_INPUT:.odb=.spef) FORCE
	@$(MAKE) --no-print-directory extract-m7 EXTRACT_DB=$(VT_INPUT) M7_SPEF=$@
endif
endif
.PHONY: vt vt-gds
vt: $(VT_DB)
vt-gds: $(VT_GDS)
$(FLOW_DIR)/vt.sum: $(VT_INPUT) $(VT_INPUT:.odb=.spef) $(VT_M7_SPEF) FORCE
	$(call stamp,$(VT_INPUT) $(VT_INPUT:.odb=.spef) $(VT_M7_SPEF) flow/figures.tcl flow/atmr_func.sdc flow/eco_vt.tcl,$(OPENROAD) -version)
$(VT_DB): $(FLOW_DIR)/vt.sum
	$(call openroad_stage,eco_vt)
$(FLOW_DIR)/9_vt.def $(FLOW_DIR)/9_vt.spef $(FLOW_DIR)/9_vt.v: $(VT_DB) ;

$(FLOW_DIR)/gds_vt.sum: $(FLOW_DIR)/9_vt.def FORCE
	$(call stamp,$(FLOW_DIR)/9_vt.def $(STREAM_INPUTS),$(KLAYOUT_PYTHON) -c 'import klayout.db as db; print(db.__version__)')
$(VT_GDS): $(FLOW_DIR)/gds_vt.sum
	$(call stream_stage,9_vt)

# Shift-mode reports, one session each
$(FLOW_DIR)/report_6_cts_shift.sum: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(BACKEND_COMMON) $(SHIFT_SDC) flow/report.tcl,$(OPENROAD) -version)
$(FLOW_DIR)/reports/6_cts_shift.rpt: $(FLOW_DIR)/report_6_cts_shift.sum
	$(call shift_report,6_cts)

$(FLOW_DIR)/report_7_route_shift.sum: $(ROUTED) FORCE
	$(call stamp,$(ROUTED) $(FLOW_DIR)/7_route.spef $(BACKEND_COMMON) $(SHIFT_SDC) flow/report.tcl,$(OPENROAD) -version)
$(FLOW_DIR)/reports/7_route_shift.rpt: $(FLOW_DIR)/report_7_route_shift.sum
	$(call shift_report,7_route)

$(FLOW_DIR)/report_8_final_shift.sum: $(FINAL) FORCE
	$(call stamp,$(FINAL) $(FLOW_DIR)/8_final.spef $(BACKEND_COMMON) $(SHIFT_SDC) flow/report.tcl,$(OPENROAD) -version)
$(FLOW_DIR)/reports/8_final_shift.rpt: $(FLOW_DIR)/report_8_final_shift.sum
	$(call shift_report,8_final)

$(FLOW_DIR)/report_9_vt_shift.sum: $(VT_DB) FORCE
	$(call stamp,$(VT_DB) $(FLOW_DIR)/9_vt.spef $(BACKEND_COMMON) $(SHIFT_SDC) flow/report.tcl,$(OPENROAD) -version)
$(FLOW_DIR)/reports/9_vt_shift.rpt: $(FLOW_DIR)/report_9_vt_shift.sum
	$(call shift_report,9_vt)

$(FLOW_DIR)/report_9_eco_shift.sum: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(FLOW_DIR)/9_eco.spef $(BACKEND_COMMON) $(SHIFT_SDC) flow/report.tcl,$(OPENROAD) -version)
$(FLOW_DIR)/reports/9_eco_shift.rpt: $(FLOW_DIR)/report_9_eco_shift.sum
	$(call shift_report,9_eco)
