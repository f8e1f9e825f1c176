# Freeze ECO on the routed base

ECO_BUILD   ?= build/porphyry-eco
ECO_SRC     ?= build/eco/src
ECO_FROM    ?=
ECO_STAMPS   = $(ECO_BUILD)/stamps
ECO_RESULTS  = $(ECO_BUILD)/results/asap7/porphyry/base
ECO_LOGS     = $(ECO_BUILD)/logs/asap7/porphyry/base
ECO_NETLIST_DIR = $(ECO_BUILD)/netlist
ECO_ROUTE_DIR   = $(ECO_BUILD)/route

# The base's routed database, which make gds builds
BASE_RESULTS = $(RESULTS)

# -j1: the stock flow's stage targets must not run in parallel, and make
# signoff runs the ECO under -j 3.
ORFS_ECO = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile WORK_HOME=$(abspath $(ECO_BUILD)) \
           NUM_CORES=$(NUM_CORES)

.PHONY: eco-picture eco-record-in eco-apply eco-synth eco-netlist eco-route eco-gds eco-synth-stage eco-netlist-stage \
        eco-route-stage eco-gds-stage eco-base eco-views eco-views-stage eco-scan-shift eco-four-state eco-clock-skew eco-macro-power eco-power-workload \
        eco-worst-paths eco-signoff

# Patched copy of the sources
ECO_APPLY_INPUTS = eco/apply.sh $(sort $(wildcard eco/*.patch)) \
                   $(if $(ECO_FROM),$(shell git rev-parse $(ECO_FROM)),$(sort $(shell find rtl tb model tests doc design.json constraints flow/config.mk -type f -not -path '*__pycache__*'))) \
                   "$(abspath $(ECO_SRC))"

eco-apply:
	@flow/scripts/stage.sh eco-apply $(ECO_STAMPS) $(ECO_APPLY_INPUTS) -- \
	  env ECO_SRC=$(abspath $(ECO_SRC)) ECO_FROM=$(ECO_FROM) eco/apply.sh

# Synthesis of the patched RTL, with the base's settings
# It reads only the copy's RTL, so a change elsewhere in the copy, such as
# in doc/, leaves it and the later stages as they are.
eco-synth: eco-apply eco-base
	@flow/scripts/stage.sh eco-synth $(ECO_STAMPS) $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) eco/config.mk flow/config.mk \
	  eco/rename_registers.py $(BASE_RESULTS)/1_2_yosys.v $(SDC_FILES) "$(DONT_USE)" -- \
	  $(MAKE) --no-print-directory eco-synth-stage
	@grep -E "Chip area|cells$$" $(ECO_BUILD)/reports/asap7/porphyry/base/synth_stat.txt | tail -3

ECO_SYNTH = $(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE)' DESIGN_CONFIG=$(CURDIR)/eco/config.mk ECO_SRC=$(abspath $(ECO_SRC))

# The two syntheses name the unpacked array u_result_merge.older differently,
# so the registers get the base's names before 1_synth.odb is written.
# 1_2_yosys.v is then the renamed netlist, and 1_2_yosys_raw.v the one from
# Yosys.
eco-synth-stage:
	$(ECO_SYNTH) do-yosys-canonicalize do-yosys
	mv $(ECO_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys_raw.v
	python3 eco/rename_registers.py $(BASE_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys_raw.v $(ECO_RESULTS)/1_2_yosys.v
	$(ECO_SYNTH) do-1_synth

# Netlist change on a copy of the base's routed database
FUNCTION_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_*) \
                       $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*))

eco-netlist: eco-synth eco-base
	@flow/scripts/stage.sh eco-netlist $(ECO_STAMPS) $(ECO_STAMPS)/eco-synth.sha eco/netlist.tcl \
	  $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/scan_chains.txt -- \
	  $(MAKE) --no-print-directory eco-netlist-stage

eco-netlist-stage:
	@mkdir -p $(ECO_NETLIST_DIR) $(ECO_RESULTS)
	BASE_ODB=$(BASE_RESULTS)/6_final.odb CHAINS_IN=$(BASE_RESULTS)/scan_chains.txt \
	  CHAINS_OUT=$(ECO_RESULTS)/scan_chains.txt ECO_ODB=$(ECO_NETLIST_DIR)/porphyry.odb \
	  ECO_NETS=$(ECO_NETLIST_DIR)/nets.txt FUNCTION_LIBS="$(FUNCTION_LIBS)" \
	  $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES) -log $(ECO_NETLIST_DIR)/netlist.log eco/netlist.tcl
	@grep -E "^eco: (cells added|largest|[0-9]+ nets)" $(ECO_NETLIST_DIR)/netlist.log

# The base is built by its own targets, never from here
eco-base:
	@test -f $(BASE_RESULTS)/6_final.odb || { echo "eco: $(BASE_RESULTS)/6_final.odb is missing; run make gds"; exit 1; }

# Routing round on the edited database
# Each round of the router stops after ECO_ROUTE_END_ITER iterations, since
# markers that it has not mended by then stay through every later iteration
# (eco-r2); up to ECO_REPAIR_ROUNDS more rounds route the markers' nets again.
ECO_ROUTE_END_ITER ?= 6
ECO_REPAIR_ROUNDS  ?= 3

eco-route: eco-netlist
	@flow/scripts/stage.sh eco-route $(ECO_STAMPS) $(ECO_STAMPS)/eco-netlist.sha flow/eco_route.tcl flow/backend.mk \
	  $(BASE_RESULTS)/6_final.sdc "$(NUM_CORES) $(ECO_ROUTE_END_ITER) $(ECO_REPAIR_ROUNDS)" -- \
	  $(MAKE) --no-print-directory eco-route-stage

eco-route-stage:
	@mkdir -p $(ECO_ROUTE_DIR) $(ECO_RESULTS)
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE_BACKEND)' DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	  ECO_ROUTE_ODB=$(abspath $(ECO_NETLIST_DIR))/porphyry.odb ECO_NETS=$(abspath $(ECO_NETLIST_DIR))/nets.txt \
	  ECO_NEW_CELLS='eco_* *_frozen* *freeze_group* *freeze_enable*' \
	  ECO_ROUTE_END_ITER=$(ECO_ROUTE_END_ITER) ECO_REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) \
	  RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route run > $(ECO_ROUTE_DIR)/eco_route.out
	cp $(ECO_RESULTS)/5_route.odb $(ECO_ROUTE_DIR)/porphyry.odb
	@grep -E "^eco_route:" $(ECO_LOGS)/5_eco_route.log

# Final database, netlist and GDS through the flow's own steps
eco-gds: eco-route
	@flow/scripts/stage.sh eco-gds $(ECO_STAMPS) $(ECO_STAMPS)/eco-route.sha flow/pre_final_report.tcl -- \
	  $(MAKE) --no-print-directory eco-gds-stage

eco-gds-stage:
	cp $(ECO_ROUTE_DIR)/porphyry.odb $(ECO_RESULTS)/5_route.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) DONT_USE_CELLS='$(DONT_USE_BACKEND)' DESIGN_CONFIG=$(CURDIR)/flow/backend.mk do-finish do-gds

# Hand-off views of the ECO, one session a corner
ECO_VIEWS_DIR = $(ECO_BUILD)/views

eco-views: eco-gds
	@flow/scripts/stage.sh eco-views $(ECO_STAMPS) $(ECO_STAMPS)/eco-gds.sha flow/scripts/views.tcl $(VIEW_SDC_FILES) -- \
	  $(MAKE) --no-print-directory eco-views-stage

eco-views-stage:
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS_DIR)/porphyry.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS_DIR)/porphyry.v
	for corner in SS TT FF; do \
	  VIEWS_CORNER=$$corner FINAL_ODB=$(ECO_RESULTS)/6_final.odb VIEWS_DIR=$(ECO_VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) -exit -no_splash -no_init -threads $(NUM_CORES) -log $(ECO_VIEWS_DIR)/views_$$corner.log flow/scripts/views.tcl \
	    > /dev/null || exit 1; \
	  grep "^views:" $(ECO_VIEWS_DIR)/views_$$corner.log; \
	done
	for sdc in $(VIEW_SDC_FILES); do cp $$sdc $(ECO_VIEWS_DIR)/porphyry_$$(basename $$sdc); done

# Picture of the ECO's final layout, with its new cells marked
ECO_MARK = eco_* *_frozen* *freeze_group* *freeze_enable* *read_request* *core_word*

eco-picture: eco-gds
	PICTURE_ODB=$(ECO_RESULTS)/6_final.odb PICTURE_BOXES=$(ECO_BUILD)/boxes.txt PICTURE_MARK='$(ECO_MARK)' \
	  $(OPENROAD) -exit -no_splash -no_init scripts/layout_boxes.tcl
	klayout -zz -rd boxes=$(ECO_BUILD)/boxes.txt -rd png=$(ECO_BUILD)/porphyry_eco.png -r scripts/layout_picture.py

# Scan shift through the ECO's chains, with its new flops spliced in
eco-scan-shift: eco-gds
	FINAL_NETLIST=$(ECO_RESULTS)/6_final.v SCAN_CHAINS=$(ECO_RESULTS)/scan_chains.txt FLOW_HOME=$(FLOW_HOME) \
	  WORK_DIR=$(ECO_BUILD)/own-checks/scan_shift python3 scripts/scan_shift.py

# The crossing skew check on the ECO's final database, whose clock tree is
# the base's with 21 flops added on its leaves
eco-clock-skew: eco-gds
	$(MAKE) --no-print-directory check-clock-skew CLOCK_SKEW_ODB=$(ECO_RESULTS)/6_final.odb

# The four-state simulation on the patched RTL, whose testbench the patches
# make write FREEZE and stream the frozen group
eco-four-state: eco-apply
	FOUR_STATE_ROOT=$(abspath $(ECO_SRC)) WORK_DIR=$(abspath $(ECO_BUILD))/four_state scripts/four_state.sh

# The macro power estimate on the patched RTL: the script reads the RTL,
# bench and streams beside it, so it runs from a folder that links them from
# the patched copy
ECO_POWER_ROOT = $(ECO_BUILD)/macro-power

eco-macro-power: eco-apply
	@rm -rf $(ECO_POWER_ROOT) && mkdir -p $(ECO_POWER_ROOT)/scripts
	@for item in rtl tb tests design.json; do ln -s $(abspath $(ECO_SRC))/$$item $(ECO_POWER_ROOT)/$$item; done
	cp scripts/macro_power.py $(ECO_POWER_ROOT)/scripts/
	FLOW_HOME=$(FLOW_HOME) WORK_DIR=$(abspath $(ECO_POWER_ROOT))/work python3 $(ECO_POWER_ROOT)/scripts/macro_power.py

# Power at SS over the whole workload, beside the sign-off's
# full-load window
eco-power-workload: eco-gds
	cd $(ECO_SRC) && signoff run $(CURDIR)/signoff/porphyry_eco.toml -D main=$(CURDIR) -D build=$(abspath $(BUILD)) \
	  -D eco_build=$(abspath $(ECO_BUILD)) -D power_from=workload_from_ns -D power_to=workload_to_ns \
	  --only power --out $(abspath $(ECO_BUILD))/signoff-power-workload -j 4

# The ten worst setup and hold paths of each mode and corner of the ECO, from
# its final database and the SPEF of its views
eco-worst-paths: eco-views
	@$(MAKE) --no-print-directory worst-paths RESULTS=$(abspath $(ECO_RESULTS)) VIEWS_DIR=$(abspath $(ECO_VIEWS_DIR)) \
	  PATHS_DIR=$(abspath $(ECO_BUILD))/worst-paths

# Sign-off of the ECO, then the scan shift, the four-state simulation, the
# cell targets, the crossing skew, the edge rules of the GDS, the macro power
# and the whole workload's power on its database and RTL, which run even when
# the sign-off fails. RECORD=1 records the run.
# signoff runs inside the patched copy, because it takes its working folder
# as the project's root and design.json names the RTL, bench and cases
# relative to it.
ECO_SIGNOFF_DIR ?= build/signoff-eco
ECO_SIGNOFF_JOBS ?= 8

# Each step is a recipe line of its own, so that make -n prints the sign-off
# rather than running it. Failures are collected in signoff_failed.txt.
ECO_FAILED = $(abspath $(ECO_BUILD))/signoff_failed.txt

# The ECO's record, runs/signoff.csv of the patched copy, is kept in this
# repository as runs/signoff_eco.csv: it is copied in before each run, and
# out again after a recorded one. The open items of signoff/pending are
# copied in with it, since the patched copy has no signoff/ of its own.
ECO_RECORD = runs/signoff_eco.csv

eco-record-in:
	@mkdir -p $(ECO_SRC)/runs $(ECO_SRC)/signoff
	@if [ -f $(ECO_RECORD) ]; then cp $(ECO_RECORD) $(ECO_SRC)/runs/signoff.csv; fi
	@cp signoff/pending $(ECO_SRC)/signoff/pending

eco-signoff: eco-gds
	@rm -f $(ECO_FAILED)
	@$(MAKE) --no-print-directory eco-record-in
	cd $(ECO_SRC) && signoff run $(CURDIR)/signoff/porphyry_eco.toml -D main=$(CURDIR) -D build=$(abspath $(BUILD)) \
	  -D eco_build=$(abspath $(ECO_BUILD)) --out $(abspath $(ECO_SIGNOFF_DIR)) -j $(ECO_SIGNOFF_JOBS) \
	  $(if $(RECORD),--record) || echo signoff >> $(ECO_FAILED)
	$(if $(RECORD),cp $(ECO_SRC)/runs/signoff.csv $(ECO_RECORD) || echo record >> $(ECO_FAILED))
	$(MAKE) --no-print-directory eco-scan-shift || echo scan-shift >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-four-state || echo four-state >> $(ECO_FAILED)
	$(MAKE) --no-print-directory targets FINAL_ODB=$(ECO_RESULTS)/6_final.odb || echo targets >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-clock-skew || echo clock-skew >> $(ECO_FAILED)
	$(MAKE) --no-print-directory edge-rules FINAL_GDS=$(ECO_RESULTS)/6_final.gds || echo edge-rules >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-macro-power || echo macro-power >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-power-workload || echo power-workload >> $(ECO_FAILED)
	@if [ -s $(ECO_FAILED) ]; then echo "FAIL eco-signoff:" $$(cat $(ECO_FAILED)); exit 1; fi
	@echo "PASS eco-signoff"
