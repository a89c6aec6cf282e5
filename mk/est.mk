# -----------------------------------------------------------------------------
# est.mk  Estimator and timing loop unit test and timing runs
# -----------------------------------------------------------------------------

EST_BUILD := $(BUILD)/est
EST_RTL   := rtl/estimator_divider.v rtl/estimator_log2.v rtl/estimator.v rtl/ta_loop.v
EST_TABLES := rtl/tables/est_log2.hex rtl/tables/est_interp.hex rtl/tables/est_scallop.hex \
              rtl/tables/est_width.hex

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
