# -----------------------------------------------------------------------------
# release.mk  Every result of a release from a clean checkout
# -----------------------------------------------------------------------------

.PHONY: release release-pnr release-sim

RELEASE_RUN    := runs/release-$(COMMIT)
RELEASE_WORK   := $(BUILD)/release-$(COMMIT)
RELEASE_GRADES := 8 7

# The four place-and-route seeds of each grade take one core each, and the
# long simulations run side by side on the other cores, three jobs each.
RELEASE_SIM_JOBS ?= 3

# Every step runs even when an earlier one fails, and the release fails at the
# end if any did. The summary takes the closing lines of each step's log. The
# CI target runs first and builds the top-level testbench that tb-full and
# tb-random share.
release:
	mkdir -p $(RELEASE_WORK) $(RELEASE_RUN)
	status=0; \
	$(MAKE) -k -j4 test > $(RELEASE_WORK)/test.log 2>&1; echo $$? > $(RELEASE_WORK)/test.status; \
	$(MAKE) -j8 release-pnr release-sim || status=1; \
	$(PYTHON) tools/release_summary.py --work $(RELEASE_WORK) --commit $(COMMIT) \
	    $(foreach grade,$(RELEASE_GRADES),--pnr $(grade):runs/pnr-$(COMMIT)$(if $(filter-out 8,$(grade)),-speed$(grade))) \
	    --out $(RELEASE_RUN)/summary.md || status=1; \
	exit $$status

# Both grades place and route the one netlist, which is made first so that
# the two seed runs do not each start a synthesis into the same file.
release-pnr: $(FLOW_BUILD)/synth/top.json
	$(MAKE) $(addprefix release-pnr-speed,$(RELEASE_GRADES))

release-pnr-speed%:
	mkdir -p $(RELEASE_WORK)
	$(MAKE) pnr-seeds SPEED=$* > $(RELEASE_WORK)/pnr-seeds-speed$*.log 2>&1; \
	echo $$? > $(RELEASE_WORK)/pnr-seeds-speed$*.status

RELEASE_SIM_STEPS := model accuracy tb-full tb-random coverage tb-netlist

release-sim: $(addprefix release-step-,$(RELEASE_SIM_STEPS))

release-step-%:
	mkdir -p $(RELEASE_WORK)
	$(MAKE) $* TB_JOBS=$(RELEASE_SIM_JOBS) > $(RELEASE_WORK)/$*.log 2>&1; echo $$? > $(RELEASE_WORK)/$*.status
