# atmr hand-off views

# Final database and its parasitics, GDS and netlist
# Make does not build these: an ECO run rebuilds them, and the views
# follow their content.
VIEWS_DIR     ?= build/views
VIEWS_DB      ?= $(FLOW_DIR)/9_vt.odb
VIEWS_SPEF    ?= $(VIEWS_DB:.odb=.spef)
VIEWS_SPEF_SS ?= $(VIEWS_SPEF)
VIEWS_SPEF_TT ?= $(VIEWS_SPEF)
VIEWS_SPEF_FF ?= $(VIEWS_SPEF)
VIEWS_GDS     ?= $(VIEWS_DB:.odb=.gds)
VIEWS_NETLIST ?= $(VIEWS_DIR)/atmr.v
VIEWS_THREADS ?= 2
export VIEWS_DIR VIEWS_THREADS

VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LOGS := $(VIEWS_DIR)/logs
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# One extraction serves both corners unless each has its own
ifeq ($(VIEWS_SPEF_SS),$(VIEWS_SPEF_FF))
VIEWS_PARASITICS := atmr.spef
else
VIEWS_PARASITICS := atmr_ss.spef atmr_ff.spef
endif
VIEWS_SDC := $(foreach mode,func shift,$(foreach corner,ss tt ff,atmr_$(mode)_$(corner).sdc))
VIEW_FILES := atmr.v atmr.lef atmr_ss.lib atmr_ff.lib atmr.gds $(VIEWS_PARASITICS) $(VIEWS_SDC)

# Stop when an input is missing
define views_need
	@for file in $(1); do \
		[ -f "$$file" ] || { echo "views: $$file is missing (the final database comes from 'make vt vt-gds')"; exit 1; }; \
	done
endef

# Time one step into the views' log
VIEWS_TIME = /usr/bin/time -a -o $(VIEWS_LOGS)/times.txt -f '$(1): %e s, %M kB peak'

# Run one OpenROAD session of the views
# Each session runs with VIEWS_THREADS threads, and stops on a constraint that names
# nothing, as the flow's stages do.
define views_session
	@echo "== $(1)"
	@mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	@$(call VIEWS_TIME,$(1)) env $(2) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS) $(3) 2>&1 \
		| tee $(VIEWS_LOGS)/$(1).log | grep -v -E 'ODB-0227|ODB-0394|STA-1212'; \
	status=$${PIPESTATUS[0]}; \
	tail -n 1 $(VIEWS_LOGS)/times.txt; \
	exit $$status
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(VIEWS_LOGS)/$(1).log; then \
		echo "$(1): a constraint names an object that does not exist"; exit 1; fi
endef

# Copy one file into the views
define views_copy
	@mkdir -p $(VIEWS_LOGS)
	@echo "== copy $(1) to $(2)"
	@$(call VIEWS_TIME,copy $(notdir $(2))) cp $(1) $(2).tmp
	@mv $(2).tmp $(2)
endef

.PHONY: views loop-report

views: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES))
	@cd $(VIEWS_DIR) && sha256sum $(VIEW_FILES) > SHA256SUMS
	@echo "== views of $(VIEWS_DB) in $(VIEWS_DIR)"
	@echo "GDS: $(VIEWS_GDS) copied to $(VIEWS_DIR)/atmr.gds"
	@cat $(VIEWS_DIR)/SHA256SUMS

# M7 metal from the GDS
$(VIEWS_WORK)/m7_metal.sum: FORCE
	$(call views_need,$(VIEWS_GDS))
	$(call stamp,$(VIEWS_GDS) flow/m7_metal.py,$(KLAYOUT_PYTHON) -c 'import klayout.db as db; print(db.__version__)')
$(VIEWS_WORK)/m7_metal.txt: $(VIEWS_WORK)/m7_metal.sum
	@mkdir -p $(VIEWS_LOGS)
	@echo "== M7 metal of $(VIEWS_GDS)"
	@$(call VIEWS_TIME,m7_metal) $(KLAYOUT_PYTHON) flow/m7_metal.py --gds $(VIEWS_GDS) --top atmr --out $@ 2>&1 \
		| tee $(VIEWS_LOGS)/m7_metal.log; \
	status=$${PIPESTATUS[0]}; \
	tail -n 1 $(VIEWS_LOGS)/times.txt; \
	exit $$status

# Netlist and abstract
$(VIEWS_WORK)/abstract.sum: FORCE
	$(call views_need,$(VIEWS_DB))
	$(call stamp,$(VIEWS_DB) flow/views.tcl,$(OPENROAD) -version)
$(VIEWS_DIR)/atmr.lef $(VIEWS_DIR)/atmr.v &: $(VIEWS_WORK)/abstract.sum $(VIEWS_WORK)/m7_metal.txt
	$(call views_session,abstract,VIEWS_DB=$(VIEWS_DB) VIEWS_M7_METAL=$(VIEWS_WORK)/m7_metal.txt,flow/views.tcl)

# Timing models, one session a corner
$(VIEWS_WORK)/model_ss.sum: FORCE
	$(call views_need,$(VIEWS_DB) $(VIEWS_SPEF_SS))
	$(call stamp,$(VIEWS_DB) $(VIEWS_SPEF_SS) flow/views_model.tcl flow/views_common.tcl flow/corner_libs.tcl flow/atmr_func.sdc,$(OPENROAD) -version)
$(VIEWS_DIR)/atmr_ss.lib: $(VIEWS_WORK)/model_ss.sum
	$(call views_session,model_ss,VIEWS_CORNER=ss VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_SS),flow/views_model.tcl)

$(VIEWS_WORK)/model_ff.sum: FORCE
	$(call views_need,$(VIEWS_DB) $(VIEWS_SPEF_FF))
	$(call stamp,$(VIEWS_DB) $(VIEWS_SPEF_FF) flow/views_model.tcl flow/views_common.tcl flow/corner_libs.tcl flow/atmr_func.sdc,$(OPENROAD) -version)
$(VIEWS_DIR)/atmr_ff.lib: $(VIEWS_WORK)/model_ff.sum
	$(call views_session,model_ff,VIEWS_CORNER=ff VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF_FF),flow/views_model.tcl)

# GDS, parasitics and constraints as they are
$(VIEWS_WORK)/gds.sum: FORCE
	$(call views_need,$(VIEWS_GDS))
	$(call stamp,$(VIEWS_GDS),true)
$(VIEWS_DIR)/atmr.gds: $(VIEWS_WORK)/gds.sum
	$(call views_copy,$(VIEWS_GDS),$@)

$(VIEWS_WORK)/spef.sum: FORCE
	$(call views_need,$(VIEWS_SPEF_SS))
	$(call stamp,$(VIEWS_SPEF_SS),true)
$(VIEWS_DIR)/atmr.spef $(VIEWS_DIR)/atmr_ss.spef: $(VIEWS_WORK)/spef.sum
	$(call views_copy,$(VIEWS_SPEF_SS),$@)

$(VIEWS_WORK)/spef_ff.sum: FORCE
	$(call views_need,$(VIEWS_SPEF_FF))
	$(call stamp,$(VIEWS_SPEF_FF),true)
$(VIEWS_DIR)/atmr_ff.spef: $(VIEWS_WORK)/spef_ff.sum
	$(call views_copy,$(VIEWS_SPEF_FF),$@)

# Constraints, one session a mode and corner
# Each names the register that sign-off counts the port budgets from at
# that corner, so the helper that finds it stays on the build machine.
SDC_HELPER := /opt/signoff/sdc.tcl
define views_sdc
$$(VIEWS_WORK)/sdc_$(1)_$(2).sum: FORCE
	$$(call views_need,$$(VIEWS_DB) $$(VIEWS_SPEF_$(3)) $$(SDC_HELPER))
	$$(call stamp,$$(VIEWS_DB) $$(VIEWS_SPEF_$(3)) $$(SDC_HELPER) flow/views_sdc.tcl flow/views_common.tcl flow/corner_libs.tcl flow/atmr_$(1).sdc,$$(OPENROAD) -version)
$$(VIEWS_DIR)/atmr_$(1)_$(2).sdc: $$(VIEWS_WORK)/sdc_$(1)_$(2).sum
	$$(call views_session,sdc_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DB=$$(VIEWS_DB) VIEWS_SPEF=$$(VIEWS_SPEF_$(3)),flow/views_sdc.tcl)
endef
$(foreach mode,func shift,$(foreach corner,ss tt ff,$(eval $(call views_sdc,$(mode),$(corner),$(shell echo $(corner) | tr a-z A-Z)))))

# Loop paths on the final netlist at SS
loop-report: $(VIEWS_DIR)/loop_paths.rpt
$(VIEWS_WORK)/loop_paths.sum: $(VIEWS_NETLIST) FORCE
	$(call views_need,$(VIEWS_NETLIST) $(VIEWS_SPEF_SS))
	$(call stamp,$(VIEWS_NETLIST) $(VIEWS_SPEF_SS) flow/loop_paths.tcl flow/corner_libs.tcl flow/atmr_func.sdc,$(OPENROAD) -version)
$(VIEWS_DIR)/loop_paths.rpt: $(VIEWS_WORK)/loop_paths.sum
	$(call views_session,loop_paths,VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_SPEF_SS),flow/loop_paths.tcl)
