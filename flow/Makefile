# Wesel-TRK physical flow through placement: make synth floorplan pdn scan place

FLOW_HOME ?= /opt/orfs/flow
# pinned, because the flow's databases change with the thread count (runs/029 and runs/028 differ even at this one)
override NUM_CORES := 12
export NUM_CORES

include config.mk

export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
include $(PLATFORM_DIR)/config.mk

BUILD := $(FLOW_BUILD)
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)
SCRIPTS := $(CURDIR)/scripts

# settings for the openroad stages
export PROJECT_ROOT FLOW_BUILD NUM_CHANNELS
export FLOW_TECH_LEF := $(TECH_LEF)
export FLOW_LEFS := $(SC_LEF) $(ADDITIONAL_LEFS)
export FLOW_SLOW_LIBS := $(SLOW_LIB_FILES)
export FLOW_FAST_LIBS := $(FAST_LIB_FILES)
export FLOW_TYP_LIBS := $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FLOW_DONT_USE
export FLOW_SITE := $(PLACE_SITE)
export FLOW_TAP_CELL := $(TAP_CELL_NAME)
export FLOW_TIEHI := $(TIEHI_CELL_AND_PORT)
export FLOW_TIELO := $(TIELO_CELL_AND_PORT)
export FLOW_FUNC_SDC := $(PROJECT_ROOT)/constraints/func.sdc
export FLOW_SHIFT_SDC := $(PROJECT_ROOT)/constraints/shift.sdc
export FLOW_RC_TCL := $(SET_RC_TCL)
export FLOW_MAX_ROUTING_LAYER := $(MAX_ROUTING_LAYER)
export FLOW_FILL_CELLS := $(FILL_CELLS)
export FLOW_RCX_RULES := $(RCX_RULES)
# 1: the ECO stage repairs timing on the routed database; 0: it passes the
# routed database on unchanged. FLOW_ECO_REROUTE=1 routes the whole die
# again over the stored guides after the repair, 0 only the changed nets
# (which stopped on DRT-1231 in runs/017).
FLOW_ECO ?= 1
export FLOW_ECO_REROUTE ?= 1
# The ECO's setup and hold margins in ps, over extracted parasitics. At a
# hold margin of 20 ps (runs/026) 22,166 endpoints fell under it, and the
# repair stopped at -3.4 ps after 249 buffers and 3% more area.
export FLOW_ECO_SETUP_MARGIN ?= 5
export FLOW_ECO_HOLD_MARGIN ?= 10
# register clock pins over FLOW_ECO_CLOCK_SLEW ps at SS (extracted) get a
# repeater when they sit over FLOW_ECO_CLOCK_REPEAT um from their driver,
# else a copy of their leaf buffer (signoff's clock slew limit is 60 ps at TT)
export FLOW_ECO_CLOCK_SLEW ?= 57
# the ECO buffers instance pins over this percentage below the 320 ps slew
# limit on its extraction, since its reroute moves wires (eco.tcl)
export FLOW_ECO_SLEW_MARGIN ?= 10
export FLOW_ECO_CLOCK_REPEAT ?= 40
# extra hold uncertainty in ps, during the ECO's hold repair, at the
# registers around the clock slew step's nets (runs/020)
export FLOW_ECO_CLOCK_HOLD_GUARD ?= 20
# core_clk skew aim at SS of the ECO's clock buffer VT step (clock_vt.tcl),
# below the final stage's so that the reroute has room; both steps keep
# every sink FLOW_VT_CLOCK_GUARD ps under the latest one and leave no
# register or SRAM clock pin over FLOW_VT_CLOCK_SLEW ps at SS that was under
# it (the clocks check allows 60 ps at TT, and SS reads about a fifth
# slower), and no clock buffer input newly over Liberty's limit
export FLOW_ECO_CLOCK_SKEW ?= 64
export FLOW_VT_CLOCK_GUARD ?= 3
export FLOW_VT_CLOCK_SLEW ?= 62
STAGE_SETTINGS_eco := FLOW_ECO=$(FLOW_ECO) $(FLOW_ECO_SETUP_MARGIN) $(FLOW_ECO_HOLD_MARGIN) $(FLOW_ECO_REROUTE) $(FLOW_ECO_CLOCK_SLEW) $(FLOW_ECO_SLEW_MARGIN) $(FLOW_ECO_CLOCK_REPEAT) $(FLOW_ECO_CLOCK_HOLD_GUARD) $(FLOW_ECO_CLOCK_SKEW) $(FLOW_VT_CLOCK_GUARD) $(FLOW_VT_CLOCK_SLEW)
# 1: the final stage swaps LVT cells of setup paths at SS to their SLVT
# twins (same size, pins and metal), with setup and hold margins in ps over
# the final extraction (vt.tcl); 0: no swap
export FLOW_VT ?= 1
export FLOW_VT_SETUP_MARGIN ?= 3
export FLOW_VT_HOLD_MARGIN ?= 3
# core_clk skew aim at SS of the final stage's clock buffer VT step, on the
# final extraction (clock_vt.tcl)
export FLOW_VT_CLOCK_SKEW ?= 72
STAGE_SETTINGS_final := FLOW_VT=$(FLOW_VT) $(FLOW_VT_SETUP_MARGIN) $(FLOW_VT_HOLD_MARGIN) $(FLOW_VT_CLOCK_SKEW) $(FLOW_VT_CLOCK_GUARD) $(FLOW_VT_CLOCK_SLEW)
# Repair margins of the global-route stage: slew and capacitance in percent
# of the limits, setup and hold in ps (runs/016). They are part of that
# stage's hash.
export FLOW_SLEW_MARGIN ?= 20
export FLOW_CAP_MARGIN ?= 20
export FLOW_SETUP_MARGIN ?= 10
export FLOW_HOLD_MARGIN ?= 15
STAGE_SETTINGS_grt := $(FLOW_SLEW_MARGIN) $(FLOW_CAP_MARGIN) $(FLOW_SETUP_MARGIN)
STAGE_SETTINGS_hold := $(FLOW_HOLD_MARGIN)
# memory and swap that detailed routing needs free before it starts (runs/012)
export FLOW_ROUTE_MEMORY_GB ?= 64

# plan figures
export PLAN_UTILIZATION ?= 0.52
export PLAN_ASPECT ?= 1.6
# core fixed at RTL freeze (die 387.342 x 243.000 um with a margin of four rows)
export PLAN_CORE_WIDTH ?= 385.182
export PLAN_CORE_HEIGHT ?= 240.840
export PLAN_CHANNEL ?= 18.0
export PLAN_SPINE ?= 40.0
export PLAN_HALO ?= 2.0
export PLAN_DENSITY ?= 0.65
export PLAN_REGIONS ?= 0
export PLAN_UTILIZATION_TOLERANCE ?= 0.01

SDC_FILES := $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
COMMON := $(SCRIPTS)/common.tcl config.mk

INPUTS_synth := $(RTL_FILES) config.mk $(SCRIPTS)/synth_keep.tcl
INPUTS_floorplan := $(BUILD)/synth.v $(SDC_FILES) $(SCRIPTS)/floorplan.tcl $(COMMON)
INPUTS_pdn := $(BUILD)/floorplan.odb $(SCRIPTS)/pdn.tcl $(COMMON)
INPUTS_scan := $(BUILD)/pdn.odb $(SCRIPTS)/scan_replace.tcl $(COMMON)
INPUTS_global := $(BUILD)/scan.odb $(SDC_FILES) $(SCRIPTS)/global.tcl $(COMMON)
INPUTS_stitch := $(BUILD)/global.odb $(SCRIPTS)/scan_stitch.tcl $(COMMON)
INPUTS_place := $(BUILD)/stitch.odb $(SDC_FILES) $(SCRIPTS)/place.tcl $(COMMON)
INPUTS_cts := $(BUILD)/place.odb $(SDC_FILES) $(SCRIPTS)/cts.tcl $(COMMON)
INPUTS_grt := $(BUILD)/cts.odb $(SDC_FILES) $(SCRIPTS)/grt.tcl $(SCRIPTS)/clock_balance.tcl $(SCRIPTS)/legalize.tcl $(COMMON)
INPUTS_hold := $(BUILD)/grt_setup.odb $(BUILD)/cts.odb $(SDC_FILES) $(SCRIPTS)/hold.tcl $(SCRIPTS)/legalize.tcl $(COMMON)
INPUTS_route := $(BUILD)/grt.odb $(SCRIPTS)/route.tcl $(SCRIPTS)/route_watch.sh $(SCRIPTS)/memory.tcl $(COMMON)
INPUTS_eco := $(BUILD)/route.odb $(SDC_FILES) $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_parasitics.tcl $(SCRIPTS)/clock_vt.tcl $(SCRIPTS)/electrical.tcl $(SCRIPTS)/eco_extract.tcl $(SCRIPTS)/eco_route.tcl $(SCRIPTS)/route_watch.sh $(SCRIPTS)/memory.tcl $(COMMON)
INPUTS_final := $(BUILD)/eco.odb $(SCRIPTS)/wire_patches.py $(SCRIPTS)/final.tcl $(SCRIPTS)/grid_m5.tcl $(SCRIPTS)/vt.tcl $(SCRIPTS)/clock_vt.tcl $(SCRIPTS)/electrical.tcl $(COMMON)
SETTINGS := $(NUM_CHANNELS) $(PLAN_UTILIZATION) $(PLAN_ASPECT) $(PLAN_CORE_WIDTH) $(PLAN_CORE_HEIGHT) $(PLAN_CHANNEL) $(PLAN_SPINE) $(PLAN_HALO) $(PLAN_DENSITY) $(PLAN_REGIONS) $(FLOW_DONT_USE) $(RTL_FILES)

.PHONY: all synth floorplan pdn scan global stitch place cts grt hold route eco final check check-bad run clean FORCE
all: place

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitch.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt_setup.odb
hold: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb

# hand-off views from the final database
include handoff.mk

# A stage's hash file is rewritten only when the content of its inputs
# changes, so file dates alone never start a stage again. The inputs are
# prerequisites of the hash, so that under -j the hash is taken after the
# stages before have written them: taken at the start of a run, as before,
# it recorded the inputs of the run before (or none, in a clean clone), and
# the next make started every stage after synthesis again (runs/023,
# runs/025).
.SECONDEXPANSION:
$(BUILD)/%.hash: $$(INPUTS_$$*) FORCE
	@mkdir -p $(BUILD)
	@{ sha256sum $(INPUTS_$*); echo '$(SETTINGS)'; $(if $(STAGE_SETTINGS_$*),echo '$(STAGE_SETTINGS_$*)';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/orfs_func.sdc: $(BUILD)/synth.hash
	echo 'source $(FLOW_FUNC_SDC)' > $@

# ORFS runs with one job: its rule for 1_2_yosys.v and 1_2_yosys.sdc names
# two targets without grouping them, so under a jobserver it can start
# synthesis twice, and the two runs write mem.json at the same time (a
# clean clone under make test -j 4 failed in mem_dump.py on a mem.json
# that parsed whole afterwards, while ORFS's make still waited for a
# second synthesis job). A NUM_CORES from the command line still reaches
# the stock make through MAKEFLAGS, so the pinned count is passed on again.
$(BUILD)/synth.odb $(BUILD)/synth.v &: $(BUILD)/synth.hash $(BUILD)/orfs_func.sdc
	@test -n "$(RTL_FILES)" || { echo "no RTL files"; exit 1; }
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' clean_synth
	/usr/bin/time -f 'synthesis wall time %e s' -o $(BUILD)/synth.time \
	  $(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $(BUILD)/synth.odb
	cat $(BUILD)/synth.time

$(BUILD)/floorplan.odb: $(BUILD)/synth.odb $(BUILD)/floorplan.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb $(BUILD)/pdn.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/scan.odb: $(BUILD)/pdn.odb $(BUILD)/scan.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/scan_replace.tcl 2>&1 | tee $(BUILD)/scan.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/global.odb: $(BUILD)/scan.odb $(BUILD)/global.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/global.tcl 2>&1 | tee $(BUILD)/global.log; test $${PIPESTATUS[0]} -eq 0


$(BUILD)/stitch.odb: $(BUILD)/global.odb $(BUILD)/stitch.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/scan_stitch.tcl 2>&1 | tee $(BUILD)/stitch.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/place.odb: $(BUILD)/stitch.odb $(BUILD)/place.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/place.tcl 2>&1 | tee $(BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/cts.odb: $(BUILD)/place.odb $(BUILD)/cts.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/cts.tcl 2>&1 | tee $(BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0

# global route, clock balance, slew, capacitance and setup repair
$(BUILD)/grt_setup.odb: $(BUILD)/cts.odb $(BUILD)/grt.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/grt.tcl 2>&1 | tee $(BUILD)/grt.log; test $${PIPESTATUS[0]} -eq 0

# hold in both modes at global route, and the global-route reports
$(BUILD)/grt.odb: $(BUILD)/grt_setup.odb $(BUILD)/hold.hash
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/hold.tcl 2>&1 | tee $(BUILD)/hold.log; test $${PIPESTATUS[0]} -eq 0

$(BUILD)/route.odb: $(BUILD)/grt.odb $(BUILD)/route.hash
	cd $(PROJECT_ROOT) && FLOW_ROUTE_LOG=$(BUILD)/route.log $(OPENROAD) $(SCRIPTS)/route.tcl 2>&1 | tee $(BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0

# ECO: extraction, repair, then the detailed route, which ends with status 3
# when a pin without an access point stopped it, so that it starts again
$(BUILD)/eco.odb: $(BUILD)/route.odb $(BUILD)/eco.hash
ifeq ($(FLOW_ECO),0)
	cp $(BUILD)/route.odb $(BUILD)/eco.odb
	echo "ECO skipped (FLOW_ECO=0): eco.odb is the routed database" | tee $(BUILD)/eco.log
else
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/eco_extract.tcl 2>&1 | tee $(BUILD)/eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/eco.tcl 2>&1 | tee $(BUILD)/eco.log; test $${PIPESTATUS[0]} -eq 0
	rm -f $(BUILD)/eco_route_attempts.log
	cd $(PROJECT_ROOT) && for attempt in 1 2 3 4 5; do \
	  FLOW_ROUTE_LOG=$(BUILD)/eco_route.log $(OPENROAD) $(SCRIPTS)/eco_route.tcl 2>&1 | tee $(BUILD)/eco_route.log; \
	  status=$${PIPESTATUS[0]}; cat $(BUILD)/eco_route.log >> $(BUILD)/eco_route_attempts.log; \
	  test $$status -eq 3 || exit $$status; \
	done; echo "ECO route: still stopping on pins without access after 5 attempts"; exit 1
endif

# The GDS is streamed by the stock KLayout step from the stock results
# folder, because its layer file finds the LEFs relative to the DEF.
$(BUILD)/final.odb $(BUILD)/final.gds &: $(BUILD)/eco.odb $(BUILD)/final.hash
	cd $(PROJECT_ROOT) && PATCH_IN=$(BUILD)/eco.odb PATCH_OUT=$(BUILD)/patched.odb PATCH_REPORT=$(BUILD)/wire_patches.rpt \
	  openroad -python -no_init $(SCRIPTS)/wire_patches.py 2>&1 | tee $(BUILD)/wire_patches.log; test $${PIPESTATUS[0]} -eq 0
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/final.tcl 2>&1 | tee $(BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0
ifneq ($(FLOW_VT),0)
	cd $(PROJECT_ROOT) && $(OPENROAD) $(SCRIPTS)/vt.tcl 2>&1 | tee $(BUILD)/vt.log; test $${PIPESTATUS[0]} -eq 0
endif
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_final.gds $(ORFS_RESULTS)/6_1_merged.gds
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds 2>&1 | tee $(BUILD)/gds.log; test $${PIPESTATUS[0]} -eq 0
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds

# floorplan check on the placed database, and on a copy with one macro flipped
CHECK_STAGE ?= place
export CHECK_CHAINS := $(if $(filter synth floorplan pdn scan global,$(CHECK_STAGE)),0,1)
export CHECK_LEGAL := $(if $(filter synth floorplan pdn scan global stitch,$(CHECK_STAGE)),0,1)
check: $(BUILD)/$(CHECK_STAGE).odb
	cd $(PROJECT_ROOT) && CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) scripts/check_floorplan.tcl

check-bad: $(BUILD)/$(CHECK_STAGE).odb
	cd $(PROJECT_ROOT) && CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) $(SCRIPTS)/flip_macro.tcl
	cd $(PROJECT_ROOT) && if CHECK_DB=$(BUILD)/flipped.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a flipped macro"; exit 1; else echo "floorplan check failed the flipped macro as it should"; fi
	cd $(PROJECT_ROOT) && CHECK_DB=$(BUILD)/$(CHECK_STAGE).odb $(OPENROAD) $(SCRIPTS)/move_outline.tcl
	cd $(PROJECT_ROOT) && if CHECK_DB=$(BUILD)/moved.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "floorplan check passed a moved outline"; exit 1; else echo "floorplan check failed the moved outline as it should"; fi

# any openroad script with the flow's settings: make run SCRIPT=file.tcl
run:
	cd $(PROJECT_ROOT) && $(OPENROAD) $(abspath $(SCRIPT))

clean:
	rm -rf $(BUILD)

SHELL := /bin/bash
