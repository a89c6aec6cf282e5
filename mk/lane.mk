# -----------------------------------------------------------------------------
# lane.mk  Lane unit test and out-of-context timing runs
# -----------------------------------------------------------------------------

LANE_BUILD := $(BUILD)/lane

LANE_FFT_RTL := rtl/fft_delay.v rtl/fft_bf2.v rtl/fft_twiddle.v rtl/fft_cmul.v \
                rtl/fft_stage.v rtl/fft1024.v
LANE_RTL     := $(LANE_FFT_RTL) rtl/ref_corr.v rtl/power_combine.v rtl/lane.v

LANE_VERILATOR := verilator --cc --exe --build -j 4 -O2 -Irtl

TEST_TARGETS += test-lane

.PHONY: test-lane lint-lane ooc-lane

# ---- lint ------------------------------------------------------------------
lint-lane:
	verilator --lint-only -Wall -Irtl --top-module lane rtl/lane.v

# ---- unit test -------------------------------------------------------------
$(LANE_BUILD)/fft1024/tb_fft1024: $(LANE_FFT_RTL) tb/unit/lane/tb_fft1024.cpp
	mkdir -p $(LANE_BUILD)/fft1024
	$(LANE_VERILATOR) --top-module fft1024 -Mdir $(LANE_BUILD)/fft1024 -o tb_fft1024 \
	    rtl/fft1024.v tb/unit/lane/tb_fft1024.cpp

$(LANE_BUILD)/lane/tb_lane: $(LANE_RTL) tb/unit/lane/tb_lane.cpp
	mkdir -p $(LANE_BUILD)/lane
	$(LANE_VERILATOR) --top-module lane -Mdir $(LANE_BUILD)/lane -o tb_lane \
	    rtl/lane.v tb/unit/lane/tb_lane.cpp

test-lane: lint-lane $(LANE_BUILD)/fft1024/tb_fft1024 $(LANE_BUILD)/lane/tb_lane
	$(PYTHON) tb/unit/lane/check_lane.py --fft $(LANE_BUILD)/fft1024/tb_fft1024 \
	    --lane $(LANE_BUILD)/lane/tb_lane --work $(LANE_BUILD)/check

# ---- out-of-context timing -------------------------------------------------
# Every seed is a separate target, so make -j4 ooc-lane places them side by
# side. nextpnr fails a run that misses 133 MHz.
LANE_OOC       := $(LANE_BUILD)/ooc
LANE_OOC_SEEDS := 1 2 3 4
LANE_OOC_RUNS  := $(foreach top,fft1024 lane,$(foreach seed,$(LANE_OOC_SEEDS),$(LANE_OOC)/$(top)-$(seed).log))

$(LANE_OOC)/fft1024.json: $(LANE_FFT_RTL)
	mkdir -p $(LANE_OOC)
	yosys -q -l $(LANE_OOC)/fft1024-synth.log \
	    -p "read_verilog $(LANE_FFT_RTL); synth_ecp5 -nowidelut -top fft1024 -json $@"

$(LANE_OOC)/lane.json: $(LANE_RTL)
	mkdir -p $(LANE_OOC)
	yosys -q -l $(LANE_OOC)/lane-synth.log \
	    -p "read_verilog $(LANE_RTL); synth_ecp5 -nowidelut -top lane -json $@"

.SECONDEXPANSION:
$(LANE_OOC)/%.log: $$(LANE_OOC)/$$(firstword $$(subst -, ,$$*)).json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
	    --placer static --seed $(lastword $(subst -, ,$*)) --json $< \
	    --report $(LANE_OOC)/$*.json --log $@.part > /dev/null
	mv $@.part $@

ooc-lane: $(LANE_OOC_RUNS)
	grep -H "Max frequency" $(LANE_OOC_RUNS) | sed -n '2~2p'
	grep -H -E "DP16KD|MULT18X18D|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW" $(LANE_OOC_RUNS)
