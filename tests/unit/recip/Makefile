ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/recip
RTL := $(ROOT)/rtl/trk_recip.v
BENCH := $(CURDIR)/tb_recip.sv

.PHONY: all vectors test timing clean

all: test

vectors: $(BUILD)/expected.hex

$(BUILD)/expected.hex: gen_vectors.py $(ROOT)/model/trk_model/recip.py
	python3 gen_vectors.py $(BUILD)

$(BUILD)/obj/Vtb_recip: $(BUILD)/expected.hex $(RTL) $(BENCH)
	verilator --binary --timing -j 2 -Wno-fatal --top-module tb_recip \
	  -I$(BUILD) --Mdir $(BUILD)/obj -o Vtb_recip $(BENCH) $(RTL) > $(BUILD)/build.log 2>&1 \
	  || { cat $(BUILD)/build.log; echo "recip unit test: 0 passed, 1 failed"; exit 1; }

test: $(BUILD)/obj/Vtb_recip
	@cd $(BUILD) && timeout 60 ./obj/Vtb_recip > run.log 2>&1; status=$$?; \
	  grep -v "unit test:" run.log; \
	  if grep -q "unit test:" run.log; then grep "unit test:" run.log | tail -1; \
	  else echo "recip unit test: 0 passed, 1 failed"; status=1; fi; \
	  exit $$status

timing:
	@mkdir -p $(BUILD)/timing
	cd $(BUILD)/timing && TOP=trk_recip RTL="$(RTL)" PERIOD_PS=842 \
	  sh $(ROOT)/tests/unit/recip/timing.sh

clean:
	rm -rf $(BUILD)
