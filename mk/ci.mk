# -----------------------------------------------------------------------------
# ci.mk  Test entry point and RTL lint
# -----------------------------------------------------------------------------

ECP5_CELLS := $(shell yosys-config --datdir 2>/dev/null)/ecp5/cells_bb.v
RTL_FILES  := $(filter-out rtl/top.v,$(sort $(wildcard rtl/*.v)))
LINT       := verilator --lint-only -Wall -Irtl flow/lint.vlt $(ECP5_CELLS)

TEST_TARGETS += test-lint

.SECONDEXPANSION:
.PHONY: test test-lint

test: $$(TEST_TARGETS)

# ---- lint --------------------------------------------------------------------

# The top level is linted as one hierarchy and every file also on its own, so a
# module that the top level does not reach is still covered.
test-lint:
	@test -f $(ECP5_CELLS) || { echo "lint: no cell library at $(ECP5_CELLS)"; exit 1; }
	@status=0; \
	echo "lint top hierarchy"; \
	$(LINT) --top-module top rtl/top.v || status=1; \
	for file in $(RTL_FILES); do \
	    module=$$(basename $$file .v); \
	    echo "lint $$module"; \
	    $(LINT) --top-module $$module $$file > /dev/null || status=1; \
	done; \
	exit $$status
