# -----------------------------------------------------------------------------
# model.mk  Reference model tables, tests and accuracy study
# -----------------------------------------------------------------------------

MODEL_BUILD := $(BUILD)/model
TABLES_DIR  := rtl/tables

TEST_TARGETS += test-model

.PHONY: tables test-model accuracy

# ---- generated tables --------------------------------------------------------
tables:
	$(PYTHON) -m model.gen_tables --out $(TABLES_DIR)

# ---- unit tests --------------------------------------------------------------
test-model:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests

# ---- accuracy study ----------------------------------------------------------
accuracy:
	mkdir -p $(MODEL_BUILD)/accuracy runs/accuracy
	$(PYTHON) -m model.accuracy --work $(MODEL_BUILD)/accuracy --out runs/accuracy/README.md
