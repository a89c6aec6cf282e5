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
	$(LANE_VERILATOR) --top-module fft1024 -Mdir $(LANE_BUILD)/fft1024 -o tb_fft1024 \
	    rtl/fft1024.v tb/unit/lane/tb_fft1024.cpp

$(LANE_BUILD)/lane/tb_lane: $(LANE_RTL) tb/unit/lane/tb_lane.cpp
	$(LANE_VERILATOR) --top-module lane -Mdir $(LANE_BUILD)/lane -o tb_lane \
	    rtl/lane.v tb/unit/lane/tb_lane.cpp

test-lane: lint-lane $(LANE_BUILD)/fft1024/tb_fft1024 $(LANE_BUILD)/lane/tb_lane
	$(PYTHON) tb/unit/lane/check_lane.py --fft $(LANE_BUILD)/fft1024/tb_fft1024 \
	    --lane $(LANE_BUILD)/lane/tb_lane --work $(LANE_BUILD)/check
