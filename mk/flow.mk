# -----------------------------------------------------------------------------
# flow.mk  Synthesis, packing, place and route and run records
# -----------------------------------------------------------------------------

FLOW_BUILD := $(BUILD)/flow
FLOW_RTL   := $(sort $(wildcard rtl/*.v))
TABLES     := $(sort $(wildcard rtl/tables/*.hex))

# ==== Device =================================================================

NEXTPNR_DEVICE := --85k
PACKAGE        := CABGA554
SPEED          := 8
LPF            := constraints/shamisen_ta.lpf
NEXTPNR        := nextpnr-ecp5 $(NEXTPNR_DEVICE) --package $(PACKAGE) --speed $(SPEED)

# ==== Synthesis ==============================================================

.PHONY: synth pack-check pnr pnr-seeds pnr-retime ooc model test-constraints test-pack

synth: $(FLOW_BUILD)/synth/top.json

$(FLOW_BUILD)/synth/top.json: $(FLOW_RTL) $(TABLES) flow/synth.tcl
	mkdir -p $(FLOW_BUILD)/synth
	FLOW_OUT=$(FLOW_BUILD)/synth yosys -q -l $(FLOW_BUILD)/synth/yosys.log -c flow/synth.tcl

# ==== Packing for CI =========================================================

pack-check: $(FLOW_BUILD)/synth/top.json $(LPF)
	$(NEXTPNR) --json $< --lpf $(LPF) --pack-only > $(FLOW_BUILD)/synth/pack.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/synth/pack.log; exit 1; }
	$(PYTHON) tools/pnr_report.py --stage pack --log $(FLOW_BUILD)/synth/pack.log
	$(PYTHON) tools/reset_copies.py --netlist $< --plain-lsr rtl/ta_loop.v rtl/report_framer.v --direct-reset rtl/mac_rx.v
	$(PYTHON) tools/decode_depth.py --netlist $<

# ==== Place and route ========================================================

SEED      := 1
PNR_SEEDS := 1 2 3 4
COMMIT    := $(shell git rev-parse --short=12 HEAD 2>/dev/null)
PNR_NAME  := pnr-$(COMMIT)$(if $(filter-out 8,$(SPEED)),-speed$(SPEED))
PNR_RUN   := runs/$(PNR_NAME)
PNR_WORK  := $(FLOW_BUILD)/$(PNR_NAME)
PNR_CLOCKS := clk_osc_25 clk_proc clk_eth_tx clk_eth_rx clk_link_l clk_link_r

# A seed that has not finished placing and routing by then is stopped and
# fails, and its summary gives the router's last congestion figures.
PNR_TIMEOUT := 120

# nextpnr exits with an error when a clock misses its target. The records are
# still written from its outputs, and the status is returned at the end.
# The post-route step detours short hold paths at the least pip delays and
# moves a register of each arc still short. An arc it cannot repair is listed
# as a miss in the summary, and the run goes on to its timing report.
HOLD_SCRIPTS := flow/post_route.py flow/hold_repair.py flow/hold_move.py tools/routed_delays.py \
                tools/pnr_report.py

# The post-route step writes the commit into the identification LUTs
SOURCE_COMMIT := $(or $(shell git rev-parse HEAD 2>/dev/null | cut -c1-8),ffffffff)
SOURCE_DIRTY  := $(if $(shell git status --porcelain -- rtl flow constraints 2>/dev/null || echo unknown),1,0)
SOURCE_ID_ENV := SOURCE_COMMIT=$(SOURCE_COMMIT) SOURCE_DIRTY=$(SOURCE_DIRTY)

# Each step's exit status is sorted into the seed's status file: 0 when all
# pass, 2 when every step ran and a check reported a miss, 1 when a step
# could not run. The checks return 2 for a miss and 1 when they cannot judge,
# and nextpnr's own error is a missed clock, which the summary confirms.
pnr: $(FLOW_BUILD)/synth/top.json $(LPF) flow/fix_rxc_route.py flow/floorplan.py flow/place_beside.py \
     $(HOLD_SCRIPTS)
	mkdir -p $(PNR_WORK)/seed$(SEED) $(PNR_RUN)
	rm -f $(PNR_WORK)/seed$(SEED)/status
	status=0; \
	step() { "$$@"; code=$$?; \
	    if [ $$code -ne 0 ]; then status=1; fi; }; \
	check() { "$$@"; code=$$?; \
	    if [ $$code -eq 2 ] && [ $$status -ne 1 ]; then status=2; elif [ $$code -ne 0 ]; then status=1; fi; }; \
	ROUTED_DELAYS_OUT=$(PNR_WORK)/seed$(SEED)/routed_delays.json HOLD_REPAIR_SPEED=$(SPEED) $(SOURCE_ID_ENV) \
	timeout $(PNR_TIMEOUT)m $(NEXTPNR) --json $< --lpf $(LPF) --placer static --seed $(SEED) \
	    --pre-place flow/floorplan.py --pre-route flow/place_beside.py --pre-route flow/fix_rxc_route.py \
	    --post-route flow/post_route.py \
	    --report $(PNR_WORK)/seed$(SEED)/report.json --detailed-timing-report \
	    --write $(PNR_WORK)/seed$(SEED)/routed.json \
	    --textcfg $(PNR_WORK)/seed$(SEED)/top.config \
	    > $(PNR_WORK)/seed$(SEED)/nextpnr.log 2>&1 || status=2; \
	step $(PYTHON) tools/source_id.py --routed $(PNR_WORK)/seed$(SEED)/routed.json \
	    --config $(PNR_WORK)/seed$(SEED)/top.config --expect-commit $(SOURCE_COMMIT) \
	    --expect-dirty $(SOURCE_DIRTY); \
	step ecppack --compress $(PNR_WORK)/seed$(SEED)/top.config $(PNR_WORK)/seed$(SEED)/top.bit; \
	check $(PYTHON) tools/pnr_report.py --stage route --log $(PNR_WORK)/seed$(SEED)/nextpnr.log \
	    --report $(PNR_WORK)/seed$(SEED)/report.json --delays $(PNR_WORK)/seed$(SEED)/routed_delays.json \
	    --speed $(SPEED) --time-limit $(PNR_TIMEOUT) --out $(PNR_RUN)/seed$(SEED)-summary.txt \
	    $(foreach clock,$(PNR_CLOCKS),--expect-clock $(clock)); \
	check $(PYTHON) tools/io_budget.py --delays $(PNR_WORK)/seed$(SEED)/routed_delays.json --speed $(SPEED) \
	    --out $(PNR_RUN)/seed$(SEED)-io.txt; \
	step $(PYTHON) tools/placement_png.py --routed $(PNR_WORK)/seed$(SEED)/routed.json \
	    --out $(PNR_RUN)/seed$(SEED)-placement.png; \
	step $(PYTHON) tools/placement_png.py --routed $(PNR_WORK)/seed$(SEED)/routed.json --by unit \
	    --out $(PNR_RUN)/seed$(SEED)-floorplan.png; \
	step $(PYTHON) tools/unit_resources.py --routed $(PNR_WORK)/seed$(SEED)/routed.json \
	    --out $(PNR_RUN)/seed$(SEED)-resources.md; \
	check $(PYTHON) tools/cdc_delays.py --report $(PNR_WORK)/seed$(SEED)/report.json \
	    --routed $(PNR_WORK)/seed$(SEED)/routed.json \
	    --out $(PNR_RUN)/seed$(SEED)-crossings.txt; \
	check $(PYTHON) tools/reset_copies.py --routed $(PNR_WORK)/seed$(SEED)/routed.json \
	    --out $(PNR_RUN)/seed$(SEED)-reset-copies.txt; \
	echo $$status > $(PNR_WORK)/seed$(SEED)/status; \
	exit $$status

# Timing of a routed run at another speed grade. nextpnr packs the netlist
# of the routed run again, binds the run's placement and routes to it, routes
# only the global clocks, repairs hold at RETIME_SPEED against the routed
# run's targets, and writes its timing report, routed delays and
# configuration at RETIME_SPEED. The netlist must be the one that was routed.
RETIME_SPEED ?= 7
RETIME_WORK  := $(PNR_WORK)/seed$(SEED)

pnr-retime:
	test -f $(RETIME_WORK)/routed.json
	test -f $(FLOW_BUILD)/synth/top.json
	status=0; \
	ROUTED_JSON=$(RETIME_WORK)/routed.json \
	ROUTED_DELAYS_OUT=$(RETIME_WORK)/routed_delays-speed$(RETIME_SPEED).json \
	HOLD_REPAIR_SPEED=$(RETIME_SPEED) HOLD_REPAIR_ROUTED_LOG=$(RETIME_WORK)/nextpnr.log $(SOURCE_ID_ENV) \
	nextpnr-ecp5 $(NEXTPNR_DEVICE) --package $(PACKAGE) --speed $(RETIME_SPEED) \
	    --json $(FLOW_BUILD)/synth/top.json --lpf $(LPF) --no-place \
	    --pre-route flow/restore_routed.py --post-route flow/post_route.py \
	    --report $(RETIME_WORK)/report-speed$(RETIME_SPEED).json --detailed-timing-report \
	    --textcfg $(RETIME_WORK)/top-speed$(RETIME_SPEED).config \
	    > $(RETIME_WORK)/retime-speed$(RETIME_SPEED).log 2>&1 || status=1; \
	$(PYTHON) tools/source_id.py --routed $(RETIME_WORK)/routed.json \
	    --config $(RETIME_WORK)/top-speed$(RETIME_SPEED).config --expect-commit $(SOURCE_COMMIT) \
	    --expect-dirty $(SOURCE_DIRTY) || status=1; \
	$(PYTHON) tools/pnr_report.py --stage route --log $(RETIME_WORK)/retime-speed$(RETIME_SPEED).log \
	    --routed-log $(RETIME_WORK)/nextpnr.log --report $(RETIME_WORK)/report-speed$(RETIME_SPEED).json \
	    --delays $(RETIME_WORK)/routed_delays-speed$(RETIME_SPEED).json --speed $(RETIME_SPEED) \
	    --out $(PNR_RUN)/seed$(SEED)-summary-speed$(RETIME_SPEED).txt \
	    $(foreach clock,$(PNR_CLOCKS),--expect-clock $(clock)) || status=1; \
	$(PYTHON) tools/io_budget.py --delays $(RETIME_WORK)/routed_delays-speed$(RETIME_SPEED).json \
	    --speed $(RETIME_SPEED) --out $(PNR_RUN)/seed$(SEED)-io-speed$(RETIME_SPEED).txt || status=1; \
	exit $$status

# Four seeds side by side, each with its own work folder. The netlist is
# made first, because four seeds that each found it missing would run four
# syntheses into the same file. A seed that misses does not stop the others,
# and the set fails only when the committed seed or every other seed misses,
# or when a seed could not be judged.
COMMITTED_SEED := 1

pnr-seeds: $(FLOW_BUILD)/synth/top.json
	rm -f $(foreach seed,$(PNR_SEEDS),$(PNR_WORK)/seed$(seed)/status)
	-$(MAKE) -k -j 4 $(addprefix pnr-seed-,$(PNR_SEEDS))
	$(PYTHON) tools/seed_verdict.py --work $(PNR_WORK) --seeds $(PNR_SEEDS) --committed $(COMMITTED_SEED)

pnr-seed-%:
	$(MAKE) pnr SEED=$*

# ==== Out-of-context runs ====================================================

OOC_FREQ   ?= 133
OOC_PARAMS ?=
OOC_NAME   := $(UNIT)$(if $(OOC_PARAMS),-$(subst $(eval) ,-,$(strip $(OOC_PARAMS))))
OOC_WORK   := $(FLOW_BUILD)/ooc/speed$(SPEED)/$(OOC_NAME)-seed$(SEED)

ooc:
	@test -n "$(UNIT)" || { echo "ooc: set UNIT=<module>"; exit 1; }
	mkdir -p $(OOC_WORK)
	FLOW_OUT=$(OOC_WORK) FLOW_TOP=$(UNIT) FLOW_PARAMS="$(OOC_PARAMS)" yosys -q -l $(OOC_WORK)/yosys.log -c flow/synth.tcl
	status=0; \
	ROUTED_DELAYS_OUT=$(OOC_WORK)/routed_delays.json \
	$(NEXTPNR) --json $(OOC_WORK)/top.json --out-of-context --freq $(OOC_FREQ) --placer static --seed $(SEED) \
	    --post-route tools/routed_delays.py \
	    --report $(OOC_WORK)/report.json --detailed-timing-report > $(OOC_WORK)/nextpnr.log 2>&1 || status=1; \
	$(PYTHON) tools/pnr_report.py --stage route --ooc --log $(OOC_WORK)/nextpnr.log \
	    --report $(OOC_WORK)/report.json --delays $(OOC_WORK)/routed_delays.json --speed $(SPEED) \
	    --out $(OOC_WORK)/summary.txt || status=1; \
	exit $$status

# ==== Receive reach ==========================================================

# The release run's routed delays are read from REACH_FLOW, which holds its
# pnr folders (the flow build folder of the machine that made the release).
REACH_RELEASE := 3e9be28a108e
REACH_FLOW    := $(FLOW_BUILD)
REACH_WORK    := $(FLOW_BUILD)/io-rx-reach

.PHONY: io-reach

io-reach: tools/io_rx_reach.py tools/io_budget.py tools/rxc_delay_route.py tests/cases/hold/rxc_delay_probe.v
	mkdir -p $(REACH_WORK)
	grep -E '(COMP|PORT) "(rgmii_rxc|rgmii_rx_ctl|mdc)"' $(LPF) > $(REACH_WORK)/probe.lpf
	yosys -q -p "read_verilog tests/cases/hold/rxc_delay_probe.v; \
	    synth_ecp5 -top rxc_delay_probe -json $(REACH_WORK)/probe.json"
	for speed in 8 7; do \
	    RXC_DELAY_ROUTE_OUT=$(REACH_WORK)/route-$$speed.json \
	    nextpnr-ecp5 $(NEXTPNR_DEVICE) --package $(PACKAGE) --speed $$speed \
	        --json $(REACH_WORK)/probe.json --lpf $(REACH_WORK)/probe.lpf \
	        --post-route tools/rxc_delay_route.py > $(REACH_WORK)/probe-$$speed.log 2>&1 || exit 1; \
	done
	$(PYTHON) tools/io_rx_reach.py --release $(REACH_RELEASE) --commit $(COMMIT) \
	    --delays 8 $(REACH_FLOW)/pnr-$(REACH_RELEASE)/seed1/routed_delays.json \
	    --delays 7 $(REACH_FLOW)/pnr-$(REACH_RELEASE)-speed7/seed1/routed_delays.json \
	    --probe 8 $(REACH_WORK)/route-8.json $(REACH_WORK)/probe-8.log \
	    --probe 7 $(REACH_WORK)/route-7.json $(REACH_WORK)/probe-7.log \
	    --out runs/io-rx-reach-$(COMMIT).md

# ==== Models =================================================================

model: $$(MODEL_TARGETS)

# ==== CI checks ==============================================================

TEST_TARGETS += test-constraints test-reset test-pack test-planted

.PHONY: test-reset test-planted

test-constraints:
	$(PYTHON) tools/check_constraints.py
	$(PYTHON) -m pytest -q -p no:cacheprovider tests/flow

test-pack: pack-check

test-reset:
	mkdir -p $(FLOW_BUILD)/tb
	iverilog -g2005 -o $(FLOW_BUILD)/tb/tb_reset_seq tb/unit/flow/tb_reset_seq.v \
	    rtl/reset_seq.v rtl/reset_sync.v rtl/sync_bits.v
	vvp -n $(FLOW_BUILD)/tb/tb_reset_seq | tee $(FLOW_BUILD)/tb/tb_reset_seq.log
	grep -q "^PASS$$" $(FLOW_BUILD)/tb/tb_reset_seq.log

# Each planted fault runs its check in its own copy of the repository
test-planted:
	$(PYTHON) tools/plant_bugs.py run --work $(FLOW_BUILD)/planted --python $(PYTHON)
