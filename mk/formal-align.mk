# -----------------------------------------------------------------------------
# formal-align.mk  Murphi model of the link alignment protocol
# -----------------------------------------------------------------------------

ALIGN_MODEL_BUILD := $(BUILD)/align/model
ALIGN_MODEL       := formal/link_align.m
ALIGN_RUMUR_FLAGS := --deadlock-detection stuck --counterexample-trace full --threads 4
ALIGN_PLANT_FLAGS := --deadlock-detection stuck --counterexample-trace full --threads 1
ALIGN_CFLAGS      := -O2 -mcx16

MODEL_TARGETS += model-align model-align-planted

.PHONY: model-align model-align-planted

# ---- protocol check ----------------------------------------------------------
# The verifier exits non-zero on any error. The log must also say so in words,
# because a verifier killed by the time limit leaves no such line.
model-align:
	mkdir -p $(ALIGN_MODEL_BUILD)
	rumur $(ALIGN_RUMUR_FLAGS) --output $(ALIGN_MODEL_BUILD)/link_align.c $(ALIGN_MODEL)
	gcc $(ALIGN_CFLAGS) -o $(ALIGN_MODEL_BUILD)/link_align $(ALIGN_MODEL_BUILD)/link_align.c -lpthread
	timeout $(MODEL_TIME_LIMIT) $(ALIGN_MODEL_BUILD)/link_align > $(ALIGN_MODEL_BUILD)/link_align.log 2>&1 \
	  || { tail -40 $(ALIGN_MODEL_BUILD)/link_align.log; exit 1; }
	grep -q "No error found" $(ALIGN_MODEL_BUILD)/link_align.log
	grep "states," $(ALIGN_MODEL_BUILD)/link_align.log

# ---- planted faults ----------------------------------------------------------
# Each copy carries one fault and must be refuted with the named error:
#   1  admission hold timed from the FIFO head instead of the capture stamp
#   2  link receiver keeps writing a symbol whose header a FIFO reset removed
#   3  a stale record is discarded without its data words
#   4  a record with a failed CRC is taken to have 2N words, as before commit
#   5  admission hold ends at the skew limit, without the header crossing
#   6  a FIFO reset returns a running link to admission instead of down
#   7  a link that drops without a FIFO reset waits for one before rejoining
# The planted copies run on one thread, so the first error found, whose name
# is checked, does not depend on thread timing. In the release run of 1896ccc
# four threads found fault 2 first by the partial or mixed symbol check.
ALIGN_PLANTED := 1:admission.hold 2:discarded.words 3:partial.or.mixed 4:partial.symbol \
                 5:left.out 6:stranded 7:stranded

model-align-planted:
	mkdir -p $(ALIGN_MODEL_BUILD)
	for entry in $(ALIGN_PLANTED); do \
	  bug=$${entry%%:*}; expect=$${entry#*:}; \
	  sed "s/^  BUG    : 0;/  BUG    : $$bug;/" $(ALIGN_MODEL) > $(ALIGN_MODEL_BUILD)/planted$$bug.m; \
	  grep -q "BUG    : $$bug;" $(ALIGN_MODEL_BUILD)/planted$$bug.m || exit 1; \
	  rumur $(ALIGN_PLANT_FLAGS) --output $(ALIGN_MODEL_BUILD)/planted$$bug.c $(ALIGN_MODEL_BUILD)/planted$$bug.m || exit 1; \
	  gcc $(ALIGN_CFLAGS) -o $(ALIGN_MODEL_BUILD)/planted$$bug $(ALIGN_MODEL_BUILD)/planted$$bug.c -lpthread || exit 1; \
	  if timeout $(MODEL_TIME_LIMIT) $(ALIGN_MODEL_BUILD)/planted$$bug > $(ALIGN_MODEL_BUILD)/planted$$bug.log 2>&1; then \
	    echo "planted fault $$bug not caught"; exit 1; fi; \
	  grep -q "error(s) found" $(ALIGN_MODEL_BUILD)/planted$$bug.log || { echo "planted fault $$bug: verifier did not finish"; exit 1; }; \
	  grep -A2 "error trace for" $(ALIGN_MODEL_BUILD)/planted$$bug.log | grep -Eq "$$expect" \
	    || { echo "planted fault $$bug caught by another check"; grep -A2 "error trace for" $(ALIGN_MODEL_BUILD)/planted$$bug.log; exit 1; }; \
	  echo "planted fault $$bug caught: $$(grep -A2 'error trace for' $(ALIGN_MODEL_BUILD)/planted$$bug.log | tail -1)"; \
	done
