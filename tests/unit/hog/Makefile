# trk_hog unit test: model vectors, Verilator bench at 6, 8 and 10 channels

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../../..)
HERE := $(ROOT)/tests/unit/hog
OUT := $(ROOT)/build/unit/hog
CHANNELS := 6 8 10

RTL := $(ROOT)/rtl/trk_hog.v
MODEL := $(ROOT)/model/trk_model/hog.py $(ROOT)/model/trk_model/common.py

.PHONY: all test timing clean

all: test

$(OUT)/c%/pixels.hex: $(HERE)/gen_vectors.py $(MODEL)
	python3 $(HERE)/gen_vectors.py $* $(OUT)/c$*

$(OUT)/c%/Vtb_hog: $(HERE)/tb_hog.sv $(RTL)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  -GNUM_CHANNELS=$* --top-module tb_hog --Mdir $(OUT)/c$*/obj -o ../Vtb_hog \
	  $(HERE)/tb_hog.sv $(RTL) > $(OUT)/c$*.build.log 2>&1 || (tail -n 20 $(OUT)/c$*.build.log; exit 1)

test: $(foreach c,$(CHANNELS),$(OUT)/c$(c)/pixels.hex $(OUT)/c$(c)/Vtb_hog)
	@status=0; \
	for c in $(CHANNELS); do \
	  timeout 60 $(OUT)/c$$c/Vtb_hog +vectors=$(OUT)/c$$c > $(OUT)/c$$c/sim.log 2>&1 || status=1; \
	  grep -v '^- ' $(OUT)/c$$c/sim.log | tail -n 25; \
	done; \
	cat $(foreach c,$(CHANNELS),$(OUT)/c$(c)/sim.log) | awk -v status=$$status -v runs=$(words $(CHANNELS)) \
	  '/^hog unit test \(.*passed/ { passed += $$(NF-3); failed += $$(NF-1); done++ } \
	   END { if (done != runs || status) failed += 1; \
	         printf "hog unit test: %d passed, %d failed\n", passed, failed; exit (failed != 0) }'

LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TIMING_CHANNELS := 8

timing:
	mkdir -p $(OUT)/timing/lib
	cp $(LIBS)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v $(OUT)/timing/lib/
	for lib in SIMPLE_LVT_SS_nldm_211120 AO_LVT_SS_nldm_211120 OA_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122; do \
	  gunzip -c $(LIBS)/asap7sc7p5t_$$lib.lib.gz > $(OUT)/timing/lib/asap7sc7p5t_$$lib.lib; \
	done
	cd $(OUT)/timing && yosys -q -l yosys.log -p "read_verilog $(RTL); chparam -set NUM_CHANNELS $(TIMING_CHANNELS) trk_hog; script $(HERE)/synth.ys"
	cd $(OUT)/timing && PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads 2 -no_init -exit $(HERE)/buffer.tcl > buffer.log
	cd $(OUT)/timing && sta -no_init -exit $(HERE)/timing.tcl > sta.log
	grep 'cells$$' $(OUT)/timing/cells.txt
	grep -E '^(wns|tns)' $(OUT)/timing/buffer.log $(OUT)/timing/sta.log

clean:
	rm -rf $(OUT)
