# Wesel-TRK: model cases, unit tests, bench, flow and sign-off
SIGNOFF ?= signoff
CONFIG := signoff/wesel_trk.toml
JOBS ?= 8
PYTHON ?= python3
UNITS := hog fft corr recip peak update scale control

.PHONY: all test cases unit-tests bench-checks channels flow synth floorplan pdn scan place early floorplan-check signoff clean

all: test

# what CI runs
test: bench-checks flow early floorplan-check

bench-checks:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/function

cases:
	$(PYTHON) tests/gen_cases.py

unit-tests:
	for unit in $(UNITS); do $(MAKE) -C tests/unit/$$unit || exit 1; done

# the bench at other channel counts (LM-5); the sign-off bench cannot change a parameter
channels:
	$(MAKE) -f tests/channels.mk CHANNELS=8
	$(MAKE) -f tests/channels.mk CHANNELS=10

# physical flow through placement
flow: place

synth floorplan pdn scan place:
	$(MAKE) -C flow $@

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/place.odb -j $(JOBS) --out build/signoff/early

floorplan-check: place
	openroad -exit -no_init scripts/check_floorplan.tcl

signoff:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS)

clean:
	rm -rf build/*
