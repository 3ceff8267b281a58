# Wesel-TRK: model cases, unit tests, bench, flow and sign-off
SIGNOFF ?= signoff
CONFIG := signoff/wesel_trk.toml
# pinned, because signoff runs openroad at -j threads and the flow's databases change with the thread count
override JOBS := 12
PYTHON ?= python3
UNITS := hog fft corr recip peak update scale control

.PHONY: clock-picture route-watch-test signoff-run handoff own-checks all test test-function test-flow cases unit-tests bench-checks channels flow synth floorplan pdn scan global stitch place cts grt hold route eco final early floorplan-check model-drift model-peak model-peak-full model-peak-bad model-learning-bad model-scale model-scale-bad regularizer signoff layout-picture clean

all: test

# what CI runs: function checks, the four-state check, the flow through global placement
# and scan stitching, early sign-off and the floorplan check on that database.
# The function lane and the flow lane share no file and run side by side,
# with two more slots so that the short checks of each lane do not wait
# for the long ones.
test:
	$(MAKE) -j 4 --output-sync=line test-function test-flow

test-function: bench-checks channels xcheck xcheck-bad route-watch-test model-peak model-peak-bad model-learning-bad model-scale model-scale-bad

# the detailed route's convergence watcher on a converging and a stalled log
route-watch-test:
	tests/flow/route_watch_test.sh

test-flow: stitch early floorplan-check

bench-checks:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

cases:
	$(PYTHON) tests/gen_cases.py

# 600 frames of the model in closed loop, with the interpolated and the integer label (OP-2)
model-drift:
	$(PYTHON) tests/model_drift.py
	$(PYTHON) tests/model_drift.py --integer-label

# figures behind the reset value of LAMBDA
regularizer:
	$(PYTHON) tests/regularizer.py --jobs 4

# the model's reported peak against the floating-point Algorithm
model-peak:
	$(PYTHON) tests/model_peak.py --jobs 2

# the scale model against its floating-point recursion over a long learning run
model-scale:
	$(PYTHON) tests/scale_learning.py --jobs 2

# the same run must fail on the model of 219f3b0, whose scale blend rounded at the half
SCALE_MODEL := build/model_peak/scale_219f3b0
model-scale-bad:
	rm -rf $(SCALE_MODEL)
	mkdir -p $(SCALE_MODEL)/trk_model
	for file in $$(git ls-tree --name-only 219f3b0 model/trk_model/); do \
	  git show 219f3b0:$$file > $(SCALE_MODEL)/trk_model/$$(basename $$file) || exit 1; \
	done
	! $(PYTHON) tests/scale_learning.py --model $(SCALE_MODEL) --jobs 2 > $(SCALE_MODEL)/check.log
	tail -2 $(SCALE_MODEL)/check.log
	grep -Eq '^scale learning: [0-9]+ passed, [1-9][0-9]* failed$$' $(SCALE_MODEL)/check.log
	@echo "the scale learning run fails the model of 219f3b0, as it must"

# the broad set of scenes, radii, shifts and sequences behind the stated accuracy
model-peak-full:
	$(PYTHON) tests/model_peak.py --set full --jobs 4

# The same check on the model of 9922122, whose update took its exponents from
# the full-scale bound and whose correlator read only B's high 16 bits. It must
# fail on the accuracy itself, so a crash does not count.
OLD_MODEL := build/model_peak/model_9922122
model-peak-bad:
	rm -rf $(OLD_MODEL)
	mkdir -p $(OLD_MODEL)/trk_model
	for file in $$(git ls-tree --name-only 9922122 model/trk_model/); do \
	  git show 9922122:$$file > $(OLD_MODEL)/trk_model/$$(basename $$file) || exit 1; \
	done
	! $(PYTHON) tests/model_peak.py --model $(OLD_MODEL) > $(OLD_MODEL)/check.log
	tail -2 $(OLD_MODEL)/check.log
	grep -Eq '^model peak: [0-9]+ passed, [1-9][0-9]* failed$$' $(OLD_MODEL)/check.log
	@echo "the peak check fails the model of 9922122, as it must"

# The learning runs alone on the model of 219f3b0, whose blend rounded its
# step at the half and whose e_b came from the spectra's bound. Its peak must
# fall out of the tolerance on the accuracy itself.
LEARNING_MODEL := build/model_peak/model_219f3b0
model-learning-bad:
	rm -rf $(LEARNING_MODEL)
	mkdir -p $(LEARNING_MODEL)/trk_model
	for file in $$(git ls-tree --name-only 219f3b0 model/trk_model/); do \
	  git show 219f3b0:$$file > $(LEARNING_MODEL)/trk_model/$$(basename $$file) || exit 1; \
	done
	! $(PYTHON) tests/model_peak.py --model $(LEARNING_MODEL) --kind learning --jobs 2 > $(LEARNING_MODEL)/check.log
	tail -2 $(LEARNING_MODEL)/check.log
	grep -Eq '^model peak: [0-9]+ passed, [1-9][0-9]* failed$$' $(LEARNING_MODEL)/check.log
	@echo "the learning runs fail the model of 219f3b0, as they must"

# the control test is a script, every other unit has a Makefile
unit-tests:
	for unit in $(filter-out control,$(UNITS)); do $(MAKE) -C tests/unit/$$unit || exit 1; done
	tests/unit/control/run.sh

# the bench at other channel counts (LM-5), and the learning tests, which are too long for
# the sign-off bench's netlist runs; the sign-off bench cannot change a parameter. At 6
# channels also the subpixel_reset test with its stops checked inside the design, and the
# same test with the bench's count of division edges one off, which that check must fail.
channels:
	$(MAKE) -f tests/channels.mk CHANNELS=6 RUNS="+test=subpixel_reset +test=learning_slow +test=learning" \
	  BAD_RUN="+test=subpixel_reset +subpixel_shift=1" BAD_MESSAGE="BENCH FAIL subpixel_window"
	$(MAKE) -f tests/channels.mk CHANNELS=8
	$(MAKE) -f tests/channels.mk CHANNELS=10

# physical flow
flow: final

synth floorplan pdn scan global stitch place cts grt hold route eco final:
	$(MAKE) -C flow $@

early: stitch
	$(SIGNOFF) run $(CONFIG) --early build/flow/stitch.odb -j $(JOBS) --out build/signoff/early

# the check on the stitched design, then on a copy with one macro flipped, which it must fail
floorplan-check: stitch
	$(MAKE) -C flow check check-bad CHECK_STAGE=stitch

# The whole sign-off from a clean checkout: the flow to GDS, then the
# command on every check, the hand-off views and the own scripts, which
# read the final database and share no output, side by side under make -j 3. make -k runs the own scripts even where the command fails.
# SIGNOFF_ARGS passes options such as --record (a run that writes
# runs/signoff.csv) or --release.
SIGNOFF_ARGS ?=
signoff: signoff-run handoff own-checks

signoff-run: final
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) $(SIGNOFF_ARGS) --out build/signoff/full

handoff: final
	$(MAKE) -C flow handoff

own-checks: final
	$(MAKE) -k xcheck xcheck-bad metrics scan-shift scan-shift-bad power-ratio

# layout picture of a database, wires without the supply nets
PICTURE_DB ?= build/flow/final.odb
PICTURE_PNG ?= build/pictures/$(notdir $(basename $(PICTURE_DB)))_layout.png
layout-picture:
	@test -s $(PICTURE_DB) || { echo "ERROR: $(PICTURE_DB) is missing"; exit 1; }
	mkdir -p $(dir $(PICTURE_PNG))
	rm -f $(PICTURE_PNG)
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_PNG=$(abspath $(PICTURE_PNG)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl
	@test -s $(PICTURE_PNG) || { echo "ERROR: no picture written"; exit 1; }

# picture of the clock trees of a routed database: clock wires, clock cells and macros
CLOCK_PICTURE_PNG ?= build/pictures/$(notdir $(basename $(PICTURE_DB)))_clock.png
clock-picture:
	@test -s $(PICTURE_DB) || { echo "ERROR: $(PICTURE_DB) is missing"; exit 1; }
	mkdir -p $(dir $(CLOCK_PICTURE_PNG))
	rm -f $(CLOCK_PICTURE_PNG)
	PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_PNG=$(abspath $(CLOCK_PICTURE_PNG)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/clock_picture.tcl
	@test -s $(CLOCK_PICTURE_PNG) || { echo "ERROR: no picture written"; exit 1; }

clean:
	rm -rf build/*

# own checks
include scripts/xcheck/xcheck.mk
include scripts/metrics/metrics.mk
include scripts/power/power.mk
include scripts/scan_shift/scan_shift.mk
