# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of restructured RTL with its base commit
# -----------------------------------------------------------------------------

# Outside CI, because each check holds the current RTL to the fixed commit
# EQUIV_BASE and fails once a later change alters the logic on purpose. The
# register-matched checks take about a minute together, and the queue proof
# 6 to 15 minutes, depending on the load of the machine.
EQUIV_BASE  ?= 2426e6f
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_LOG   := SAT proof finished - no model found: SUCCESS
EQUIV_MISS  := SAT proof finished - model found: FAIL

ALIGN_EQUIV_RTL   := rtl/symbol_align_link.v rtl/link_receive.v rtl/small_queue.v
RECEIVE_EQUIV_RTL := rtl/link_receive.v rtl/small_queue.v

.PHONY: equiv equiv-align equiv-window-map equiv-receive-head equiv-deframer equiv-receive-queue \
        equiv-planted

equiv: equiv-align equiv-window-map equiv-receive-head equiv-deframer equiv-receive-queue equiv-planted

# $(call equiv_run,folder,top,base files,current files,names script,parameters)
equiv_run = mkdir -p $(EQUIV_BUILD)/$(1) && \
    EQUIV_TOP=$(2) EQUIV_OUT=$(EQUIV_BUILD)/$(1) EQUIV_BASE_FILES="$(3)" EQUIV_CURRENT_FILES="$(4)" \
    EQUIV_NAMES="$(5)" EQUIV_PARAMS="$(6)" \
    yosys -q -l $(EQUIV_BUILD)/$(1)/yosys.log -c formal/equiv/equiv.tcl > /dev/null 2>&1

# ---- register-matched checks -------------------------------------------------

# The aligner's link loop, against the base aligner with the current per-link
# modules, so that the receive queue is judged by its own proof below
equiv-align:
	mkdir -p $(EQUIV_BUILD)/base
	git show $(EQUIV_BASE):rtl/symbol_align.v > $(EQUIV_BUILD)/base/symbol_align.v
	$(call equiv_run,align,symbol_align,$(EQUIV_BUILD)/base/symbol_align.v $(ALIGN_EQUIV_RTL),\
	  rtl/symbol_align.v $(ALIGN_EQUIV_RTL),formal/equiv/symbol_align_names.tcl,) \
	  || { grep ERROR $(EQUIV_BUILD)/align/yosys.log; exit 1; }
	grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/align/yosys.log
	@echo "equiv-align: symbol_align equal to $(EQUIV_BASE)"

# Both queues of the window map, with the base and the current queue module
equiv-window-map:
	mkdir -p $(EQUIV_BUILD)/base
	git show $(EQUIV_BASE):rtl/small_queue.v > $(EQUIV_BUILD)/base/small_queue.v
	$(call equiv_run,window_map,window_map,$(EQUIV_BUILD)/base/small_queue.v rtl/window_map.v,\
	  rtl/small_queue.v rtl/window_map.v,,) \
	  || { grep ERROR $(EQUIV_BUILD)/window_map/yosys.log; exit 1; }
	grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/window_map/yosys.log
	@echo "equiv-window-map: window_map equal to $(EQUIV_BASE)"

# The record and event buffers, which keep their registered head
equiv-receive-head:
	mkdir -p $(EQUIV_BUILD)/base
	git show $(EQUIV_BASE):rtl/link_receive.v > $(EQUIV_BUILD)/base/link_receive.v
	$(call equiv_run,receive_head,link_receive,$(EQUIV_BUILD)/base/link_receive.v,\
	  $(RECEIVE_EQUIV_RTL),formal/equiv/link_receive_names.tcl,-chparam WIDTH 86 -chparam HEAD_REGISTER 1) \
	  || { grep ERROR $(EQUIV_BUILD)/receive_head/yosys.log; exit 1; }
	grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/receive_head/yosys.log
	@echo "equiv-receive-head: link_receive with HEAD_REGISTER 1 equal to $(EQUIV_BASE)"

# The deframer's two header loss branches, now one task
equiv-deframer:
	mkdir -p $(EQUIV_BUILD)/base
	git show $(EQUIV_BASE):rtl/link_deframer.v > $(EQUIV_BUILD)/base/link_deframer.v
	$(call equiv_run,deframer,link_deframer,$(EQUIV_BUILD)/base/link_deframer.v rtl/link_crc32.v,\
	  rtl/link_deframer.v rtl/link_crc32.v,,) \
	  || { grep ERROR $(EQUIV_BUILD)/deframer/yosys.log; exit 1; }
	grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/deframer/yosys.log
	@echo "equiv-deframer: link_deframer equal to $(EQUIV_BASE)"

# ---- receive queue under the credit rule -------------------------------------

# The data buffer's queue drops a push into a full queue, where the base
# buffer wrote over its head, so the two are equal only while the sender keeps
# to its credits. An unbounded proof (PDR) holds them equal under that rule.
RECEIVE_QUEUE_WORK := $(EQUIV_BUILD)/receive_queue

equiv-receive-queue:
	mkdir -p $(RECEIVE_QUEUE_WORK)
	git show $(EQUIV_BASE):rtl/link_receive.v > $(RECEIVE_QUEUE_WORK)/link_receive_base.v
	cp $(RECEIVE_EQUIV_RTL) formal/equiv/link_receive_equiv.sv formal/equiv/link_receive.sby $(RECEIVE_QUEUE_WORK)/
	cd $(RECEIVE_QUEUE_WORK) && timeout 1800 sby -f link_receive.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q "^PASS" $(RECEIVE_QUEUE_WORK)/link_receive/status
	@echo "equiv-receive-queue: link_receive with HEAD_REGISTER 0 equal to $(EQUIV_BASE) under the credit rule"

# ---- planted differences -----------------------------------------------------

# Each check must refute a copy of the current RTL with one planted change,
# and say so in its own words, because a check that crashes also fails.
PLANTED_WORK := $(EQUIV_BUILD)/planted

equiv-planted: equiv-align equiv-window-map equiv-receive-head equiv-deframer
	mkdir -p $(PLANTED_WORK)/queue
	sed 's/(event_limit\[32\*OTHER +: 32\])/(event_limit[32*side +: 32])/' rtl/symbol_align.v > $(PLANTED_WORK)/symbol_align.v
	! cmp -s rtl/symbol_align.v $(PLANTED_WORK)/symbol_align.v
	if $(call equiv_run,planted_align,symbol_align,$(EQUIV_BUILD)/base/symbol_align.v $(ALIGN_EQUIV_RTL),\
	  $(PLANTED_WORK)/symbol_align.v $(ALIGN_EQUIV_RTL),formal/equiv/symbol_align_names.tcl,); then \
	  echo "planted link swap in symbol_align not caught"; exit 1; fi
	grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/planted_align/yosys.log
	@echo "equiv-planted: link swap in symbol_align caught"
	sed 's/filled <= (count > /filled <= (count >= /' \
	  rtl/small_queue.v > $(PLANTED_WORK)/small_queue.v
	! cmp -s rtl/small_queue.v $(PLANTED_WORK)/small_queue.v
	if $(call equiv_run,planted_window_map,window_map,$(EQUIV_BUILD)/base/small_queue.v rtl/window_map.v,\
	  $(PLANTED_WORK)/small_queue.v rtl/window_map.v,,); then \
	  echo "planted empty test in small_queue not caught"; exit 1; fi
	grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/planted_window_map/yosys.log
	@echo "equiv-planted: empty test in small_queue caught"
	sed 's/header_loss == LOSS_LIMIT - 1/header_loss == LOSS_LIMIT - 2/' rtl/link_deframer.v \
	  > $(PLANTED_WORK)/link_deframer.v
	! cmp -s rtl/link_deframer.v $(PLANTED_WORK)/link_deframer.v
	if $(call equiv_run,planted_deframer,link_deframer,$(EQUIV_BUILD)/base/link_deframer.v rtl/link_crc32.v,\
	  $(PLANTED_WORK)/link_deframer.v rtl/link_crc32.v,,); then \
	  echo "planted early relock in link_deframer not caught"; exit 1; fi
	grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/planted_deframer/yosys.log
	@echo "equiv-planted: early relock in link_deframer caught"
	sed 's/\.rst       (rst || flush),/.rst       (rst),/' rtl/link_receive.v > $(PLANTED_WORK)/queue/link_receive.v
	! cmp -s rtl/link_receive.v $(PLANTED_WORK)/queue/link_receive.v
	git show $(EQUIV_BASE):rtl/link_receive.v > $(PLANTED_WORK)/queue/link_receive_base.v
	cp rtl/small_queue.v formal/equiv/link_receive_equiv.sv formal/equiv/link_receive.sby $(PLANTED_WORK)/queue/
	cd $(PLANTED_WORK)/queue && if timeout 1800 sby -f link_receive.sby > sby.log 2>&1; then \
	  echo "planted flush in link_receive not caught"; exit 1; fi
	grep -q "^FAIL" $(PLANTED_WORK)/queue/link_receive/status
	@echo "equiv-planted: queue kept through a flush in link_receive caught"
