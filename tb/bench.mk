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
