# -----------------------------------------------------------------------------
# host.mk  Host interface unit test and out-of-context timing
# -----------------------------------------------------------------------------

HOST_BUILD := $(BUILD)/host
HOST_RTL   := rtl/host_if.v rtl/rgmii_rx.v rtl/rgmii_rx_train.v rtl/rgmii_tx.v rtl/mac_rx.v rtl/mac_tx.v \
              rtl/eth_crc32.v rtl/cmd_parser.v rtl/reg_bus.v rtl/reg_bridge.v \
              rtl/proc_regs.v rtl/mdio_master.v rtl/config_cross.v rtl/report_framer.v \
              rtl/tx_arbiter.v rtl/async_fifo.v rtl/fifo_reset.v rtl/reset_sync.v rtl/sync_bits.v rtl/sync_pulse.v rtl/gray_sync.v

TEST_TARGETS += test-host

.PHONY: test-host ooc-host

# ---- unit test -------------------------------------------------------------
TRAIN_BENCH := tb/unit/host/tb_rgmii_rx_train.v rtl/rgmii_rx.v rtl/rgmii_rx_train.v rtl/mac_rx.v \
               rtl/eth_crc32.v rtl/reset_sync.v tb/ecp5/DELAYF.v tb/ecp5/DELAYG.v tb/ecp5/IDDRX1F.v

# The capture bench runs at the shortest, the nominal and the longest tap side by side
TRAIN_TAPS := 20 25 30

test-host:
	mkdir -p $(HOST_BUILD)/train
	iverilog -g2012 -o $(HOST_BUILD)/train/tb_rgmii_rx_train.vvp -s tb_rgmii_rx_train $(TRAIN_BENCH)
	for tap in $(TRAIN_TAPS); do \
	    vvp -n $(HOST_BUILD)/train/tb_rgmii_rx_train.vvp +delay_tap_ps=$$tap > $(HOST_BUILD)/train/run-$$tap.log 2>&1 & \
	done; wait
	@for tap in $(TRAIN_TAPS); do echo "tap $$tap ps:"; tail -6 $(HOST_BUILD)/train/run-$$tap.log; done
	@for tap in $(TRAIN_TAPS); do \
	    grep -qx PASS $(HOST_BUILD)/train/run-$$tap.log || { echo "test-host: capture bench failed at $$tap ps"; exit 1; }; \
	done
	for tap in $(TRAIN_TAPS); do \
	    $(PYTHON) tb/unit/host/check_placement.py --log $(HOST_BUILD)/train/run-$$tap.log --tap-ps $$tap || exit 1; \
	done
	$(PYTHON) tb/unit/host/host_case.py --work $(HOST_BUILD)/unit

# ---- out-of-context timing, 125 MHz domains aimed at 166 MHz ---------------
HOST_OOC_SEED  ?= 1
HOST_OOC_SPEED ?= 8
HOST_OOC       := $(HOST_BUILD)/ooc-seed$(HOST_OOC_SEED)$(if $(filter-out 8,$(HOST_OOC_SPEED)),-speed$(HOST_OOC_SPEED))

ooc-host: $(HOST_RTL) tb/unit/host/ooc_primitives.v tb/unit/host/ooc_clocks.py flow/place_beside.py
	mkdir -p $(HOST_OOC)
	yosys -q -l $(HOST_OOC)/yosys.log -p "read_verilog $(HOST_RTL); hierarchy -top host_if; \
	    read_verilog tb/unit/host/ooc_primitives.v; \
	    chtype -map IDDRX1F ooc_IDDRX1F -map ODDRX1F ooc_ODDRX1F -map DELAYF ooc_DELAYF; \
	    synth_ecp5 -nowidelut -top host_if -json $(HOST_OOC)/host_if.json; \
	    tee -o $(HOST_OOC)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed $(HOST_OOC_SPEED) --out-of-context --seed $(HOST_OOC_SEED) \
	    --json $(HOST_OOC)/host_if.json --pre-pack tb/unit/host/ooc_clocks.py \
	    --pre-route flow/place_beside.py \
	    --report $(HOST_OOC)/report.json --log $(HOST_OOC)/nextpnr.log
