FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
SDC_FUNC ?= $(ROOT)/constraints/renfrew_eq_func.sdc
SDC_SHIFT ?= $(ROOT)/constraints/renfrew_eq_shift.sdc
THREADS = 8

REPORTS = $(FLOW_BUILD)/reports
LOGS = $(FLOW_BUILD)/logs
STAMPS = $(FLOW_BUILD)/stamps
STAGE = $(FLOW_DIR)/stage.sh

MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128
RTL_FILES := $(shell python3 $(FLOW_DIR)/design_files.py $(DESIGN_JSON) $(MACROS))

# DFFHQx4 has no scan twin; the platform overwrites DONT_USE_CELLS unless it is given here
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/synth.mk \
  WORK_HOME=$(ORFS_WORK) DESIGN_JSON=$(DESIGN_JSON) SDC_FILE=$(SDC_FUNC) \
  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/renfrew_eq/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/renfrew_eq/base

TIME = /usr/bin/time -f 'elapsed %e s, peak %M kB'

.PHONY: synth do-synth
synth:
	@$(STAGE) $(STAMPS)/synth.stamp $(FLOW_BUILD)/1_synth.v \
	  $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.mk $(FLOW_DIR)/synth_names.tcl $(FLOW_DIR)/synth_netlist.sh \
	  $(FLOW_DIR)/design_files.py -- \
	  $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE) do-synth

do-synth:
	rm -rf $(ORFS_WORK)
	mkdir -p $(REPORTS) $(LOGS)
	$(TIME) -o $(LOGS)/1_synth.time $(ORFS) do-yosys-canonicalize do-yosys
	$(FLOW_DIR)/synth_netlist.sh $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(REPORTS)/1_synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/renfrew_eq/base/1_2_yosys.log $(LOGS)/1_synth.log
	cat $(LOGS)/1_synth.time

# openroad stages, each from the previous stage's database; the constraints steer placement and repair only
OPENROAD_STAGE = cd $(ROOT) && FLOW_BUILD=$(FLOW_BUILD) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) $(TIME) -o $(LOGS)/$*.time \
  openroad -no_init -exit -threads $(THREADS) $(FLOW_DIR)/$*.tcl > $(LOGS)/$*.log 2>&1
COMMON = $(FLOW_DIR)/load.tcl $(FLOW_DIR)/report.tcl
SUB = $(MAKE) --no-print-directory -f $(FLOW_MAKEFILE)

.PHONY: floorplan pdn scan_swap global_place scan_stitch place repair placed
floorplan: synth
	@$(STAGE) $(STAMPS)/floorplan.stamp $(FLOW_BUILD)/2_1_floorplan.odb \
	  $(STAMPS)/synth.stamp $(COMMON) $(FLOW_DIR)/floorplan.tcl -- $(SUB) do-floorplan

pdn: floorplan
	@$(STAGE) $(STAMPS)/pdn.stamp $(FLOW_BUILD)/2_2_pdn.odb \
	  $(STAMPS)/floorplan.stamp $(COMMON) $(FLOW_DIR)/pdn.tcl -- $(SUB) do-pdn

scan_swap: pdn
	@$(STAGE) $(STAMPS)/scan_swap.stamp $(FLOW_BUILD)/3_1_scan_swap.odb \
	  $(STAMPS)/pdn.stamp $(COMMON) $(FLOW_DIR)/scan_swap.tcl -- $(SUB) do-scan_swap

global_place: scan_swap
	@$(STAGE) $(STAMPS)/global_place.stamp $(FLOW_BUILD)/3_2_global_place.odb \
	  $(STAMPS)/scan_swap.stamp $(SDC_FUNC) $(COMMON) $(FLOW_DIR)/place.tcl -- $(SUB) do-place

scan_stitch: global_place
	@$(STAGE) $(STAMPS)/scan_stitch.stamp $(FLOW_BUILD)/3_3_scan_stitch.odb \
	  $(STAMPS)/global_place.stamp $(COMMON) $(FLOW_DIR)/scan_stitch.tcl -- $(SUB) do-scan_stitch

place: scan_stitch

repair: place
	@$(STAGE) $(STAMPS)/repair.stamp $(FLOW_BUILD)/3_4_placed.odb \
	  $(STAMPS)/scan_stitch.stamp $(SDC_FUNC) $(COMMON) $(FLOW_DIR)/unit_report.tcl $(FLOW_DIR)/repair.tcl -- $(SUB) do-repair

placed: repair

.PHONY: do-floorplan do-pdn do-scan_swap do-place do-scan_stitch do-repair
do-floorplan do-pdn do-scan_swap do-place do-scan_stitch do-repair: do-%:
	mkdir -p $(LOGS)
	$(OPENROAD_STAGE) || { tail -30 $(LOGS)/$*.log; exit 1; }
	cat $(LOGS)/$*.time

.PHONY: check_floorplan
check_floorplan: placed
	cd $(ROOT) && CHECK_ODB=$(FLOW_BUILD)/3_4_placed.odb openroad -no_init -exit $(FLOW_DIR)/check_floorplan.tcl

# clock trees, routing and finishing, timed at the slow and fast corners
ROUTED_COMMON = $(COMMON) $(FLOW_DIR)/corners.tcl

.PHONY: cts shift_hold global_route detail_route finish routed gds
cts: repair
	@$(STAGE) $(STAMPS)/cts.stamp $(FLOW_BUILD)/4_1_cts.odb \
	  $(STAMPS)/repair.stamp $(SDC_FUNC) $(ROUTED_COMMON) $(FLOW_DIR)/cts.tcl -- $(SUB) do-cts

# hold repaired once more with the shift constraints, in a session of their own
shift_hold: cts
	@$(STAGE) $(STAMPS)/shift_hold.stamp $(FLOW_BUILD)/4_2_shift_hold.odb \
	  $(STAMPS)/cts.stamp $(SDC_SHIFT) $(ROUTED_COMMON) $(FLOW_DIR)/shift_hold.tcl -- $(SUB) do-shift_hold

global_route: shift_hold
	@$(STAGE) $(STAMPS)/global_route.stamp $(FLOW_BUILD)/5_1_global_route.odb \
	  $(STAMPS)/shift_hold.stamp $(SDC_FUNC) $(ROUTED_COMMON) $(FLOW_DIR)/global_route.tcl -- $(SUB) do-global_route

detail_route: global_route
	@$(STAGE) $(STAMPS)/detail_route.stamp $(FLOW_BUILD)/5_2_route.odb \
	  $(STAMPS)/global_route.stamp $(ROUTED_COMMON) $(FLOW_DIR)/detail_route.tcl -- $(SUB) do-detail_route

extract: detail_route
	@$(STAGE) $(STAMPS)/extract.stamp $(FLOW_BUILD)/5_2_route.spef \
	  $(STAMPS)/detail_route.stamp $(SDC_FUNC) $(ROUTED_COMMON) $(FLOW_DIR)/corner_slack.tcl $(FLOW_DIR)/extract.tcl -- $(SUB) do-extract

# repair on extracted parasitics, then the changed nets and those cut on their own pins are routed again
eco: extract
	@$(STAGE) $(STAMPS)/eco.stamp $(FLOW_BUILD)/5_3_eco.odb \
	  $(STAMPS)/extract.stamp $(SDC_FUNC) $(ROUTED_COMMON) $(FLOW_DIR)/corner_slack.tcl $(FLOW_DIR)/eco.tcl -- $(SUB) do-eco

finish: eco
	@$(STAGE) $(STAMPS)/finish.stamp $(FLOW_BUILD)/6_final.odb \
	  $(STAMPS)/eco.stamp $(ROUTED_COMMON) $(FLOW_DIR)/finish.tcl -- $(SUB) do-finish

routed: finish

.PHONY: do-cts do-shift_hold do-global_route do-detail_route do-extract do-eco do-finish
do-cts do-shift_hold do-global_route do-detail_route do-extract do-eco do-finish: do-%:
	mkdir -p $(LOGS)
	$(OPENROAD_STAGE) || { tail -30 $(LOGS)/$*.log; exit 1; }
	cat $(LOGS)/$*.time

# GDS streamed by KLayout with the layer map of the platform's technology file; the technology file is generated
# at run time so that its LEF paths point at the platform and at the DEF's folder
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_WORK = $(FLOW_BUILD)/gds
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
PYTHON_EXE ?= python3

gds: finish
	@$(STAGE) $(STAMPS)/gds.stamp $(FLOW_BUILD)/6_final.gds \
	  $(STAMPS)/finish.stamp -- $(SUB) do-gds

# the macros have no layout in the kit, so their cells stay empty in the GDS
.PHONY: do-gds
do-gds:
	mkdir -p $(GDS_WORK) $(LOGS)
	cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(GDS_WORK)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(GDS_WORK)/klayout.lyt --lef-files $(GDS_WORK)/klayout_tech.lef $(CELL_LEFS) \
	  --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fake.*' $(TIME) -o $(LOGS)/6_gds.time klayout -zz -rd design_name=renfrew_eq \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(FLOW_BUILD)/6_final.gds -rd tech_file=$(GDS_WORK)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 \
	  || { tail -30 $(LOGS)/6_gds.log; exit 1; }
	cat $(LOGS)/6_gds.time
