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
	verilator --cc --exe --build -j 4 -O2 -Irtl --top-module tb_est_pair \
	    -Mdir $(EST_BUILD)/pair -o tb_est tb/unit/est/tb_est_pair.v tb/unit/est/tb_est.cpp

test-est: lint-est $(EST_BUILD)/pair/tb_est $(EST_TABLES)
	$(PYTHON) tb/unit/est/check_est.py --binary $(EST_BUILD)/pair/tb_est --work $(EST_BUILD)/check
