# -----------------------------------------------------------------------------
# link.mk  Link receiver and clock-crossing unit tests
# -----------------------------------------------------------------------------

LINK_BUILD := $(BUILD)/link
LINK_CASE  := $(LINK_BUILD)/case
LINK_RTL   := rtl/link_rx.v rtl/link_rx_core.v rtl/link_deskew.v rtl/link_deframer.v rtl/link_crc32.v \
              rtl/link_regs.v rtl/link_fifo.v rtl/link_send.v rtl/link_receive.v rtl/small_queue.v \
              rtl/async_fifo.v rtl/fifo_reset.v rtl/reset_sync.v rtl/sync_bits.v rtl/gray_sync.v
FIFO_RTL   := rtl/async_fifo.v rtl/fifo_reset.v rtl/reset_sync.v rtl/sync_bits.v rtl/gray_sync.v
SYMBOL_RTL := rtl/link_fifo.v rtl/fifo_reset.v rtl/reset_sync.v rtl/sync_bits.v rtl/gray_sync.v
IVERILOG   := iverilog -g2012

TEST_TARGETS += test-link

.PHONY: test-link test-link-gray test-link-fifo test-link-symbol-fifo test-link-rx ooc-link

test-link: test-link-gray test-link-fifo test-link-symbol-fifo test-link-rx

# ---- Gray count decode, the widths in use (width, lead, stages) ---------------

GRAY_CASES := 2,0,1 7,0,2 10,0,2 13,0,2 16,0,2 32,2,3

test-link-gray:
	mkdir -p $(LINK_BUILD)
	for case in $(GRAY_CASES); do \
	    set -- $$(echo $$case | tr , ' '); \
	    $(IVERILOG) -o $(LINK_BUILD)/tb_gray_$$1 -Ptb_gray_sync.WIDTH=$$1 -Ptb_gray_sync.LEAD=$$2 \
	        -Ptb_gray_sync.STAGES=$$3 tb/unit/link/tb_gray_sync.v rtl/gray_sync.v rtl/sync_bits.v || exit 1; \
	    timeout 60 vvp -n $(LINK_BUILD)/tb_gray_$$1 | tee $(LINK_BUILD)/tb_gray_$$1.log; \
	    grep -q "^PASS" $(LINK_BUILD)/tb_gray_$$1.log || exit 1; \
	done

# ---- dual-clock FIFO, both RAM styles, with and without output register -----

test-link-fifo:
	mkdir -p $(LINK_BUILD)
	$(IVERILOG) -o $(LINK_BUILD)/tb_fifo_lut -Ptb_async_fifo.RD_HALF=7.0 \
	    tb/unit/link/tb_async_fifo.v $(FIFO_RTL)
	$(IVERILOG) -o $(LINK_BUILD)/tb_fifo_block \
	    -Ptb_async_fifo.ADDR_WIDTH=9 -Ptb_async_fifo.RAM_STYLE=\"block\" \
	    -Ptb_async_fifo.WR_HALF=3.1 -Ptb_async_fifo.RD_HALF=5.0 \
	    tb/unit/link/tb_async_fifo.v $(FIFO_RTL)
	$(IVERILOG) -o $(LINK_BUILD)/tb_fifo_lut_reg -Ptb_async_fifo.RD_HALF=7.0 -Ptb_async_fifo.OUTPUT_REG=1 \
	    tb/unit/link/tb_async_fifo.v $(FIFO_RTL)
	$(IVERILOG) -o $(LINK_BUILD)/tb_fifo_block_reg \
	    -Ptb_async_fifo.ADDR_WIDTH=9 -Ptb_async_fifo.RAM_STYLE=\"block\" -Ptb_async_fifo.OUTPUT_REG=1 \
	    -Ptb_async_fifo.WR_HALF=3.1 -Ptb_async_fifo.RD_HALF=5.0 \
	    tb/unit/link/tb_async_fifo.v $(FIFO_RTL)
	$(IVERILOG) -o $(LINK_BUILD)/tb_fifo_block_paced \
	    -Ptb_async_fifo.ADDR_WIDTH=9 -Ptb_async_fifo.RAM_STYLE=\"block\" -Ptb_async_fifo.OUTPUT_REG=1 \
	    -Ptb_async_fifo.PACED_READ=1 -Ptb_async_fifo.WR_HALF=5.0 -Ptb_async_fifo.RD_HALF=2.5 \
	    tb/unit/link/tb_async_fifo.v $(FIFO_RTL)
	for run in tb_fifo_lut tb_fifo_block tb_fifo_lut_reg tb_fifo_block_reg tb_fifo_block_paced; do \
	    timeout 120 vvp -n $(LINK_BUILD)/$$run | tee $(LINK_BUILD)/$$run.log; \
	    grep -q "^PASS" $(LINK_BUILD)/$$run.log || exit 1; \
	done

# ---- symbol FIFO, commit and rollback, two clock ratios ----------------------

test-link-symbol-fifo:
	mkdir -p $(LINK_BUILD)
	$(IVERILOG) -o $(LINK_BUILD)/tb_symbol_fifo tb/unit/link/tb_link_fifo.v $(SYMBOL_RTL)
	$(IVERILOG) -o $(LINK_BUILD)/tb_symbol_fifo_slow \
	    -Ptb_link_fifo.RD_HALF=7.3 -Ptb_link_fifo.SEED=11 \
	    tb/unit/link/tb_link_fifo.v $(SYMBOL_RTL)
	timeout 120 vvp -n $(LINK_BUILD)/tb_symbol_fifo | tee $(LINK_BUILD)/tb_symbol_fifo.log
	grep -q "^PASS" $(LINK_BUILD)/tb_symbol_fifo.log
	timeout 120 vvp -n $(LINK_BUILD)/tb_symbol_fifo_slow | tee $(LINK_BUILD)/tb_symbol_fifo_slow.log
	grep -q "^PASS" $(LINK_BUILD)/tb_symbol_fifo_slow.log

# ---- link receiver at bit level ----------------------------------------------

test-link-rx:
	mkdir -p $(LINK_CASE)
	$(PYTHON) tb/unit/link/gen_link_case.py tests/cases/link_rx/scenario.json --out $(LINK_CASE)
	$(IVERILOG) -I $(LINK_CASE) -y tb/ecp5 -o $(LINK_BUILD)/tb_link_rx \
	    tb/unit/link/tb_link_rx.v $(LINK_RTL)
	cd $(LINK_CASE) && timeout 600 vvp -n $(abspath $(LINK_BUILD))/tb_link_rx | tee ../tb_link_rx.log
	grep -q "^PASS tb_link_rx" $(LINK_BUILD)/tb_link_rx.log

# ---- out-of-context timing ---------------------------------------------------

ooc-link:
	$(MAKE) ooc UNIT=link_rx_core
