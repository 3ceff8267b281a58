# The bench at another channel count (LM-5): a copy of the RTL whose NUM_CHANNELS default is changed,
# since the sign-off bench may not override a parameter. The bench picks tests/cases/c<N> from the ID register.
# TRK_WINDOW_CHECK lets the subpixel_reset test compare each of its stops with the state of the scale
# unit's division inside the design, which the sign-off bench may not reach.
CHANNELS ?= 6
OUT := build/channels/c$(CHANNELS)
RUNS ?= +test=workload +test=malformed +test=reinit +test=subpixel_reset +test=peak +test=learning_slow +test=learning
# a run that must fail, and the message it must fail with
BAD_RUN ?=
BAD_MESSAGE ?=

.PHONY: all
all:
	rm -rf $(OUT)
	mkdir -p $(OUT)/rtl
	cp rtl/*.v $(OUT)/rtl/
	sed -i -E 's/(parameter[[:space:]]+(integer[[:space:]]+)?NUM_CHANNELS[[:space:]]*=[[:space:]]*)[0-9]+/\1$(CHANNELS)/' $(OUT)/rtl/wesel_trk.v
	grep -Eq 'NUM_CHANNELS[[:space:]]*=[[:space:]]*$(CHANNELS)\b' $(OUT)/rtl/wesel_trk.v
	verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps \
	  --output-groups 3 --output-split-cfuncs 1000 -DTRK_SYNC_JITTER -DTRK_WINDOW_CHECK \
	  --top-module wesel_trk_tb -Mdir $(OUT)/obj -Itb tb/wesel_trk_tb.sv $(OUT)/rtl/*.v sim/*.v > $(OUT)/build.log
	python3 tests/set_aside_coroutines.py $(OUT)/obj --prefix Vwesel_trk_tb >> $(OUT)/build.log
	$(MAKE) -s -C $(OUT)/obj -f Vwesel_trk_tb.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0 >> $(OUT)/build.log
	for run in $(RUNS); do \
	  timeout 120 $(OUT)/obj/Vwesel_trk_tb $$run +period_ns=0.8417 > $(OUT)/run.log 2>&1; \
	  grep -v '^- ' $(OUT)/run.log | tail -1 | grep -qx 'BENCH PASS' || { tail -5 $(OUT)/run.log; echo "channels $(CHANNELS): $$run failed"; exit 1; }; \
	  grep FIGURE $(OUT)/run.log; echo "channels $(CHANNELS): $$run passed"; \
	done
	if [ -n "$(BAD_RUN)" ]; then \
	  timeout 120 $(OUT)/obj/Vwesel_trk_tb $(BAD_RUN) +period_ns=0.8417 > $(OUT)/bad_run.log 2>&1; \
	  if grep -v '^- ' $(OUT)/bad_run.log | tail -1 | grep -qx 'BENCH PASS'; then echo "channels $(CHANNELS): $(BAD_RUN) passed but must fail"; exit 1; fi; \
	  grep -m1 -F '$(BAD_MESSAGE)' $(OUT)/bad_run.log || { tail -5 $(OUT)/bad_run.log; echo "channels $(CHANNELS): $(BAD_RUN) did not fail with $(BAD_MESSAGE)"; exit 1; }; \
	  echo "channels $(CHANNELS): $(BAD_RUN) failed, as it must"; \
	fi
