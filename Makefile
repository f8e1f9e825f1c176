# Porphyry-CRE build

FLOW_HOME ?= /opt/orfs/flow
OPENROAD  ?= openroad
NUM_CORES ?= 8

BUILD      = build/porphyry
STAMPS     = $(BUILD)/stamps
PLACE_DIR  = $(BUILD)/place
RESULTS    = $(BUILD)/results/asap7/porphyry/base
REPORTS    = $(BUILD)/reports/asap7/porphyry/base

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and every flop is swapped to SDFHx1 later.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)'

# Any setting given on make's command line reruns every stage
SETTINGS = $(strip $(DONT_USE) $(foreach v,$(filter-out MAKEFLAGS,$(.VARIABLES)),$(if $(filter command line,$(origin $(v))),$(v)=$($(v)))))

RTL_FILES = $(sort $(wildcard rtl/*.sv))
SDC_FILES = constraints/func.sdc constraints/shift.sdc constraints/common.sdc

.PHONY: synth floorplan floorplan-stage place place-stage check-place check-floorplan check-floorplan-fails clean-flow \
        model cases bench mutants early picture ci

# Synthesis
synth:
	@flow/scripts/stage.sh synth $(STAMPS) $(RTL_FILES) $(SDC_FILES) flow/config.mk "$(SETTINGS)" -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@grep -E "Chip area|cells$$" $(REPORTS)/synth_stat.txt | tail -3

# Floorplan, macros, pins, taps, power grid and scan swap
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha flow/scripts/outline.tcl flow/scripts/bands.tcl \
                   flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl

floorplan: synth
	@flow/scripts/stage.sh floorplan $(STAMPS) $(FLOORPLAN_INPUTS) -- \
	  $(MAKE) --no-print-directory floorplan-stage

floorplan-stage:
	SYNTH_ODB=$(RESULTS)/1_synth.odb OUTLINE=$(BUILD)/outline.mk \
	  $(OPENROAD) -exit -no_splash -no_init flow/scripts/outline.tcl
	$(ORFS) do-floorplan

# Global placement, scan stitching, repair and legalization
place: floorplan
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
	$(MAKE) --no-print-directory check-place check-floorplan

# Placed design against its constraints, placement rules and supplies
check-place:
	@for mode in func shift; do \
	  log=$(PLACE_DIR)/check_$$mode.log; \
	  MODE=$$mode PLACED_ODB=$(PLACE_DIR)/porphyry.odb REPORT_DIR=$(PLACE_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_splash -no_init -threads 4 -log $$log flow/scripts/check_place.tcl \
	    > /dev/null || { grep -E "^(check|FAIL)" $$log; exit 1; }; \
	  grep -E "^check" $$log; \
	  if grep -E "WARNING STA-[0-9]+\].*(not found|not allowed)" $$log; then \
	    echo "FAIL: constraints/$$mode.sdc names something that is not in the design"; exit 1; \
	  fi; \
	done

# Placed design and flow settings against the floorplan and scan targets
check-floorplan:
	PLACED_ODB=$(PLACE_DIR)/porphyry.odb CHAINS=$(PLACE_DIR)/scan_chains.txt CONFIG=flow/config.mk \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl

# The same check on a damaged copy of the settings, which must fail
check-floorplan-fails:
	@mkdir -p $(BUILD)/damaged
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BUILD)/damaged/config.mk
	@if PLACED_ODB=$(PLACE_DIR)/porphyry.odb CHAINS=$(PLACE_DIR)/scan_chains.txt CONFIG=$(BUILD)/damaged/config.mk \
	  $(OPENROAD) -exit -no_splash -no_init scripts/check_floorplan.tcl; then \
	  echo "FAIL: check_floorplan passed a damaged configuration"; exit 1; \
	else echo "PASS: check_floorplan refused a damaged configuration"; fi

clean-flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/objects $(BUILD)/reports $(STAMPS) $(PLACE_DIR) $(BUILD)/outline.mk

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

# Picture of the placed design
picture: place
	PICTURE_ODB=$(PLACE_DIR)/porphyry.odb PICTURE_BOXES=$(PLACE_DIR)/boxes.txt \
	  $(OPENROAD) -exit -no_splash -no_init scripts/layout_boxes.tcl
	klayout -zz -rd boxes=$(PLACE_DIR)/boxes.txt -rd png=$(PLACE_DIR)/porphyry_place.png -r scripts/layout_picture.py

# Continuous integration
ci:
	python3 model/cost_table.py --check
	signoff run signoff/porphyry.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci -j 8
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory check-floorplan-fails
	signoff run signoff/porphyry.toml --early $(PLACE_DIR)/porphyry.odb --out build/signoff-early -j 8
