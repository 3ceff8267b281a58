ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/corr
RTL := $(ROOT)/rtl/trk_corr.v $(ROOT)/rtl/trk_recip.v
BENCH := $(CURDIR)/tb_corr.sv
MODEL := $(ROOT)/model/trk_model/corr.py $(ROOT)/model/trk_model/recip.py
CHANNELS := 6 8 10

.PHONY: all vectors test timing clean

all: test

vectors: $(foreach c,$(CHANNELS),$(BUILD)/c$(c)/corr_params.vh)

$(BUILD)/c%/corr_params.vh: gen_vectors.py $(MODEL)
	python3 gen_vectors.py $* $(BUILD)/c$*

$(BUILD)/obj%/Vtb_corr: $(BUILD)/c%/corr_params.vh $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_corr -GNUM_CHANNELS=$* \
	  -I$(BUILD)/c$* --Mdir $(BUILD)/obj$* -o Vtb_corr $(BENCH) $(RTL) > $(BUILD)/build$*.log 2>&1 \
	  || { cat $(BUILD)/build$*.log; echo "corr unit test: 0 passed, 1 failed"; exit 1; }

# one bench build per channel count, run from the vector folder
test: $(foreach c,$(CHANNELS),$(BUILD)/obj$(c)/Vtb_corr)
	@cd $(BUILD) && status=0; passed=0; failed=0; \
	  for c in $(CHANNELS); do \
	    timeout 60 ./obj$$c/Vtb_corr > run$$c.log 2>&1 || status=1; \
	    grep -v "unit test" run$$c.log | grep -v "^- \|Verilog \$$finish"; \
	    line=$$(grep "unit test C=" run$$c.log | tail -1); \
	    if [ -z "$$line" ]; then status=1; failed=$$((failed + 1)); continue; fi; \
	    echo "$$line"; \
	    passed=$$((passed + $$(echo "$$line" | sed 's/.*: \([0-9]*\) passed.*/\1/'))); \
	    failed=$$((failed + $$(echo "$$line" | sed 's/.* \([0-9]*\) failed.*/\1/'))); \
	  done; \
	  if [ $$failed -ne 0 ]; then status=1; fi; \
	  echo "corr unit test: $$passed passed, $$failed failed"; \
	  exit $$status

timing:
	@mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && TOP=trk_corr RTL="$(ROOT)/rtl/trk_corr.v" PERIOD_PS=842 \
	  PARAMS="-set NUM_CHANNELS 8" sh $(ROOT)/tests/unit/corr/timing.sh

clean:
	rm -rf $(BUILD)
