# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of restructured RTL with its base commit
# -----------------------------------------------------------------------------

# Outside CI, because each check holds the current RTL to a fixed commit and
# fails once a later change alters the logic on purpose. The register-matched
# checks take about a minute together, and the queue proof 6 to 15 minutes,
# depending on the load of the machine. A run past the time limit fails.
EQUIV_BASE  ?= 2426e6f
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_LIMIT := 1800
EQUIV_LOG   := SAT proof finished - no model found: SUCCESS
EQUIV_MISS  := SAT proof finished - model found: FAIL

.PHONY: equiv equiv-align equiv-window-map equiv-receive-head equiv-deframer equiv-receive-queue \
        equiv-ta-loop equiv-mac-rx equiv-report-framer equiv-planted

equiv: equiv-align equiv-window-map equiv-receive-head equiv-deframer equiv-receive-queue \
       equiv-ta-loop equiv-mac-rx equiv-report-framer equiv-planted

# $(call equiv_run,folder,top,base files,current files,names script,parameters)
equiv_run = mkdir -p $(EQUIV_BUILD)/$(1) && \
    EQUIV_TOP=$(2) EQUIV_OUT=$(EQUIV_BUILD)/$(1) EQUIV_BASE_FILES="$(3)" EQUIV_CURRENT_FILES="$(4)" \
    EQUIV_NAMES="$(5)" EQUIV_PARAMS="$(6)" \
    timeout $(EQUIV_LIMIT) yosys -q -l $(EQUIV_BUILD)/$(1)/yosys.log -c formal/equiv/equiv.tcl > /dev/null 2>&1

# One changed file of rtl/ against its base copy, with the other files the
# same on both sides
# $(call equiv_check,folder,top,changed file,other files,names script,parameters)
define equiv_check
mkdir -p $(EQUIV_BUILD)/base
git show $(EQUIV_BASE):rtl/$(3) > $(EQUIV_BUILD)/base/$(3)
$(call equiv_run,$(1),$(2),$(EQUIV_BUILD)/base/$(3) $(4),rtl/$(3) $(4),$(5),$(6)) \
  || { grep ERROR $(EQUIV_BUILD)/$(1)/yosys.log || echo "$(1): no verdict from yosys"; exit 1; }
grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/$(1)/yosys.log
@echo "$(1): $(2) equal to $(EQUIV_BASE)"
endef

# ---- register-matched checks -------------------------------------------------

# The aligner's link loop, against the base aligner with the current per-link
# modules, so that the receive queue is judged by its own proof below
ALIGN_EQUIV_RTL := rtl/symbol_align_link.v rtl/link_receive.v rtl/small_queue.v
ALIGN_NAMES     := formal/equiv/symbol_align_names.tcl

# The late and unscheduled header counts were changed on purpose after the
# base, so that each link's dropped header is sorted and counted by its own
# key. Both copies have those two counts tied to zero, which leaves their
# logic out of the comparison, and the top-level late-header cases cover it.
ALIGN_COUNT_TIE := s/^\( *count_inc\[[12]\] *<=\).*;/\1 0;/
ALIGN_WORK      := $(EQUIV_BUILD)/align
equiv-align:
	mkdir -p $(ALIGN_WORK)/base
	git show $(EQUIV_BASE):rtl/symbol_align.v | sed -e '$(ALIGN_COUNT_TIE)' > $(ALIGN_WORK)/base/symbol_align.v
	sed -e '$(ALIGN_COUNT_TIE)' rtl/symbol_align.v > $(ALIGN_WORK)/symbol_align.v
	test $$(grep -c "count_inc\[[12]\] *<= 0;" $(ALIGN_WORK)/base/symbol_align.v) -eq 2
	test $$(grep -c "count_inc\[[12]\] *<= 0;" $(ALIGN_WORK)/symbol_align.v) -eq 2
	$(call equiv_run,align,symbol_align,$(ALIGN_WORK)/base/symbol_align.v $(ALIGN_EQUIV_RTL),$(ALIGN_WORK)/symbol_align.v $(ALIGN_EQUIV_RTL),$(ALIGN_NAMES),) \
	  || { grep ERROR $(ALIGN_WORK)/yosys.log || echo "align: no verdict from yosys"; exit 1; }
	grep -q "$(EQUIV_LOG)" $(ALIGN_WORK)/yosys.log
	@echo "align: symbol_align equal to $(EQUIV_BASE) but for the late and unscheduled counts"

# Both queues of the window map, with the base and the current queue module
equiv-window-map:
	$(call equiv_check,window_map,window_map,small_queue.v,rtl/window_map.v,,)

# The record and event buffers, which keep their registered head
RECEIVE_HEAD  := -chparam WIDTH 86 -chparam HEAD_REGISTER 1
RECEIVE_NAMES := formal/equiv/link_receive_names.tcl

equiv-receive-head:
	$(call equiv_check,receive_head,link_receive,link_receive.v,rtl/small_queue.v,$(RECEIVE_NAMES),$(RECEIVE_HEAD))

# The deframer's two header loss branches, now one task
equiv-deframer:
	$(call equiv_check,deframer,link_deframer,link_deframer.v,rtl/link_crc32.v,,)

# ---- receive queue under the credit rule -------------------------------------

# The data buffer's queue drops a push into a full queue, where the base
# buffer wrote over its head, so the two are equal only while the sender keeps
# to its credits. An unbounded proof (PDR) holds them equal under that rule.
RECEIVE_EQUIV_RTL  := rtl/link_receive.v rtl/small_queue.v
RECEIVE_QUEUE_WORK := $(EQUIV_BUILD)/receive_queue

equiv-receive-queue:
	mkdir -p $(RECEIVE_QUEUE_WORK)
	git show $(EQUIV_BASE):rtl/link_receive.v > $(RECEIVE_QUEUE_WORK)/link_receive_base.v
	cp $(RECEIVE_EQUIV_RTL) formal/equiv/link_receive_equiv.sv formal/equiv/link_receive.sby $(RECEIVE_QUEUE_WORK)/
	cd $(RECEIVE_QUEUE_WORK) && timeout 1800 sby -f link_receive.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -q "^PASS" $(RECEIVE_QUEUE_WORK)/link_receive/status
	@echo "equiv-receive-queue: link_receive with HEAD_REGISTER 0 equal to $(EQUIV_BASE) under the credit rule"

# ---- units changed for timing in release 2.1 ---------------------------------

# Each unit is held to the commit before its change, with the other files the
# same on both sides. The receive MAC and the report framer read
# reset_bypass.v in place of their local reset copy, so their logic sees the
# domain reset on both sides. The MAC's base has no copy to match, and the SAT
# step cannot model the copy's flops, which are set without a clock. These
# proofs therefore do not read reset_sync.v.
# $(call unit_check,folder,top,changed file,base commit,other files,sed script)
define unit_check
mkdir -p $(EQUIV_BUILD)/$(1)/base
git show $(4):rtl/$(3) > $(EQUIV_BUILD)/$(1)/base/$(3)
sed -e '$(6)' rtl/$(3) > $(EQUIV_BUILD)/$(1)/$(3)
$(if $(6),! cmp -s rtl/$(3) $(EQUIV_BUILD)/$(1)/$(3))
$(call equiv_run,$(1),$(2),$(EQUIV_BUILD)/$(1)/base/$(3) $(5),$(EQUIV_BUILD)/$(1)/$(3) $(5),,) \
  || { grep ERROR $(EQUIV_BUILD)/$(1)/yosys.log || echo "$(1): no verdict from yosys"; exit 1; }
grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/$(1)/yosys.log
@echo "$(1): $(2) equal to $(4)"
endef

RESET_BYPASS := formal/equiv/reset_bypass.v

# Command-order clears, strobes and report masks as data terms (cfff98e)
TA_LOOP_BASE := 152d79f

equiv-ta-loop:
	$(call unit_check,ta_loop,ta_loop,ta_loop.v,$(TA_LOOP_BASE),,)

# Strobes and FIFO word as data terms (abc647c, 04ffdbf). The word now loads
# in reset too, where the base held it. The copy here takes the load back
# under reset, because the word is read only with fifo_valid, which a reset
# cycle clears, so every word that is read was loaded out of reset.
MAC_RX_BASE  := cfff98e
MAC_RX_RTL   := rtl/eth_crc32.v $(RESET_BYPASS)
MAC_RX_GATE  := s/if (payload_word || flush_word || status_word) begin/if (!rst_local \&\& (payload_word || flush_word || status_word)) begin/

equiv-mac-rx:
	$(call unit_check,mac_rx,mac_rx,mac_rx.v,$(MAC_RX_BASE),$(MAC_RX_RTL),$(MAC_RX_GATE))

# Batch, load and timer clears as data terms (91d61b7)
FRAMER_BASE := 177eddc

equiv-report-framer:
	$(call unit_check,report_framer,report_framer,report_framer.v,$(FRAMER_BASE),$(RESET_BYPASS),)

# ---- planted differences -----------------------------------------------------

# Each check must refute a copy of the current RTL with one planted change,
# and say so in its own words, because a check that crashes also fails.
PLANTED_WORK := $(EQUIV_BUILD)/planted

# $(call equiv_planted,folder,top,changed file,sed script,other files,names script)
define equiv_planted
mkdir -p $(PLANTED_WORK)
sed '$(4)' rtl/$(3) > $(PLANTED_WORK)/$(3)
! cmp -s rtl/$(3) $(PLANTED_WORK)/$(3)
if $(call equiv_run,$(1),$(2),$(EQUIV_BUILD)/base/$(3) $(5),$(PLANTED_WORK)/$(3) $(5),$(6),); then \
  echo "$(1): planted change in $(3) not caught"; exit 1; fi
grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/$(1)/yosys.log
@echo "$(1): planted change in $(3) caught"
endef

# Link swap, relock one header early, a queue that stays filled on its last
# pop, and a receive queue kept through a flush
PLANT_ALIGN    := s/(event_limit\[32\*OTHER +: 32\])/(event_limit[32*side +: 32])/
PLANT_DEFRAMER := s/header_loss == LOSS_LIMIT - 1/header_loss == LOSS_LIMIT - 2/
PLANT_QUEUE    := s/filled <= (count > /filled <= (count >= /
PLANT_RECEIVE  := s/\.rst       (rst || flush),/.rst       (rst),/
PLANTED_QUEUE  := $(PLANTED_WORK)/receive_queue

# $(call unit_planted,folder,top,changed file,check folder,other files,sed script,planted change)
define unit_planted
mkdir -p $(PLANTED_WORK)/$(1)
sed -e '$(6)' -e '$(7)' rtl/$(3) > $(PLANTED_WORK)/$(1)/$(3)
! cmp -s $(EQUIV_BUILD)/$(4)/$(3) $(PLANTED_WORK)/$(1)/$(3)
if $(call equiv_run,$(1),$(2),$(EQUIV_BUILD)/$(4)/base/$(3) $(5),$(PLANTED_WORK)/$(1)/$(3) $(5),,); then \
  echo "$(1): planted change in $(3) not caught"; exit 1; fi
grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/$(1)/yosys.log
@echo "$(1): planted change in $(3) caught"
endef

# A confirmation taken from the hold that leaves the first-command flag set,
# a dropped frame counted without the header test, and a byte index that
# runs on across a report load
PLANT_TA_LOOP  := s/!(ta_confirm_valid || take_confirm)/!ta_confirm_valid/
PLANT_MAC_RX   := s/frame_dropped  <= header_done \&\& header_pass \&\& !room;/frame_dropped  <= header_done \&\& !room;/
PLANT_FRAMER   := s/{5{active \&\& !load_next}}/{5{active}}/

equiv-planted: equiv-align equiv-window-map equiv-deframer equiv-ta-loop equiv-mac-rx equiv-report-framer
	mkdir -p $(PLANTED_WORK)/align
	sed -e '$(ALIGN_COUNT_TIE)' -e '$(PLANT_ALIGN)' rtl/symbol_align.v > $(PLANTED_WORK)/align/symbol_align.v
	! cmp -s $(ALIGN_WORK)/symbol_align.v $(PLANTED_WORK)/align/symbol_align.v
	if $(call equiv_run,planted_align,symbol_align,$(ALIGN_WORK)/base/symbol_align.v $(ALIGN_EQUIV_RTL),$(PLANTED_WORK)/align/symbol_align.v $(ALIGN_EQUIV_RTL),$(ALIGN_NAMES),); then \
	  echo "planted_align: planted change in symbol_align.v not caught"; exit 1; fi
	grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/planted_align/yosys.log
	@echo "planted_align: planted change in symbol_align.v caught"
	$(call equiv_planted,planted_deframer,link_deframer,link_deframer.v,$(PLANT_DEFRAMER),rtl/link_crc32.v,)
	$(call equiv_planted,planted_window_map,window_map,small_queue.v,$(PLANT_QUEUE),rtl/window_map.v,)
	$(call unit_planted,planted_ta_loop,ta_loop,ta_loop.v,ta_loop,,,$(PLANT_TA_LOOP))
	$(call unit_planted,planted_mac_rx,mac_rx,mac_rx.v,mac_rx,$(MAC_RX_RTL),$(MAC_RX_GATE),$(PLANT_MAC_RX))
	$(call unit_planted,planted_report_framer,report_framer,report_framer.v,report_framer,$(RESET_BYPASS),,$(PLANT_FRAMER))
	mkdir -p $(PLANTED_QUEUE)
	sed '$(PLANT_RECEIVE)' rtl/link_receive.v > $(PLANTED_QUEUE)/link_receive.v
	! cmp -s rtl/link_receive.v $(PLANTED_QUEUE)/link_receive.v
	git show $(EQUIV_BASE):rtl/link_receive.v > $(PLANTED_QUEUE)/link_receive_base.v
	cp rtl/small_queue.v formal/equiv/link_receive_equiv.sv formal/equiv/link_receive.sby $(PLANTED_QUEUE)/
	cd $(PLANTED_QUEUE) && if timeout 1800 sby -f link_receive.sby > sby.log 2>&1; then \
	  echo "planted_receive_queue: planted change in link_receive.v not caught"; exit 1; fi
	grep -q "^FAIL" $(PLANTED_QUEUE)/link_receive/status
	@echo "planted_receive_queue: planted change in link_receive.v caught"
