# -----------------------------------------------------------------------------
# formal-acc.mk  Murphi check of the accumulator pipeline
# -----------------------------------------------------------------------------

MODEL_TARGETS += model-acc

# The model target may be read before this fragment, so the prerequisite is
# also given here.
model: model-acc

ACC_MODEL_DIR    := $(BUILD)/acc/model
ACC_RUMUR        := rumur
ACC_RUMUR_FLAGS  := --threads 4 --pack-state off --deadlock-detection stuck
ACC_MODEL_CFLAGS := -O2 -mcx16

# The planted copy stops forwarding from the update four cycles ahead. With
# four threads either the emit check or the store invariant finds it first.
ACC_PLANT_FROM   := if pipe\[d\].user = u.user
ACC_PLANT_TO     := if d != 4 \& pipe[d].user = u.user

# Each verifier run is stopped after this many seconds. The models take about
# five minutes alone, and twice that beside a release's place and route.
MODEL_TIME_LIMIT ?= 1200

.PHONY: model-acc
model-acc: $(ACC_MODEL_DIR)/profile_acc $(ACC_MODEL_DIR)/planted
	timeout $(MODEL_TIME_LIMIT) $(ACC_MODEL_DIR)/profile_acc > $(ACC_MODEL_DIR)/profile_acc.log 2>&1 || \
	  { tail -40 $(ACC_MODEL_DIR)/profile_acc.log; exit 1; }
	grep -q "No error found" $(ACC_MODEL_DIR)/profile_acc.log
	grep -E "states, .* rules fired" $(ACC_MODEL_DIR)/profile_acc.log
	! timeout $(MODEL_TIME_LIMIT) $(ACC_MODEL_DIR)/planted > $(ACC_MODEL_DIR)/planted.log 2>&1
	grep -E "emitted value differs from the reference|store matches the reference" $(ACC_MODEL_DIR)/planted.log

$(ACC_MODEL_DIR)/profile_acc: formal/profile_acc.m
	mkdir -p $(ACC_MODEL_DIR)
	$(ACC_RUMUR) -q $(ACC_RUMUR_FLAGS) --output $@.c $<
	$(CC) $(ACC_MODEL_CFLAGS) -o $@ $@.c -lpthread

$(ACC_MODEL_DIR)/planted: formal/profile_acc.m
	mkdir -p $(ACC_MODEL_DIR)
	sed 's/$(ACC_PLANT_FROM)/$(ACC_PLANT_TO)/' $< > $@.m
	! cmp -s $< $@.m
	$(ACC_RUMUR) -q $(ACC_RUMUR_FLAGS) --output $@.c $@.m
	$(CC) $(ACC_MODEL_CFLAGS) -o $@ $@.c -lpthread
