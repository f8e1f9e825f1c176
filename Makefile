# Porphyry-CRE build

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
PYTHON_EXE ?= /opt/eda/bin/python3
NUM_CORES ?= 8

BUILD      = build/porphyry
STAMPS     = $(BUILD)/stamps
PLACE_DIR  = $(BUILD)/place
CTS_DIR    = $(BUILD)/cts
GRT_DIR    = $(BUILD)/grt
ROUTE_DIR  = $(BUILD)/route
VIEWS_DIR  = $(BUILD)/views
RESULTS    = $(BUILD)/results/asap7/porphyry/base
REPORTS    = $(BUILD)/reports/asap7/porphyry/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and every flop is swapped to SDFHx1 later.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# From the clock tree on, the HB delay cells are freed for hold repair, which
# the *xp* pattern bars. They halve the hold buffers at the macro inputs.
DONT_USE_BACKEND = *x1p*_ASAP7* A2O1A1*xp*_ASAP7* AOI*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
                   MAJIxp*_ASAP7* NAND*xp*_ASAP7* NOR*xp*_ASAP7* O2A1O1I*xp*_ASAP7* OAI*xp*_ASAP7* \
                   XNOR2xp*_ASAP7* XOR2xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_FLAGS = --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
             WORK_HOME=$(CURDIR)/$(BUILD) \
             NUM_CORES=$(NUM_CORES)
ORFS         = $(MAKE) $(ORFS_FLAGS) DONT_USE_CELLS='$(DONT_USE)' DESIGN_CONFIG=$(CURDIR)/flow/config.mk
ORFS_BACKEND = $(MAKE) $(ORFS_FLAGS) DONT_USE_CELLS='$(DONT_USE_BACKEND)' DESIGN_CONFIG=$(CURDIR)/flow/backend.mk

# Any setting given on make's command line reruns every stage, but for the
# choice of picture, of build folder and of recording
SETTINGS = $(strip $(DONT_USE) $(foreach v,$(filter-out MAKEFLAGS PICTURE BUILD RECORD,$(.VARIABLES)),$(if $(filter command line,$(origin $(v))),$(v)=$($(v)))))

RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc
VIEW_SDC_FILES = $(SDC_FILES) constraints/shift_resets.sdc

.PHONY: synth floorplan floorplan-stage place place-built place-stage check-place check-floorplan check-floorplan-fails clean-flow \
        cts cts-stage check-clock-skew check-clock-skew-fails grt grt-stage route route-stage closure closure-stage gds gds-stage \
        views base-views views-stage timing model cases bench mutants early picture ci ci-function ci-layout ci-fails ci-early

# Synthesis
synth:
	@flow/scripts/stage.sh synth $(STAMPS) $(RTL_FILES) $(SDC_FILES) flow/config.mk "$(SETTINGS)" -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -3

# Floorplan, macros, pins, taps, power grid and scan swap
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha flow/outline.mk flow/scripts/bands.tcl \
                   flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pdn_straps.tcl

floorplan: synth
	@flow/scripts/stage.sh floorplan $(STAMPS) $(FLOORPLAN_INPUTS) -- \
	  $(MAKE) --no-print-directory floorplan-stage

floorplan-stage:
	$(ORFS) do-floorplan

# Global placement, scan stitching, repair and legalization, then the
# checks of the placed design, side by side in a stage of their own
place: place-built
	@flow/scripts/stage.sh place-checks $(STAMPS) $(STAMPS)/place.sha flow/scripts/check_place.tcl \
	  scripts/check_floorplan.tcl scripts/grid_shapes.tcl scripts/edge_rules.py flow/config.mk flow/outline.mk $(SDC_FILES) -- \
	  $(MAKE) --no-print-directory -j 4 check-place-func check-place-shift check-floorplan check-grid-edges

place-built: floorplan
	@flow/scripts/stage.sh place $(STAMPS) $(STAMPS)/floorplan.sha flow/keep_eco_nets.tcl flow/scan_stitch.tcl flow/connect_supplies.tcl -- \
	  $(MAKE) --no-print-directory place-stage

# The floorplan places and fixes the pins, and the stock pin placer crashes
# on them, so its step is replaced by a copy.
place-stage:
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	@mkdir -p $(PLACE_DIR)
	cp $(RESULTS)/3_place.odb $(PLACE_DIR)/porphyry.odb
	cp $(RESULTS)/3_place.sdc $(RESULTS)/scan_chains.txt $(PLACE_DIR)/
	cp $(REPORTS)/3_* $(PLACE_DIR)/ 2>/dev/null || true

# Placed design against its constraints, placement rules and supplies, in
# each mode
check-place: check-place-func check-place-shift

check-place-%:
	@log=$(PLACE_DIR)/check_$*.log; \
	MODE=$* PLACED_ODB=$(PLACE_DIR)/porphyry.odb REPORT_DIR=$(PLACE_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 4 -log $$log flow/scripts/check_place.tcl \
	  > /dev/null || { grep -E "^(check|FAIL)" $$log; exit 1; }; \
	grep -E "^check" $$log; \
	if grep -E "WARNING STA-[0-9]+\].*(not found|not allowed)" $$log; then \
	  echo "FAIL: constraints/$*.sdc names something that is not in the design"; exit 1; \
	fi

# Placed design and flow settings against the floorplan and scan targets
check-floorplan:
	PLACED_ODB=$(PLACE_DIR)/porphyry.odb CHAINS=$(PLACE_DIR)/scan_chains.txt CONFIG=flow/config.mk \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

# The same check on a damaged copy of the settings, which must fail
check-floorplan-fails:
	@mkdir -p $(BUILD)/damaged
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/damaged/config.mk
	cp flow/outline.mk $(BUILD)/damaged/outline.mk
	@if PLACED_ODB=$(PLACE_DIR)/porphyry.odb CHAINS=$(PLACE_DIR)/scan_chains.txt CONFIG=$(BUILD)/damaged/config.mk \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl; then \
	  echo "FAIL: check_floorplan passed a damaged configuration"; exit 1; \
	else echo "PASS: check_floorplan refused a damaged configuration"; fi

# Clock trees, with the macro clock gates on the register tree and axi_clk
# matched to core_clk at the crossing registers
CTS_INPUTS = $(STAMPS)/place.sha flow/backend.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scripts/crossing_skew.tcl \
             "$(DONT_USE_BACKEND)"

cts: place
	@flow/scripts/stage.sh cts $(STAMPS) $(CTS_INPUTS) -- \
	  $(MAKE) --no-print-directory cts-stage

cts-stage:
	cp $(PLACE_DIR)/porphyry.odb $(RESULTS)/3_place.odb
	cp $(PLACE_DIR)/3_place.sdc $(RESULTS)/3_place.sdc
	$(ORFS_BACKEND) do-4_1_cts do-4_cts
	@mkdir -p $(CTS_DIR)
	cp $(RESULTS)/4_cts.odb $(CTS_DIR)/porphyry.odb
	cp $(RESULTS)/4_cts.sdc $(CTS_DIR)/
	cp $(RESULTS)/4_1_pre_repair_hold_setup.odb $(CTS_DIR)/unmatched.odb
	cp $(REPORTS)/4_* $(CTS_DIR)/ 2>/dev/null || true
	$(MAKE) --no-print-directory check-clock-skew CLOCK_SKEW_ODB=$(CTS_DIR)/porphyry.odb

# Crossing skew at SS on the newest database, within 30 ps
CLOCK_SKEW_ODB ?= $(lastword $(wildcard $(CTS_DIR)/porphyry.odb $(RESULTS)/6_final.odb))

check-clock-skew:
	CLOCK_SKEW_ODB=$(CLOCK_SKEW_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 4 scripts/clock_skew.tcl

# The same check on the tree before axi_clk is matched, which must fail
check-clock-skew-fails:
	@if CLOCK_SKEW_ODB=$(CTS_DIR)/unmatched.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 4 scripts/clock_skew.tcl; then \
	  echo "FAIL: clock_skew passed the unmatched tree"; exit 1; \
	else echo "PASS: clock_skew refused the unmatched tree"; fi

# Global route with repair, judged before detailed routing
grt: cts
	@flow/scripts/stage.sh grt $(STAMPS) $(STAMPS)/cts.sha -- \
	  $(MAKE) --no-print-directory grt-stage

grt-stage:
	cp $(CTS_DIR)/porphyry.odb $(RESULTS)/4_cts.odb
	cp $(CTS_DIR)/4_cts.sdc $(RESULTS)/4_cts.sdc
	$(ORFS_BACKEND) do-5_1_grt
	@mkdir -p $(GRT_DIR)
	cp $(RESULTS)/5_1_grt.odb $(GRT_DIR)/porphyry.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/route.guide $(GRT_DIR)/
	cp $(REPORTS)/congestion*.rpt $(GRT_DIR)/ 2>/dev/null || true
	@grep -hE "^Total +[0-9]+ +[0-9]+" $(BUILD)/logs/asap7/porphyry/base/5_1_grt.log | tail -1

# Detailed route and filler cells
route: grt
	@flow/scripts/stage.sh route $(STAMPS) $(STAMPS)/grt.sha -- \
	  $(MAKE) --no-print-directory route-stage

route-stage:
	cp $(GRT_DIR)/porphyry.odb $(RESULTS)/5_1_grt.odb
	cp $(GRT_DIR)/5_1_grt.sdc $(RESULTS)/5_1_grt.sdc
	cp $(GRT_DIR)/route.guide $(RESULTS)/route.guide
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@mkdir -p $(ROUTE_DIR)
	cp $(RESULTS)/5_route.odb $(ROUTE_DIR)/porphyry.odb
	cp $(RESULTS)/5_route.sdc $(ROUTE_DIR)/
	cp $(REPORTS)/5_route_drc.rpt $(ROUTE_DIR)/ 2>/dev/null || true

# Final database, reports and GDS
# Repair on the extracted routed design, then a routing round on the nets
# whose pins changed or moved
CLOSURE_DIR = $(BUILD)/closure
LOGS        = $(BUILD)/logs/asap7/porphyry/base

closure: route
	@flow/scripts/stage.sh closure $(STAMPS) $(STAMPS)/route.sha flow/extract.tcl flow/closure.tcl flow/apply_swaps.tcl flow/eco_route.tcl -- \
	  $(MAKE) --no-print-directory closure-stage

closure-stage:
	@mkdir -p $(CLOSURE_DIR)
	cp $(ROUTE_DIR)/porphyry.odb $(RESULTS)/5_route.odb
	cp $(ROUTE_DIR)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS_BACKEND) CLOSURE_SPEF=$(abspath $(CLOSURE_DIR))/route.spef RUN_SCRIPT=$(CURDIR)/flow/extract.tcl \
	  RUN_LOG_NAME_STEM=5_4_extract run > $(CLOSURE_DIR)/extract.out
	$(ORFS_BACKEND) CLOSURE_SPEF=$(abspath $(CLOSURE_DIR))/route.spef CLOSURE_NETS=$(abspath $(CLOSURE_DIR))/nets.txt \
	  CLOSURE_SWAPS=$(abspath $(CLOSURE_DIR))/swaps.txt ROUTE_DRC=$(abspath $(ROUTE_DIR))/5_route_drc.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/closure.tcl RUN_LOG_NAME_STEM=5_4_closure run > $(CLOSURE_DIR)/closure.out
	@grep -E "^closure:|worst slack|^tns" $(LOGS)/5_4_closure.log
	@if [ -s $(CLOSURE_DIR)/nets.txt ]; then \
	  $(ORFS_BACKEND) ECO_ROUTE_ODB=$(abspath $(RESULTS))/5_4_closure.odb ECO_NETS=$(abspath $(CLOSURE_DIR))/nets.txt \
	    RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_closure_route run > $(CLOSURE_DIR)/route.out || exit 1; \
	  grep -E "^eco_route:" $(LOGS)/5_5_closure_route.log; \
	else \
	  $(ORFS_BACKEND) CLOSURE_SWAPS=$(abspath $(CLOSURE_DIR))/swaps.txt RUN_SCRIPT=$(CURDIR)/flow/apply_swaps.tcl \
	    RUN_LOG_NAME_STEM=5_5_apply_swaps run > $(CLOSURE_DIR)/swaps.out || exit 1; \
	  grep -E "^apply_swaps:" $(LOGS)/5_5_apply_swaps.log; fi
	cp $(RESULTS)/5_route.odb $(CLOSURE_DIR)/porphyry.odb
	cp $(RESULTS)/5_route.sdc $(CLOSURE_DIR)/5_route.sdc

gds: closure
	@flow/scripts/stage.sh gds $(STAMPS) $(STAMPS)/closure.sha flow/pre_final_report.tcl -- \
	  $(MAKE) --no-print-directory gds-stage

gds-stage:
	cp $(CLOSURE_DIR)/porphyry.odb $(RESULTS)/5_route.odb
	cp $(CLOSURE_DIR)/5_route.sdc $(RESULTS)/5_route.sdc
	$(ORFS_BACKEND) do-finish do-gds
	$(MAKE) --no-print-directory check-clock-skew CLOCK_SKEW_ODB=$(RESULTS)/6_final.odb

# Hand-off views of both revisions: the base's, and the freeze ECO's, which
# make eco-views builds from the ECO on the base's routed database
views: base-views $(if $(wildcard eco/rtl.patch),eco-views)

# The base's hand-off views, one session a corner
base-views: gds
	@flow/scripts/stage.sh views $(STAMPS) $(STAMPS)/gds.sha flow/scripts/views.tcl $(VIEW_SDC_FILES) -- \
	  $(MAKE) --no-print-directory views-stage

views-stage:
	@mkdir -p $(VIEWS_DIR)
	cp $(RESULTS)/6_final.gds $(VIEWS_DIR)/porphyry.gds
	cp $(RESULTS)/6_final.v $(VIEWS_DIR)/porphyry.v
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner FINAL_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_splash -no_init -threads 4 -log $(VIEWS_DIR)/views_$$corner.log flow/scripts/views.tcl \
	    > /dev/null || exit 1; \
	  grep "^views:" $(VIEWS_DIR)/views_$$corner.log; \
	done
	for sdc in $(VIEW_SDC_FILES); do cp $$sdc $(VIEWS_DIR)/porphyry_$$(basename $$sdc); done

# Sign-off timing of the routed design
timing: gds
	signoff run signoff/porphyry.toml -D build=$(BUILD) --only timing --out build/signoff-timing -j 8

# Full sign-off of the routed design and of the freeze ECO built on it, each
# followed by the project's own checks, which run even when the sign-off
# fails. RECORD=1 writes runs/signoff.csv anew.
signoff: gds
	@$(MAKE) --no-print-directory -k -j 3 signoff-base $(if $(wildcard eco/rtl.patch),eco-signoff eco-views eco-worst-paths)

# The base's sign-off and own checks, beside the freeze ECO's build and sign-off
signoff-base: base-views
	@status=0; \
	signoff run signoff/porphyry.toml -D build=$(BUILD) --out build/signoff-full -j 8 $(if $(RECORD),--record) || status=1; \
	$(MAKE) --no-print-directory power-typical || status=1; \
	$(MAKE) --no-print-directory power-workload || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	exit $$status

# Ten worst setup and hold paths of each mode and corner, for the run record
PATHS_DIR = $(BUILD)/worst-paths
PATH_REPORTS = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(PATHS_DIR)/$(mode)_$(corner).log))

worst-paths:
	@mkdir -p $(PATHS_DIR)
	@$(MAKE) --no-print-directory -j 3 $(PATH_REPORTS)
	@grep -h -A11 "^worst_paths:" $(PATH_REPORTS)

$(PATHS_DIR)/%.log: FORCE
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	PATHS_MODE=$$mode PATHS_CORNER=$$corner FINAL_ODB=$(RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -no_init -threads 2 scripts/worst_paths.tcl > $@ 2>&1 \
	  || { tail -3 $@; echo "FAIL worst-paths: $*"; exit 1; }

FORCE:

# Release bars on both revisions, where nothing may be open
release:
	signoff run signoff/porphyry.toml -D build=$(BUILD) --release --out build/signoff-release -j 8
	$(MAKE) --no-print-directory eco-record-in
	cd $(ECO_SRC) && signoff run $(CURDIR)/signoff/porphyry_eco.toml -D main=$(CURDIR) -D build=$(abspath $(BUILD)) \
	  -D eco_build=$(abspath $(ECO_BUILD)) --release --out $(abspath build/signoff-eco-release) -j 8

# Power and drop at the typical corner, beside the slow corner's in the sign-off
power-typical:
	signoff run signoff/porphyry.toml -D build=$(BUILD) -D power_corner=TT --only power,ir --out build/signoff-power-tt -j 4

# Power at SS over the whole workload, from its first accepted bin to
# its last result, beside the full-load window of the sign-off. The drop is
# judged at full load only, where signoff/pending lists it.
power-workload:
	signoff run signoff/porphyry.toml -D build=$(BUILD) -D power_from=workload_from_ns -D power_to=workload_to_ns \
	  --only power --out build/signoff-power-workload -j 4

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS) $(PLACE_DIR) $(CTS_DIR) $(GRT_DIR) $(ROUTE_DIR) $(VIEWS_DIR)

# Own checks on the final database and netlist
FINAL_ODB     ?= $(RESULTS)/6_final.odb
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SCAN_CHAINS   ?= $(RESULTS)/scan_chains.txt
CHECKS_DIR     = build/own-checks

.PHONY: scan-shift four-state targets macro-power edge-rules check-grid-edges own-checks own-checks-self-test signoff signoff-base release power-typical power-workload worst-paths FORCE

scan-shift:
	FINAL_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(CHECKS_DIR)/scan_shift \
	  python3 scripts/scan_shift.py

four-state:
	WORK_DIR=$(CHECKS_DIR)/four_state scripts/four_state.sh

targets:
	FINAL_ODB=$(FINAL_ODB) $(OPENROAD) -exit -no_splash -no_init scripts/targets.tcl

macro-power:
	FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(CHECKS_DIR)/macro_power python3 scripts/macro_power.py

# Feature length and the gaps at short edges on M1, M2, M3, M8 and M9 over
# the whole die of the final GDS, which the kit's deck in sign-off reads in
# windows and whose spacing rules at short edges it does not measure
FINAL_GDS ?= $(RESULTS)/6_final.gds

edge-rules:
	$(PYTHON_EXE) scripts/edge_rules.py --gds $(FINAL_GDS) --top porphyry --layers M1,M2,M3,M8,M9

# The same rules on M8 and M9, the layers of the supply grid alone, on the
# placed design
GRID_SHAPES = $(PLACE_DIR)/grid_shapes.txt

check-grid-edges:
	GRID_ODB=$(PLACE_DIR)/porphyry.odb GRID_SHAPES=$(GRID_SHAPES) GRID_LAYERS="M8 M9" $(OPENROAD) -exit -no_splash -no_init scripts/grid_shapes.tcl
	$(PYTHON_EXE) scripts/edge_rules.py --shapes $(GRID_SHAPES) --layers M8,M9

# Every own check, going on after a failure
own-checks:
	@failed=""; \
	for check in scan-shift four-state targets macro-power edge-rules; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -f scripts/clock_skew.tcl ]; then \
	  $(MAKE) --no-print-directory check-clock-skew CLOCK_SKEW_ODB=$(FINAL_ODB) || failed="$$failed clock-skew"; \
	fi; \
	if [ -n "$$failed" ]; then echo "FAIL own-checks:$$failed"; exit 1; fi; \
	echo "PASS own-checks"

# Each own check on a damaged input, which it must refuse
own-checks-self-test:
	FINAL_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(SCAN_CHAINS) FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(CHECKS_DIR)/scan_shift_self_test \
	  python3 scripts/scan_shift.py --self-test
	WORK_DIR=$(CHECKS_DIR)/four_state_self_test scripts/four_state.sh --self-test
	@if FINAL_ODB=$(FINAL_ODB) SELF_TEST=1 $(OPENROAD) -exit -no_splash -no_init scripts/targets.tcl; then \
	  echo "FAIL targets: self-test, the SLVT copy passed"; exit 1; \
	else echo "PASS targets: self-test, the SLVT copy failed as it must"; fi
	FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(CHECKS_DIR)/macro_power_self_test python3 scripts/macro_power.py --self-test
	$(PYTHON_EXE) scripts/edge_rules.py --self-test

# Murphi models of the version commands and the lane pipeline
model:
	sh model/run_models.sh

# Bench vectors and the RTL cost table, rebuilt from the model
cases:
	python3 model/cost_table.py
	python3 model/gen_cases.py

# Bench on the RTL, with the lock and design.json
bench:
	signoff run signoff/porphyry.toml --only lock,design,bench --out build/signoff-bench -j 4

# Coverage and mutants of the bench
mutants:
	signoff run signoff/porphyry.toml --only coverage,mutants --out build/signoff-mutants -j 8

# Constraints and taps of the placed design
early: place
	signoff run signoff/porphyry.toml --early $(PLACE_DIR)/porphyry.odb --out build/signoff-early -j 8

# Picture of a stage's database (PICTURE=place, cts or route)
PICTURE ?= place
PICTURE_DIR = $(BUILD)/$(PICTURE)

picture: $(PICTURE)
	PICTURE_ODB=$(PICTURE_DIR)/porphyry.odb PICTURE_BOXES=$(PICTURE_DIR)/boxes.txt \
	  $(OPENROAD) -exit -no_splash -no_init scripts/layout_boxes.tcl
	klayout -zz -rd boxes=$(PICTURE_DIR)/boxes.txt -rd png=$(PICTURE_DIR)/porphyry_$(PICTURE).png -r scripts/layout_picture.py

# Continuous integration
# The function checks run beside synthesis and placement. Once the design is
# placed, its checks in both modes, the floorplan check, the floorplan check
# on a damaged configuration and the early sign-off run side by side.
# Sub-makes of the flow run with -j1, since the stock flow's stage targets
# must not run in parallel.
ci:
	python3 model/cost_table.py --check
	$(MAKE) --no-print-directory -j 2 ci-function ci-layout

ci-function:
	signoff run signoff/porphyry.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 6

ci-layout:
	$(MAKE) --no-print-directory -j1 place-built
	$(MAKE) --no-print-directory -j 5 place ci-fails ci-early

ci-fails:
	$(MAKE) --no-print-directory -j1 check-floorplan-fails
	$(PYTHON_EXE) scripts/edge_rules.py --self-test

ci-early:
	signoff run signoff/porphyry.toml --early $(PLACE_DIR)/porphyry.odb --out build/signoff-early -j 6

include eco/eco.mk
