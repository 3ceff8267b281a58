ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/peak
RTL := $(ROOT)/rtl/trk_peak.v
BENCH := $(CURDIR)/tb_peak.sv

.PHONY: all vectors test timing clean

all: test

vectors: $(BUILD)/cases.hex

$(BUILD)/cases.hex: gen_vectors.py $(ROOT)/model/trk_model/peak.py
	python3 gen_vectors.py $(BUILD)

$(BUILD)/obj/Vtb_peak: $(BUILD)/cases.hex $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_peak \
	  -I$(BUILD) --Mdir $(BUILD)/obj -o Vtb_peak $(BENCH) $(RTL) > $(BUILD)/build.log 2>&1 \
	  || { cat $(BUILD)/build.log; echo "peak unit test: 0 passed, 1 failed"; exit 1; }

test: $(BUILD)/obj/Vtb_peak
	@cd $(BUILD) && timeout 60 ./obj/Vtb_peak > run.log 2>&1; status=$$?; \
	  grep -v "unit test:" run.log; \
	  if grep -q "unit test:" run.log; then grep "unit test:" run.log | tail -1; \
	  else echo "peak unit test: 0 passed, 1 failed"; status=1; fi; \
	  exit $$status

timing:
	@mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && TOP=trk_peak RTL="$(RTL)" PERIOD_PS=842 \
	  sh $(ROOT)/tests/unit/peak/timing.sh

clean:
	rm -rf $(BUILD)
