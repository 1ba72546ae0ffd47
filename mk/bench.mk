# Testbench at TRACKER_DEPTH 28

BENCH_OUT ?= build/bench_depth28
BENCH_JOBS ?= 4
BENCH_KIT = $(FLOW_HOME)/platforms/asap7/verilog
BENCH_RAMS = fakeram_256x64 fakeram_256x128
BENCH_MODELS = models/fakeregfile_64x64.v
BENCH_JSON = python3 -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
BENCH_RTL = $(shell $(BENCH_JSON) '" ".join(d["files"])')
BENCH_FILES = $(shell $(BENCH_JSON) '" ".join(d["bench"]["files"])')
BENCH_TOP = $(shell $(BENCH_JSON) 'd["bench"]["top"]')
BENCH_TIMESCALE = $(shell $(BENCH_JSON) 'd["bench"]["timescale"]')
BENCH_PERIOD = $(shell $(BENCH_JSON) 'd["clocks"][0]["period_ns"]')

.PHONY: bench-depth28

# The kit's clock gate model relies on timing checks that Verilator does not run, so the
# gate is compiled as its latch and AND gate, the latch open while the clock is low.
define bench_clock_gate
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
endef
export bench_clock_gate

# Build the bench and the design at TRACKER_DEPTH 28 and run the depth 28 case
# The kit's RAM models OR each write into the old word, so copies that store the word are
# compiled instead.
bench-depth28:
	@echo "bench-depth28: building in $(BENCH_OUT)"
	@command -v verilator >/dev/null || { echo "bench-depth28: verilator not found"; exit 1; }
	@test -n "$(strip $(BENCH_RTL))" -a -n "$(strip $(BENCH_FILES))" || \
	  { echo "bench-depth28: no design or bench files from design.json"; exit 1; }
	@rm -rf $(BENCH_OUT)
	@mkdir -p $(BENCH_OUT)/models
	@for ram in $(BENCH_RAMS); do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= (wd_in);/' \
	    $(BENCH_KIT)/$$ram.v >$(BENCH_OUT)/models/$$ram.v; \
	  grep -q 'mem\[addr_in\] <= (wd_in);' $(BENCH_OUT)/models/$$ram.v || \
	    { echo "bench-depth28: no write found in the copy of $$ram"; exit 1; }; \
	done
	@printf '%s\n' "$$bench_clock_gate" >$(BENCH_OUT)/models/clock_gate_cell.sv
	@echo "bench-depth28: compiling $(words $(BENCH_RTL)) design files and $(words $(BENCH_FILES)) bench files"
	@verilator --binary --timing --assert -j $(BENCH_JOBS) --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -DIPF_TB_TRACKER_DEPTH=28 --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_OUT)/obj -o bench $(BENCH_RAMS:%=$(BENCH_OUT)/models/%.v) \
	  $(BENCH_OUT)/models/clock_gate_cell.sv $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) \
	  >$(BENCH_OUT)/build.log 2>&1 || \
	  { tail -n 20 $(BENCH_OUT)/build.log; echo "bench-depth28: build failed, log in $(BENCH_OUT)/build.log"; exit 1; }
	@echo "bench-depth28: running +test=depth28 +period_ns=$(BENCH_PERIOD)"
	@{ $(BENCH_OUT)/obj/bench +verilator+seed+1 +test=depth28 +period_ns=$(BENCH_PERIOD) 2>&1; \
	  echo $$? >$(BENCH_OUT)/run.status; } | tee $(BENCH_OUT)/run.log
	@status=$$(cat $(BENCH_OUT)/run.status); \
	  last=$$(grep -v '^- ' $(BENCH_OUT)/run.log | tail -n 1); \
	  if [ "$$status" != 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	    echo "bench-depth28: FAIL (exit status $$status), log in $(BENCH_OUT)/run.log"; exit 1; \
	  fi
	@echo "bench-depth28: PASS"
