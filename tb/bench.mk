# Testbench at 32 lanes

BENCH32_DIR ?= build/verif/bench32
BENCH32_LIMIT ?= 512
BENCH32_BAD_LIMIT ?= 400

.PHONY: bench32 bench32-bad

# Run every bench run at 32 lanes, held to the specification's 512 cycles
bench32:
	tb/bench32.sh $(BENCH32_DIR) $(BENCH32_LIMIT)

# Run the workload with the limit below the schedule's 463 cycles, so that it must fail
bench32-bad:
	tb/bench32.sh $(BENCH32_DIR) $(BENCH32_BAD_LIMIT) +test=workload

# Worst-case CU cycles on a netlist, the RTL and the model

GATE_CYCLES_DIR ?= build/verif/gate_cycles
GATE_NETLIST ?= $(call newest,$(CHECKS_FLOW)/8_final.v $(CHECKS_FLOW)/9_eco.v $(CHECKS_FLOW)/9_vt.v)
GATE_CYCLES_WRONG := $(GATE_CYCLES_DIR)/wrong_result

.PHONY: gate-cycles gate-cycles-bad rtl-cycles model-cycles

# Run the workload on the newest final netlist, or the one given as GATE_NETLIST
gate-cycles:
	tb/gate_cycles.sh $(GATE_CYCLES_DIR) "$(GATE_NETLIST)"

rtl-cycles:
	tb/gate_cycles.sh $(GATE_CYCLES_DIR) rtl

model-cycles:
	$(PYTHON) tb/model_cycles.py

# Run the workload against a copy whose third expected result has every digit raised by one, so that it must fail
gate-cycles-bad:
	rm -rf $(GATE_CYCLES_WRONG)
	mkdir -p $(GATE_CYCLES_WRONG)
	cp -r tests/cases/workload $(GATE_CYCLES_WRONG)/
	sed -i '4y/0123456789abcdef/123456789abcdef0/' $(GATE_CYCLES_WRONG)/workload/res.hex
	tb/gate_cycles.sh $(GATE_CYCLES_DIR) "$(GATE_NETLIST)" +cases=$(GATE_CYCLES_WRONG)
