# =============================================================================
# sim.mk                     Testbench builds and runs in Verilator and Poppy
# =============================================================================

SIM_DIR       ?= build/bench
SIM_THREADS   ?= 4
SIM_PERIOD_NS ?= 9.259
SIM_DESIGN    ?= designs/posadas.json
SIM_SEED      ?= 1

SIM_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["files"]))')
SIM_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SIM_DESIGN)"))["bench"]["files"]))')
SIM_RUNS  ?= $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))')

# The kit's OpenRAM models print every access unless VERBOSE is 0
SRAM_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
SRAM_MACROS    := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SIM_MODELS     := $(SRAM_MACROS:%=$(SIM_DIR)/models/%.v)

# Behavioural clock gate for RTL runs: the kit's own model is built from
# primitives that the simulators do not all take.
SIM_CELLS := $(SIM_DIR)/models/sky130_fd_sc_hd__sdlclkp_1.v

SIM_VERILATOR := $(SIM_DIR)/verilator/Vposadas_tb

.PHONY: sim sim-build sim-lint sim-poppy sim-clean

$(SIM_DIR)/models/%.v: $(SRAM_MODEL_DIR)/%.v
	mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' $< > $@

$(SIM_CELLS):
	mkdir -p $(@D)
	printf '%s\n' \
	  'module sky130_fd_sc_hd__sdlclkp_1 (output GCLK, input SCE, input GATE, input CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = GATE | SCE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(SIM_DIR)/files.f: $(SIM_DESIGN) $(SIM_MODELS) $(SIM_CELLS)
	mkdir -p $(@D)
	printf '%s\n' $(SIM_MODELS) $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) > $@

# -----------------------------------------------------------------------------
# Verilator, as the sign-off bench check builds it
# -----------------------------------------------------------------------------

$(SIM_VERILATOR): $(SIM_DIR)/files.f $(SIM_RTL) $(SIM_BENCH)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
	  -j $(SIM_THREADS) --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  --top-module posadas_tb --Mdir $(SIM_DIR)/verilator \
	  -o Vposadas_tb -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator_build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/verilator_build.log; false)

sim-build: $(SIM_VERILATOR)

sim: $(SIM_VERILATOR)
	@status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(SIM_VERILATOR) +verilator+seed+$(SIM_SEED) +test=$$run +period_ns=$(SIM_PERIOD_NS) \
	    > $(SIM_DIR)/run.$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/run.$$run.log | tail -1); \
	  printf '%-10s %-28s %6.1f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
	  grep -q '^BENCH PASS' $(SIM_DIR)/run.$$run.log || status=1; \
	  grep '^FIGURE' $(SIM_DIR)/run.$$run.log || true; \
	done; \
	exit $$status

sim-lint: $(SIM_DIR)/files.f
	verilator --lint-only --timing --timescale 1ns/1ps -Wall -Wno-DECLFILENAME -Wno-ZERODLY \
	  --top-module posadas_tb -f $(SIM_DIR)/files.f

# -----------------------------------------------------------------------------
# Poppy, four-state
# -----------------------------------------------------------------------------

sim-poppy: $(SIM_DIR)/files.f
	@status=0; \
	for run in $(SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/files.f --top posadas_tb --timescale 1ns/1ps \
	    --threads $(SIM_THREADS) --seed $(SIM_SEED) --cache $(SIM_DIR)/poppy \
	    +test=$$run +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/poppy.$$run.log 2>&1 || status=1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/poppy.$$run.log | tail -1); \
	  printf '%-10s %-28s %6.1f s\n' $$run "$${verdict:-no verdict}" $$(echo "$$end - $$start" | bc); \
	  grep -q '^BENCH PASS' $(SIM_DIR)/poppy.$$run.log || status=1; \
	done; \
	exit $$status

sim-clean:
	rm -rf $(SIM_DIR)
