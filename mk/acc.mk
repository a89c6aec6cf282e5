# -----------------------------------------------------------------------------
# acc.mk  Accumulator unit test and out-of-context timing runs
# -----------------------------------------------------------------------------

ACC_BUILD := $(BUILD)/acc
ACC_RTL   := rtl/profile_ram.v rtl/profile_acc.v

TEST_TARGETS += test-acc

.PHONY: test-acc lint-acc ooc-acc

# ---- lint --------------------------------------------------------------------
lint-acc:
	verilator --lint-only -Wall -Irtl --top-module profile_acc rtl/profile_acc.v

# ---- unit test ---------------------------------------------------------------
$(ACC_BUILD)/sim/Vtb_profile_acc: $(ACC_RTL) tb/unit/acc/tb_profile_acc.v
	mkdir -p $(ACC_BUILD)/sim
	verilator --binary -j 4 -O2 -Wno-fatal -Irtl --top-module tb_profile_acc \
	    -Mdir $(ACC_BUILD)/sim tb/unit/acc/tb_profile_acc.v $(ACC_RTL) > /dev/null

# The four-state run shows that no control output is unknown after reset.
$(ACC_BUILD)/icarus/tb_profile_acc: $(ACC_RTL) tb/unit/acc/tb_profile_acc.v
	mkdir -p $(ACC_BUILD)/icarus
	iverilog -g2005 -o $@ tb/unit/acc/tb_profile_acc.v $(ACC_RTL)

test-acc: lint-acc $(ACC_BUILD)/sim/Vtb_profile_acc $(ACC_BUILD)/icarus/tb_profile_acc
	$(PYTHON) tb/unit/acc/check_profile_acc.py --sim $(ACC_BUILD)/sim/Vtb_profile_acc \
	    --work $(ACC_BUILD)/check tests/cases/profile_acc/*.upd
	$(PYTHON) tb/unit/acc/check_profile_acc.py --sim "vvp -n $(ACC_BUILD)/icarus/tb_profile_acc" \
	    --work $(ACC_BUILD)/check4 --seeds 1 tests/cases/profile_acc/*.upd

# ---- out-of-context timing ---------------------------------------------------
# Every seed is its own target, so make -j3 ooc-acc places them side by side.
ACC_OOC       := $(ACC_BUILD)/ooc
ACC_OOC_SEEDS := 1 2 3
ACC_OOC_RUNS  := $(foreach seed,$(ACC_OOC_SEEDS),$(ACC_OOC)/profile_acc-$(seed).log)

$(ACC_OOC)/profile_acc.json: $(ACC_RTL)
	mkdir -p $(ACC_OOC)
	yosys -q -l $(ACC_OOC)/profile_acc-synth.log \
	    -p "read_verilog $(ACC_RTL); synth_ecp5 -nowidelut -top profile_acc -json $@"

$(ACC_OOC)/profile_acc-%.log: $(ACC_OOC)/profile_acc.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 \
	    --seed $* --json $< --report $(ACC_OOC)/profile_acc-$*.json --log $@.part > /dev/null 2>&1
	mv $@.part $@

ooc-acc: $(ACC_OOC_RUNS)
	grep -H "Max frequency" $(ACC_OOC_RUNS) | sed -n '2~2p'
	grep -H -E "DP16KD|TRELLIS_COMB|TRELLIS_FF" $(ACC_OOC_RUNS)
