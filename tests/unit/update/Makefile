ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/update
HERE := $(ROOT)/tests/unit/update
RTL := $(ROOT)/rtl/trk_update.v $(ROOT)/rtl/trk_update_label.v $(ROOT)/rtl/trk_update_mul.v
BENCH := $(HERE)/tb_update.sv
CHANNELS := 6 8 10

.PHONY: all vectors test step step-bad timing clean

all: step test

vectors: $(foreach c,$(CHANNELS),$(BUILD)/c$(c)/frames.hex)

$(BUILD)/c%/frames.hex: $(HERE)/gen_vectors.py $(HERE)/denominator_step.py $(ROOT)/model/trk_model/update.py $(ROOT)/model/trk_model/common.py
	python3 $(HERE)/gen_vectors.py $(BUILD)/c$* $*

$(BUILD)/c%/obj/Vtb_update: $(RTL) $(BENCH)
	@mkdir -p $(BUILD)/c$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_update \
	  -GNUM_CHANNELS=$* --Mdir $(BUILD)/c$*/obj -o Vtb_update $(BENCH) $(RTL) > $(BUILD)/c$*/build.log 2>&1 \
	  || { tail -20 $(BUILD)/c$*/build.log; echo "update unit test: 0 passed, 1 failed"; exit 1; }

test: vectors $(foreach c,$(CHANNELS),$(BUILD)/c$(c)/obj/Vtb_update)
	@status=0; passed=0; failed=0; \
	for c in $(CHANNELS); do \
	  cd $(BUILD)/c$$c; \
	  timeout 300 ./obj/Vtb_update +frames=$$(cat frames.count) +steps=2 > run.log 2>&1 || status=1; \
	  echo "NUM_CHANNELS=$$c:"; grep -v "unit test:\|^- " run.log | sed 's/^/  /'; \
	  line=$$(grep "update unit test:" run.log | tail -1); \
	  if [ -z "$$line" ]; then failed=$$((failed + 1)); status=1; \
	  else \
	    passed=$$((passed + $$(echo "$$line" | sed 's/.*: \([0-9]*\) passed.*/\1/'))); \
	    failed=$$((failed + $$(echo "$$line" | sed 's/.* \([0-9]*\) failed.*/\1/'))); \
	  fi; \
	done; \
	[ $$failed -eq 0 ] || status=1; \
	echo "update unit test: $$passed passed, $$failed failed"; \
	exit $$status

# The model against the exact update of one bin whose power steps up
step:
	python3 $(HERE)/denominator_step.py

# The same check on the model with a 16-bit denominator (commit 2246a61), which it must fail
OLD_MODEL := $(BUILD)/model_16bit
step-bad:
	@rm -rf $(OLD_MODEL) && mkdir -p $(OLD_MODEL)/trk_model
	@for file in __init__ common update; do \
	  git -C $(ROOT) show 2246a61:model/trk_model/$$file.py > $(OLD_MODEL)/trk_model/$$file.py || exit 1; \
	done
	@if python3 $(HERE)/denominator_step.py --model $(OLD_MODEL) --channels 6; then \
	  echo "step-bad: the check passed a 16-bit denominator"; exit 1; \
	else echo "step-bad: the check fails the 16-bit denominator, as it must"; fi

timing:
	@mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && RTL="$(RTL)" sh $(HERE)/timing.sh

clean:
	rm -rf $(BUILD)
