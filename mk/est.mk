# -----------------------------------------------------------------------------
# est.mk  Estimator and timing loop unit test and timing runs
# -----------------------------------------------------------------------------

EST_BUILD := $(BUILD)/est
EST_RTL   := rtl/estimator_divider.v rtl/estimator_log2.v rtl/estimator.v rtl/ta_loop.v
EST_TABLES := rtl/tables/est_log2.hex rtl/tables/est_interp.hex rtl/tables/est_scallop.hex \
              rtl/tables/est_width.hex rtl/tables/est_leak.hex

TEST_TARGETS += test-est

.PHONY: test-est lint-est ooc-est

# ---- lint ------------------------------------------------------------------
lint-est:
	verilator --lint-only -Wall -Irtl --top-module estimator rtl/estimator.v
	verilator --lint-only -Wall -Irtl --top-module ta_loop rtl/ta_loop.v

# ---- unit test -------------------------------------------------------------
$(EST_BUILD)/pair/tb_est: $(EST_RTL) tb/unit/est/tb_est_pair.v tb/unit/est/tb_est.cpp
	mkdir -p $(EST_BUILD)/pair
	verilator --cc --exe --build -j 4 -O2 -Irtl --top-module tb_est_pair \
	    -Mdir $(EST_BUILD)/pair -o tb_est tb/unit/est/tb_est_pair.v tb/unit/est/tb_est.cpp

test-est: lint-est $(EST_BUILD)/pair/tb_est $(EST_TABLES)
	mkdir -p $(EST_BUILD)/check
	$(PYTHON) tb/unit/est/check_est.py --binary $(EST_BUILD)/pair/tb_est --work $(EST_BUILD)/check

# ---- planted faults (outside CI) -------------------------------------------
# Each copy of the estimator carries one fault in the leakage floor, and the
# unit test must run to its end and fail on every copy.
EST_FAULTS        := region width product clamp divisor
EST_FAULT_region  := s/(peak_edge > 6'd24)/(peak_edge > 6'd25)/
EST_FAULT_width   := s/prep_n_eff\[10:7\] != 4'd0/prep_n_eff[10:8] != 3'd0/
EST_FAULT_product := s/{scan_product\[31:0\], 17'd0}/{scan_product[32:0], 16'd0}/
EST_FAULT_clamp   := s/floor_difference\[54\] || //
EST_FAULT_divisor := s/ - {5'd0, scan_weight}//

.PHONY: est-planted
est-planted: $(foreach fault,$(EST_FAULTS),$(EST_BUILD)/planted/$(fault)/check.log)

$(EST_BUILD)/planted/%/check.log: $(EST_RTL) $(EST_TABLES) tb/unit/est/tb_est_pair.v tb/unit/est/tb_est.cpp \
                                  tb/unit/est/check_est.py
	mkdir -p $(EST_BUILD)/planted/$*
	sed -e "$(EST_FAULT_$*)" rtl/estimator.v > $(EST_BUILD)/planted/$*/estimator.v
	! cmp -s rtl/estimator.v $(EST_BUILD)/planted/$*/estimator.v
	verilator --cc --exe --build -j 4 -O2 -I$(EST_BUILD)/planted/$* -Irtl --top-module tb_est_pair \
	    -Mdir $(EST_BUILD)/planted/$*/obj -o tb_est tb/unit/est/tb_est_pair.v tb/unit/est/tb_est.cpp \
	    > $(EST_BUILD)/planted/$*/build.log
	! $(PYTHON) tb/unit/est/check_est.py --binary $(EST_BUILD)/planted/$*/obj/tb_est \
	    --work $(EST_BUILD)/planted/$*/check > $@.part
	grep -q "^test-est: FAIL$$" $@.part
	grep -m 2 "FAIL estimate" $@.part
	mv $@.part $@

# ---- out-of-context timing -------------------------------------------------
# One target per seed, so make -j3 ooc-est places them side by side. A seed
# that misses 133 MHz fails and leaves its log as .part.
EST_OOC       := $(EST_BUILD)/ooc
EST_OOC_SEEDS := 1 2 3
EST_OOC_RUNS  := $(foreach top,estimator ta_loop,$(foreach seed,$(EST_OOC_SEEDS),$(EST_OOC)/$(top)-$(seed).log))

$(EST_OOC)/estimator.json: $(EST_RTL) $(EST_TABLES)
	mkdir -p $(EST_OOC)
	yosys -q -l $(EST_OOC)/estimator-synth.log \
	    -p "read_verilog rtl/estimator_divider.v rtl/estimator_log2.v rtl/estimator.v; synth_ecp5 -nowidelut -top estimator -json $@"

$(EST_OOC)/ta_loop.json: rtl/ta_loop.v
	mkdir -p $(EST_OOC)
	yosys -q -l $(EST_OOC)/ta_loop-synth.log \
	    -p "read_verilog rtl/ta_loop.v; synth_ecp5 -nowidelut -top ta_loop -json $@"

.SECONDEXPANSION:
$(EST_OOC)/%.log: $$(EST_OOC)/$$(firstword $$(subst -, ,$$*)).json
	mkdir -p $(EST_OOC)
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
	    --placer static --seed $(lastword $(subst -, ,$*)) --json $< \
	    --report $(EST_OOC)/$*.json --log $@.part > /dev/null
	mv $@.part $@

ooc-est: $(EST_OOC_RUNS)
	grep -H "Max frequency" $(EST_OOC_RUNS) | sed -n '2~2p'
	grep -H -E "DP16KD|MULT18X18D|TRELLIS_COMB|TRELLIS_FF|TRELLIS_RAMW" $(EST_OOC_RUNS)
