# -----------------------------------------------------------------------------
# align.mk  Unit tests of the aligner, timebase and window map
# -----------------------------------------------------------------------------

ALIGN_BUILD := $(BUILD)/align/unit
ALIGN_CASES := $(sort $(wildcard tests/cases/align/*.txt))

TEST_TARGETS += test-align

.PHONY: test-align test-align-aligner test-align-timebase test-align-window

test-align: test-align-aligner test-align-timebase test-align-window

# ---- symbol aligner scenarios ------------------------------------------------
# Every scenario must end on "0 failed"; a missing summary line is a failure.
# A scenario with a known_miss line is listed with its reason when it fails.
# The scenarios run side by side, ALIGN_JOBS at a time, each in a folder of
# its own. A scenario's exit status is left to its summary line.
ALIGN_JOBS ?= $(words $(ALIGN_CASES))

test-align-aligner:
	mkdir -p $(ALIGN_BUILD)
	iverilog -g2012 -o $(ALIGN_BUILD)/tb_symbol_align.vvp tb/unit/align/tb_symbol_align.sv \
	  rtl/symbol_align.v rtl/symbol_align_link.v rtl/link_receive.v rtl/small_queue.v \
	  rtl/link_send.v rtl/timebase.v
	test -n "$(ALIGN_CASES)"
	cd $(ALIGN_BUILD) && printf '%s\n' $(ALIGN_CASES) | xargs -P $(ALIGN_JOBS) -I {} sh -c \
	  'name=$$(basename {} .txt); mkdir -p $$name; cd $$name && \
	   timeout 300 vvp -n ../tb_symbol_align.vvp +scenario=$(CURDIR)/{} > ../$$name.out 2>&1' || true
	cd $(ALIGN_BUILD) && status=0; \
	for case in $(ALIGN_CASES); do \
	  name=$$(basename $$case .txt); \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$name.out); \
	  echo "$$name: $${summary:-no summary}"; \
	  miss=$$(sed -n 's/^known_miss //p' $(CURDIR)/$$case); \
	  case "$$summary" in *" 0 failed") ;; \
	    *) grep FAIL $$name.out; \
	       if [ -n "$$summary" ] && [ -n "$$miss" ]; then echo "  known miss: $$miss"; else status=1; fi;; \
	  esac; \
	done; exit $$status

# ---- timebase ----------------------------------------------------------------
test-align-timebase:
	mkdir -p $(ALIGN_BUILD)/timebase
	verilator --binary --timing -Wno-fatal -O2 --top-module tb_timebase \
	  --Mdir $(ALIGN_BUILD)/timebase -o tb_timebase \
	  tb/unit/align/tb_timebase.sv rtl/timebase.v > $(ALIGN_BUILD)/timebase/build.log 2>&1 \
	  || { tail -20 $(ALIGN_BUILD)/timebase/build.log; exit 1; }
	cd $(ALIGN_BUILD)/timebase && timeout 120 ./tb_timebase > run.out 2>&1; \
	  cat run.out | grep -E 'FAIL|passed'; grep -qE '^[0-9]+ passed, 0 failed$$' run.out

# ---- window map against the reference model ----------------------------------
test-align-window:
	mkdir -p $(ALIGN_BUILD)/window
	$(PYTHON) tb/unit/align/window_cases.py --out $(ALIGN_BUILD)/window
	iverilog -g2012 -o $(ALIGN_BUILD)/window/tb_window_map.vvp tb/unit/align/tb_window_map.sv rtl/small_queue.v \
	  rtl/window_map.v
	cd $(ALIGN_BUILD)/window && timeout 300 vvp -n tb_window_map.vvp > run.out 2>&1; \
	  grep -E 'FAIL|passed|done' run.out | head -20; grep -qE '^[0-9]+ passed, 0 failed$$' run.out
	$(PYTHON) tb/unit/align/window_cases.py --out $(ALIGN_BUILD)/window --check

# ---- out-of-context timing at 133 MHz, outside CI ----------------------------
# The last report of each run is the routed one; earlier ones are estimates.
# Each unit is placed with three seeds side by side, and seed 1 must pass.
ALIGN_OOC   := $(BUILD)/align/ooc
ALIGN_SEEDS := 1 2 3

.PHONY: ooc-align

ooc-align:
	mkdir -p $(ALIGN_OOC)
	yosys -q -l $(ALIGN_OOC)/timebase-synth.log \
	  -p "read_verilog rtl/timebase.v; synth_ecp5 -nowidelut -top timebase -json $(ALIGN_OOC)/timebase.json"
	yosys -q -l $(ALIGN_OOC)/symbol_align-synth.log \
	  -p "read_verilog rtl/symbol_align.v rtl/symbol_align_link.v rtl/link_receive.v rtl/small_queue.v; synth_ecp5 -nowidelut -top symbol_align -json $(ALIGN_OOC)/symbol_align.json"
	yosys -q -l $(ALIGN_OOC)/window_map-synth.log \
	  -p "read_verilog rtl/small_queue.v rtl/window_map.v; synth_ecp5 -nowidelut -top window_map -json $(ALIGN_OOC)/window_map.json"
	for top in timebase symbol_align window_map; do \
	  for seed in $(ALIGN_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 133 --placer static \
	      --seed $$seed --json $(ALIGN_OOC)/$$top.json --log $(ALIGN_OOC)/$$top-seed$$seed.log > /dev/null 2>&1 & \
	  done; wait; \
	done
	status=0; for top in timebase symbol_align window_map; do \
	  for seed in $(ALIGN_SEEDS); do \
	    result=$$(grep "Max frequency for clock 'clk'" $(ALIGN_OOC)/$$top-seed$$seed.log | tail -1); \
	    echo "$$top seed $$seed: $${result:-no timing report}"; \
	    if [ $$seed = 1 ]; then echo "$$result" | grep -q PASS || status=1; fi; \
	  done; \
	done; exit $$status
