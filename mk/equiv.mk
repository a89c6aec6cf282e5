# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of restructured RTL with its base commit
# -----------------------------------------------------------------------------

# Outside CI, because each check holds the current RTL to the fixed commit
# EQUIV_BASE and fails once a later change alters the logic on purpose. The
# register-matched check takes about half a minute.
EQUIV_BASE  ?= 2426e6f
EQUIV_BUILD := $(BUILD)/equiv
EQUIV_LOG   := SAT proof finished - no model found: SUCCESS
EQUIV_MISS  := SAT proof finished - model found: FAIL

ALIGN_EQUIV_RTL := rtl/symbol_align_link.v rtl/link_receive.v

.PHONY: equiv equiv-align equiv-planted

equiv: equiv-align equiv-planted

# $(call equiv_run,folder,top,base files,current files,names script,parameters)
equiv_run = mkdir -p $(EQUIV_BUILD)/$(1) && \
    EQUIV_TOP=$(2) EQUIV_OUT=$(EQUIV_BUILD)/$(1) EQUIV_BASE_FILES="$(3)" EQUIV_CURRENT_FILES="$(4)" \
    EQUIV_NAMES="$(5)" EQUIV_PARAMS="$(6)" \
    yosys -q -l $(EQUIV_BUILD)/$(1)/yosys.log -c formal/equiv/equiv.tcl > /dev/null 2>&1

# ---- register-matched checks -------------------------------------------------

# The aligner's link loop, against the base aligner with the current per-link
# modules
equiv-align:
	mkdir -p $(EQUIV_BUILD)/base
	git show $(EQUIV_BASE):rtl/symbol_align.v > $(EQUIV_BUILD)/base/symbol_align.v
	$(call equiv_run,align,symbol_align,$(EQUIV_BUILD)/base/symbol_align.v $(ALIGN_EQUIV_RTL),\
	  rtl/symbol_align.v $(ALIGN_EQUIV_RTL),formal/equiv/symbol_align_names.tcl,) \
	  || { grep ERROR $(EQUIV_BUILD)/align/yosys.log; exit 1; }
	grep -q "$(EQUIV_LOG)" $(EQUIV_BUILD)/align/yosys.log
	@echo "equiv-align: symbol_align equal to $(EQUIV_BASE)"

# ---- planted differences -----------------------------------------------------

# Each check must refute a copy of the current RTL with one planted change,
# and say so in its own words, because a check that crashes also fails.
PLANTED_WORK := $(EQUIV_BUILD)/planted

equiv-planted: equiv-align
	mkdir -p $(PLANTED_WORK)
	sed 's/(event_limit\[32\*OTHER +: 32\])/(event_limit[32*side +: 32])/' rtl/symbol_align.v > $(PLANTED_WORK)/symbol_align.v
	! cmp -s rtl/symbol_align.v $(PLANTED_WORK)/symbol_align.v
	if $(call equiv_run,planted_align,symbol_align,$(EQUIV_BUILD)/base/symbol_align.v $(ALIGN_EQUIV_RTL),\
	  $(PLANTED_WORK)/symbol_align.v $(ALIGN_EQUIV_RTL),formal/equiv/symbol_align_names.tcl,); then \
	  echo "planted link swap in symbol_align not caught"; exit 1; fi
	grep -q "$(EQUIV_MISS)" $(EQUIV_BUILD)/planted_align/yosys.log
	@echo "equiv-planted: link swap in symbol_align caught"
