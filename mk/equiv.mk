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

.PHONY: equiv equiv-align equiv-window-map equiv-receive-head equiv-deframer equiv-receive-queue \
        equiv-planted

equiv: equiv-align equiv-window-map equiv-receive-head equiv-deframer equiv-receive-queue equiv-planted

# $(call equiv_run,folder,top,base files,current files,names script,parameters)
equiv_run = mkdir -p $(EQUIV_BUILD)/$(1) && \
    EQUIV_TOP=$(2) EQUIV_OUT=$(EQUIV_BUILD)/$(1) EQUIV_BASE_FILES="$(3)" EQUIV_CURRENT_FILES="$(4)" \
    EQUIV_NAMES="$(5)" EQUIV_PARAMS="$(6)" \
    yosys -q -l $(EQUIV_BUILD)/$(1)/yosys.log -c formal/equiv/equiv.tcl > /dev/null 2>&1

# One changed file of rtl/ against its base copy, with the other files the
# same on both sides
# $(call equiv_check,folder,top,changed file,other files,names script,parameters)
define equiv_check
mkdir -p $(EQUIV_BUILD)/base
git show $(EQUIV_BASE):rtl/$(3) > $(EQUIV_BUILD)/base/$(3)
$(call equiv_run,$(1),$(2),$(EQUIV_BUILD)/base/$(3) $(4),rtl/$(3) $(4),$(5),$(6)) \
  || { grep ERROR $(EQUIV_BUILD)/$(1)/yosys.log; exit 1; }
grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/$(1)/yosys.log
@echo "$(1): $(2) equal to $(EQUIV_BASE)"
endef

# ---- register-matched checks -------------------------------------------------

# The aligner's link loop, against the base aligner with the current per-link
# modules, so that the receive queue is judged by its own proof below
ALIGN_EQUIV_RTL := rtl/symbol_align_link.v rtl/link_receive.v rtl/small_queue.v
ALIGN_NAMES     := formal/equiv/symbol_align_names.tcl

equiv-align:
	$(call equiv_check,align,symbol_align,symbol_align.v,$(ALIGN_EQUIV_RTL),$(ALIGN_NAMES),)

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

equiv-planted: equiv-align equiv-window-map equiv-deframer
	$(call equiv_planted,planted_align,symbol_align,symbol_align.v,$(PLANT_ALIGN),$(ALIGN_EQUIV_RTL),$(ALIGN_NAMES))
	$(call equiv_planted,planted_deframer,link_deframer,link_deframer.v,$(PLANT_DEFRAMER),rtl/link_crc32.v,)
	$(call equiv_planted,planted_window_map,window_map,small_queue.v,$(PLANT_QUEUE),rtl/window_map.v,)
	mkdir -p $(PLANTED_QUEUE)
	sed '$(PLANT_RECEIVE)' rtl/link_receive.v > $(PLANTED_QUEUE)/link_receive.v
	! cmp -s rtl/link_receive.v $(PLANTED_QUEUE)/link_receive.v
	git show $(EQUIV_BASE):rtl/link_receive.v > $(PLANTED_QUEUE)/link_receive_base.v
	cp rtl/small_queue.v formal/equiv/link_receive_equiv.sv formal/equiv/link_receive.sby $(PLANTED_QUEUE)/
	cd $(PLANTED_QUEUE) && if timeout 1800 sby -f link_receive.sby > sby.log 2>&1; then \
	  echo "planted_receive_queue: planted change in link_receive.v not caught"; exit 1; fi
	grep -q "^FAIL" $(PLANTED_QUEUE)/link_receive/status
	@echo "planted_receive_queue: planted change in link_receive.v caught"
