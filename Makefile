# Saar-PBM physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
NUM_CORES ?= 8

BUILD := $(CURDIR)/build
PORT := $(BUILD)/pbm_port
TOP := $(BUILD)/saar_pbm
TOP_RTL_FILES ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
PORT_RTL_FILES ?= $(foreach unit,pbm_sync pbm_clock_gate pbm_async_fifo pbm_rx_stream pbm_tx_stream \
  pbm_queue_mgr pbm_ring_node pbm_port_regs pbm_port,$(CURDIR)/rtl/$(unit).sv)
CONSTRAINTS ?= $(CURDIR)/constraints
# Constraint files that each kind of stage reads
# A stage is keyed to the files that its constraints source, so that an edit of a sign-off mode's own
# file (func or shift) reruns only the views that read it. The flow's file sources the clocks, the test
# clock, the electrical limits, the port budgets and the test ports; the views read the functional file.
FLOW_SDC_PARTS := clocks test_clock ports test_ports
PORT_SDC_FILES = $(sort $(foreach f,flow $(FLOW_SDC_PARTS),$(CONSTRAINTS)/pbm_port.$(f).sdc) $(CONSTRAINTS)/electrical.sdc)
PORT_VIEW_SDC_FILES = $(sort $(foreach f,func clocks ports,$(CONSTRAINTS)/pbm_port.$(f).sdc) $(CONSTRAINTS)/electrical.sdc)
SDC_FILES = $(sort $(foreach f,flow $(FLOW_SDC_PARTS) memories,$(CONSTRAINTS)/saar_pbm.$(f).sdc) $(CONSTRAINTS)/electrical.sdc)

# Cells kept out of synthesis and repair
# DFFHQx4 has no scan twin, so every flavor of it is kept out.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_R DFFHQx4_ASAP7_75t_L DFFHQx4_ASAP7_75t_SL

# Database that the final stage fills: the timing ECO on the routed wires at both levels
PORT_FINAL_SOURCE ?= 5_hold
TOP_FINAL_SOURCE ?= 5_eco

# The top repairs setup after the tree in a stage of its own (flow/saar_pbm/repair_setup.tcl), at the
# slow corner and in the functional mode, with this margin in ps for what global routing adds; the
# repair stage that follows repairs hold only, with the top's own hold margin in ps. A margin of 20 ps
# found 15,093 endpoints to buffer, against about 1,800 at 5 ps; the 23.2 ps miss at FF that it was
# meant for came from views without wires (runs/2026-12-26-extraction-and-setup.rst). The hold margin
# was 5 ps until the routed top of commit 024f253 missed hold in shift by 0.8 ps at FF on two scan hops
# between gather buffers, which this stage had repaired to its 5 ps: 10 ps covers what routing took.
TOP_SKIP_SETUP_REPAIR := 1
TOP_SETUP_MARGIN := 25
TOP_HOLD_MARGIN := 10

# Detailed-routing rounds at the top
# The router runs its full 64 rounds and stops once no marker is left. Stopped after three rounds, the top
# kept 234 markers (44,135 after the first pass, 7,795, 5,650, 234; commit de59463), with 120 global-route
# overflows in front of the partitions. The router's result depends on its thread count, so that is pinned.
TOP_DROUTE_END_ITER :=
# The top's detailed routing runs alone and takes most of its flow's time. At 14 threads it peaked at 33 GB.
TOP_ROUTE_CORES := 14

# Global placement targets
# The partition spreads its cells near evenly (59% of the rows are used), leaving room along the west
# edge for the hold buffers of the MAC inputs; at 0.70 they packed the edge and global routing overflowed.
PORT_PLACE_DENSITY := 0.62
# The top's logic between its SRAMs filled 60 to 80% of the free area in 5 um bins at 0.65, and its
# detailed routing left 13,936 markers there (commit 41c76eb), while its cells fill 39% of the free
# area overall: 0.55 spreads them over more of it.
TOP_PLACE_DENSITY := 0.55

COMMON_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PBM_CONSTRAINTS_DIR=$(CONSTRAINTS) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" PORT_VIEWS=$(PORT)
PORT_ENV = $(COMMON_ENV) DESIGN=pbm_port BUILD_DIR=$(PORT) \
  SDC_FILE=$(CONSTRAINTS)/pbm_port.flow.sdc PLACE_DENSITY=$(PORT_PLACE_DENSITY)
TOP_ENV = $(COMMON_ENV) DESIGN=saar_pbm BUILD_DIR=$(TOP) \
  SDC_FILE=$(CONSTRAINTS)/saar_pbm.flow.sdc PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  SKIP_SETUP_REPAIR=$(TOP_SKIP_SETUP_REPAIR) PORT_VIEWS=$(PORT)/views_plan
# The top's ECO and final stage time the final partition
TOP_ROUTED_ENV = $(TOP_ENV) PORT_VIEWS=$(PORT)

COMMON_TCL := flow/common.tcl

.PHONY: all synth-port scan-port floorplan-port place-port-gpl place-port abstract-port \
  synth-top scan-top floorplan-top place-top-gpl place-top check-floorplan congestion-top clean-port clean-top FORCE

all: final-port abstract-port final-top check-floorplan

synth-port: $(PORT)/1_synth.v
scan-port: $(PORT)/1_scan.odb
floorplan-port: $(PORT)/2_pdn.odb
place-port-gpl: $(PORT)/3_gpl.odb
place-port: $(PORT)/3_place.odb $(PORT)/3_place.png
cts-port: $(PORT)/4_cts.odb
stitch-port: $(PORT)/4_scan.odb
repair-port: $(PORT)/4_repair.odb
route-port: $(PORT)/5_route.odb
final-port: $(PORT)/6_final.odb $(PORT)/6_final.gds $(PORT)/pbm_port.gds
abstract-port: $(PORT)/pbm_port.lef $(PORT)/pbm_port_SS.lib $(PORT)/pbm_port_FF.lib $(PORT)/pbm_port_TT.lib $(PORT)/pbm_port_clock.txt

synth-top: $(TOP)/1_synth.v
scan-top: $(TOP)/1_scan.odb
floorplan-top: $(TOP)/2_pdn.odb
place-top-gpl: $(TOP)/3_gpl.odb
place-top: $(TOP)/3_place.odb $(TOP)/3_place.png
cts-top: $(TOP)/4_cts.odb
stitch-top: $(TOP)/4_scan.odb
repair-top: $(TOP)/4_repair.odb
route-top: $(TOP)/5_route.odb
final-top: $(TOP)/6_final.odb $(TOP)/6_final.gds

# Record the content of a stage's inputs
# The file is rewritten only when a hash or setting changes, so a stage reruns on new content, never on a new date.
define record_inputs
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "settings: $(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# Run one OpenROAD stage with its log
# An optional fourth argument sets the stage's own thread count.
define openroad_stage
	@mkdir -p $(dir $@)logs
	$(1) openroad -threads $(or $(4),$(NUM_CORES)) -no_init -exit $(2) 2>&1 | tee $(dir $@)logs/$(3).log
endef

# Place globally, and again without timing weights when the timed placement diverged (status 3)
define global_placement
	@mkdir -p $(dir $@)logs
	status=0; $(1) openroad -threads $(NUM_CORES) -no_init -exit flow/place_global.tcl > $(dir $@)logs/3_gpl.log 2>&1 || status=$$?; \
	cat $(dir $@)logs/3_gpl.log; \
	if [ $$status -eq 3 ]; then \
	  $(1) PLACE_TIMING_DRIVEN=0 openroad -threads $(NUM_CORES) -no_init -exit flow/place_global.tcl 2>&1 | tee $(dir $@)logs/3_gpl_untimed.log; \
	elif [ $$status -ne 0 ]; then exit $$status; fi
endef

# Fail on a constraint that matched nothing
define check_constraint_log
	@if grep -E "WARNING STA-[0-9]+\] .*(not found|no valid objects)" $(dir $@)logs/$(1).log; then \
	  echo "a constraint matches nothing"; exit 1; fi
endef

# Synthesize with the stock flow and keep its netlist
# Arguments: build folder, design, RTL files.
define orfs_synthesis
	@mkdir -p $(1)/logs
	rm -rf $(1)/orfs
	env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(2)/config.mk WORK_HOME=$(1)/orfs NUM_CORES=$(NUM_CORES) \
	  RTL_FILES="$(3)" SYNTH_SDC=$(CONSTRAINTS)/$(2).flow.sdc PBM_CONSTRAINTS_DIR=$(CONSTRAINTS) \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v 2>&1 | tee $(1)/logs/1_synth.log
	cp $(1)/orfs/results/asap7/$(2)/base/1_2_yosys.v $(1)/1_synth.v
	cp $(1)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(1)/1_synth_stat.txt
endef

# Stream the final layout with the cells' and blocks' GDS
# Arguments: build folder, design, extra LEF and GDS files. The SRAMs have no layout, so their cells stay empty.
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram_256x128,$(PLATFORM_DIR)/lef/$(m).lef)
define stream_gds
	@mkdir -p $(1)/logs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(1) \
	  --map-files $(wildcard $(PLATFORM_DIR)/*map) 2>&1 | tee $(1)/logs/6_gds.log
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$(1)/6_final.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee -a $(1)/logs/6_gds.log
endef

# Partition stages
$(PORT)/stamps/synth.md5: $(PORT_RTL_FILES) flow/pbm_port/config.mk $(PORT_SDC_FILES) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(NUM_CORES))
$(PORT)/1_synth.v: $(PORT)/stamps/synth.md5
	$(call orfs_synthesis,$(PORT),pbm_port,$(PORT_RTL_FILES))

$(PORT)/stamps/scan.md5: $(PORT)/1_synth.v flow/scan_swap.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(PORT)/1_scan.odb: $(PORT)/stamps/scan.md5
	$(call openroad_stage,$(PORT_ENV),flow/scan_swap.tcl,1_scan)

$(PORT)/stamps/floorplan.md5: $(PORT)/1_scan.odb flow/pbm_port/floorplan.tcl flow/pins.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(PORT)/2_floorplan.odb: $(PORT)/stamps/floorplan.md5
	$(call openroad_stage,$(PORT_ENV),flow/pbm_port/floorplan.tcl,2_floorplan)

$(PORT)/stamps/pdn.md5: $(PORT)/2_floorplan.odb flow/pbm_port/pdn.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(PORT)/2_pdn.odb: $(PORT)/stamps/pdn.md5
	$(call openroad_stage,$(PORT_ENV),flow/pbm_port/pdn.tcl,2_pdn)

$(PORT)/stamps/gpl.md5: $(PORT)/2_pdn.odb flow/place_global.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,$(PORT_PLACE_DENSITY))
$(PORT)/3_gpl.odb: $(PORT)/stamps/gpl.md5
	$(call global_placement,$(PORT_ENV))
	$(call check_constraint_log,3_gpl)

$(PORT)/stamps/place.md5: $(PORT)/3_gpl.odb flow/place_detail.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/3_place.odb: $(PORT)/stamps/place.md5
	$(call openroad_stage,$(PORT_ENV),flow/place_detail.tcl,3_place)
$(PORT)/3_place.def: $(PORT)/3_place.odb


$(PORT)/stamps/cts.md5: $(PORT)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/4_cts.odb: $(PORT)/stamps/cts.md5
	$(call openroad_stage,$(PORT_ENV),flow/cts.tcl,4_cts)

$(PORT)/stamps/stitch.md5: $(PORT)/4_cts.odb flow/scan_stitch.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(PORT)/4_scan.odb: $(PORT)/stamps/stitch.md5
	$(call openroad_stage,$(PORT_ENV),flow/scan_stitch.tcl,4_scan)
$(PORT)/4_scan.v: $(PORT)/4_scan.odb

$(PORT)/stamps/repair.md5: $(PORT)/4_scan.odb flow/repair_cts.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/4_repair.odb: $(PORT)/stamps/repair.md5
	$(call openroad_stage,$(PORT_ENV),flow/repair_cts.tcl,4_repair)

$(PORT)/stamps/grt.md5: $(PORT)/4_repair.odb flow/route_global.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/5_grt.odb: $(PORT)/stamps/grt.md5
	$(call openroad_stage,$(PORT_ENV),flow/route_global.tcl,5_grt)

$(PORT)/stamps/route.md5: $(PORT)/5_grt.odb flow/route_detail.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(PORT)/5_route.odb: $(PORT)/stamps/route.md5
	$(call openroad_stage,$(PORT_ENV),flow/route_detail.tcl,5_route)

$(PORT)/stamps/eco.md5: $(PORT)/5_route.odb flow/eco.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/5_eco.odb: $(PORT)/stamps/eco.md5
	$(call openroad_stage,$(PORT_ENV),flow/eco.tcl,5_eco)

$(PORT)/stamps/fix.md5: $(PORT)/5_eco.odb flow/eco_fix.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/5_fix.odb: $(PORT)/stamps/fix.md5
	$(call openroad_stage,$(PORT_ENV),flow/eco_fix.tcl,5_fix)
$(PORT)/eco_fix_routed.spef: $(PORT)/5_fix.odb

# Repair slew on the routed wires, and route only the nets that this changes (flow/eco_slew.tcl)
$(PORT)/stamps/slew.md5: $(PORT)/5_fix.odb $(PORT)/eco_fix_routed.spef flow/eco_slew.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/5_slew.odb: $(PORT)/stamps/slew.md5
	$(call openroad_stage,$(PORT_ENV) SLEW_SOURCE=5_fix SLEW_SPEF=$(PORT)/eco_fix_routed.spef,flow/eco_slew.tcl,5_slew)

$(PORT)/stamps/final.md5: $(PORT)/$(PORT_FINAL_SOURCE).odb flow/final.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,)
$(PORT)/6_final.odb: $(PORT)/stamps/final.md5
	$(call openroad_stage,$(PORT_ENV) FINAL_SOURCE=$(PORT_FINAL_SOURCE),flow/final.tcl,6_final)
$(PORT)/6_final.def $(PORT)/6_final.v: $(PORT)/6_final.odb

$(PORT)/stamps/gds.md5: $(PORT)/6_final.def FORCE
	$(call record_inputs,)
$(PORT)/6_final.gds: $(PORT)/stamps/gds.md5
	$(call stream_gds,$(PORT),pbm_port,,)
$(PORT)/pbm_port.gds: $(PORT)/6_final.gds
	cp $< $@

$(PORT)/stamps/image.md5: $(PORT)/3_place.def flow/layout_image.py FORCE
	$(call record_inputs,)
$(PORT)/3_place.png: $(PORT)/stamps/image.md5
	$(PORT_ENV) $(PYTHON_EXE) flow/layout_image.py $(PORT)/3_place.def $@

# Write the partition's views, one corner a session
# They come from the functional constraints, since test_clk on every root would relate each input to
# every clock pin of the model, and without set_driving_cell, whose delay would enter every arc.
ABSTRACT_SDC := $(PORT)/abstract_sdc/pbm_port.func.sdc
ABSTRACT_STAGE ?= 6_final
ABSTRACT_ENV = $(PORT_ENV) PBM_CONSTRAINTS_DIR=$(PORT)/abstract_sdc SDC_FILE=$(ABSTRACT_SDC) ABSTRACT_STAGE=$(ABSTRACT_STAGE)
$(PORT)/stamps/abstract.md5: $(PORT)/$(ABSTRACT_STAGE).odb flow/write_abstract.tcl flow/clock_balance.tcl $(COMMON_TCL) $(PORT_VIEW_SDC_FILES) FORCE
	$(call record_inputs,$(ABSTRACT_SDC) $(ABSTRACT_STAGE))
$(PORT)/pbm_port.lef: $(PORT)/stamps/abstract.md5
	@mkdir -p $(PORT)/abstract_sdc
	cp $(PORT_VIEW_SDC_FILES) $(PORT)/abstract_sdc/
	grep -v set_driving_cell $(CONSTRAINTS)/electrical.sdc > $(PORT)/abstract_sdc/electrical.sdc
	$(call openroad_stage,$(ABSTRACT_ENV) CORNER=SS,flow/write_abstract.tcl,abstract_SS)
	$(call openroad_stage,$(ABSTRACT_ENV) CORNER=FF,flow/write_abstract.tcl,abstract_FF)
	$(call openroad_stage,$(ABSTRACT_ENV) CORNER=TT,flow/write_abstract.tcl,abstract_TT)
$(PORT)/pbm_port_SS.lib $(PORT)/pbm_port_FF.lib $(PORT)/pbm_port_TT.lib $(PORT)/pbm_port_clock.txt: $(PORT)/pbm_port.lef

# Write the routed partition's views for the top's placement, tree, repair and global route
# Views written from the repaired partition gave the top 50 ps more mclk insertion at SS and
# clock-to-output up to 240 ps later than the routed partition's (ing_valid), and a top balanced and
# repaired against them missed hold at FF by 25 ps in sign-off (commit 742595a). The routed partition's
# tree and wires stand, so the top starts from it while the partition's ECO runs; the top's final stage
# and sign-off time the final views. A placement-only build, as the landing checks run, writes them from
# the repaired partition (TOP_PLAN_STAGE=4_repair).
TOP_PLAN_STAGE ?= 5_route
PLAN_VIEWS := $(PORT)/views_plan
PLAN_VIEW_FILES := $(PLAN_VIEWS)/pbm_port.lef $(PLAN_VIEWS)/pbm_port_SS.lib $(PLAN_VIEWS)/pbm_port_FF.lib $(PLAN_VIEWS)/pbm_port_clock.txt
PLAN_ENV = $(PORT_ENV) PBM_CONSTRAINTS_DIR=$(PORT)/abstract_sdc SDC_FILE=$(ABSTRACT_SDC) ABSTRACT_STAGE=$(TOP_PLAN_STAGE) ABSTRACT_DIR=$(PLAN_VIEWS)
$(PORT)/stamps/plan_views.md5: $(PORT)/$(TOP_PLAN_STAGE).odb flow/write_abstract.tcl flow/clock_balance.tcl $(COMMON_TCL) $(PORT_VIEW_SDC_FILES) FORCE
	$(call record_inputs,$(ABSTRACT_SDC) $(TOP_PLAN_STAGE))
$(PLAN_VIEWS)/pbm_port.lef: $(PORT)/stamps/plan_views.md5
	@mkdir -p $(PORT)/abstract_sdc
	cp $(PORT_VIEW_SDC_FILES) $(PORT)/abstract_sdc/
	grep -v set_driving_cell $(CONSTRAINTS)/electrical.sdc > $(PORT)/abstract_sdc/electrical.sdc
	$(call openroad_stage,$(PLAN_ENV) CORNER=SS,flow/write_abstract.tcl,plan_views_SS)
	$(call openroad_stage,$(PLAN_ENV) CORNER=FF,flow/write_abstract.tcl,plan_views_FF)
	$(call openroad_stage,$(PLAN_ENV) CORNER=TT,flow/write_abstract.tcl,plan_views_TT)
$(PLAN_VIEWS)/pbm_port_SS.lib $(PLAN_VIEWS)/pbm_port_FF.lib $(PLAN_VIEWS)/pbm_port_TT.lib $(PLAN_VIEWS)/pbm_port_clock.txt: $(PLAN_VIEWS)/pbm_port.lef

PORT_VIEW_FILES := $(PORT)/pbm_port.lef $(PORT)/pbm_port_SS.lib $(PORT)/pbm_port_FF.lib $(PORT)/pbm_port_clock.txt

# Top stages
$(TOP)/stamps/synth.md5: $(TOP_RTL_FILES) flow/saar_pbm/config.mk $(SDC_FILES) FORCE
	$(call record_inputs,$(DONT_USE_CELLS) $(NUM_CORES))
$(TOP)/1_synth.v: $(TOP)/stamps/synth.md5
	$(call orfs_synthesis,$(TOP),saar_pbm,$(TOP_RTL_FILES))

$(TOP)/stamps/scan.md5: $(TOP)/1_synth.v $(PLAN_VIEWS)/pbm_port.lef flow/scan_swap.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(TOP)/1_scan.odb: $(TOP)/stamps/scan.md5
	$(call openroad_stage,$(TOP_ENV),flow/scan_swap.tcl,1_scan)

$(TOP)/stamps/floorplan.md5: $(TOP)/1_scan.odb flow/saar_pbm/floorplan.tcl flow/pins.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan.md5
	$(call openroad_stage,$(TOP_ENV),flow/saar_pbm/floorplan.tcl,2_floorplan)

$(TOP)/stamps/pdn.md5: $(TOP)/2_floorplan.odb flow/saar_pbm/pdn.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn.md5
	$(call openroad_stage,$(TOP_ENV),flow/saar_pbm/pdn.tcl,2_pdn)

$(TOP)/stamps/gpl.md5: $(TOP)/2_pdn.odb $(PLAN_VIEWS)/pbm_port_SS.lib flow/place_global.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(call record_inputs,$(TOP_PLACE_DENSITY))
$(TOP)/3_gpl.odb: $(TOP)/stamps/gpl.md5
	$(call global_placement,$(TOP_ENV))
	$(call check_constraint_log,3_gpl)

$(TOP)/stamps/place.md5: $(TOP)/3_gpl.odb $(PLAN_VIEWS)/pbm_port_SS.lib flow/place_detail.tcl flow/saar_pbm/place_detail.tcl \
  flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(call record_inputs,)
$(TOP)/3_place.odb: $(TOP)/stamps/place.md5
	$(call openroad_stage,$(TOP_ENV),flow/saar_pbm/place_detail.tcl,3_place)
$(TOP)/3_place.def: $(TOP)/3_place.odb

$(TOP)/stamps/cts.md5: $(TOP)/3_place.odb $(PLAN_VIEW_FILES) flow/cts.tcl flow/clock_balance.tcl flow/saar_pbm/mclk_balance.tcl flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(call record_inputs,)
$(TOP)/4_cts.odb: $(TOP)/stamps/cts.md5
	$(call openroad_stage,$(TOP_ENV),flow/cts.tcl,4_cts)

$(TOP)/stamps/stitch.md5: $(TOP)/4_cts.odb flow/scan_stitch.tcl flow/saar_pbm/scan_stitch.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(TOP)/4_scan.odb: $(TOP)/stamps/stitch.md5
	$(call openroad_stage,$(TOP_ENV),flow/saar_pbm/scan_stitch.tcl,4_scan)
$(TOP)/4_scan.v: $(TOP)/4_scan.odb

$(TOP)/stamps/setup.md5: $(TOP)/4_scan.odb $(PLAN_VIEW_FILES) flow/saar_pbm/repair_setup.tcl flow/saar_pbm/mclk_balance.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(call record_inputs,$(TOP_SETUP_MARGIN))
$(TOP)/4_setup.odb: $(TOP)/stamps/setup.md5
	$(call openroad_stage,$(TOP_ENV) SETUP_SDC_FILE=$(CONSTRAINTS)/saar_pbm.func.sdc SETUP_MARGIN=$(TOP_SETUP_MARGIN),flow/saar_pbm/repair_setup.tcl,4_setup)

$(TOP)/stamps/repair.md5: $(TOP)/4_setup.odb $(PLAN_VIEW_FILES) flow/repair_cts.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(call record_inputs,$(TOP_SKIP_SETUP_REPAIR) $(TOP_HOLD_MARGIN))
$(TOP)/4_repair.odb: $(TOP)/stamps/repair.md5
	$(call openroad_stage,$(TOP_ENV) REPAIR_SOURCE=4_setup HOLD_MARGIN=$(TOP_HOLD_MARGIN),flow/repair_cts.tcl,4_repair)

# The top's global-route stage runs the shared one and then repairs timing on the global routes
# (flow/saar_pbm/route_global.tcl) in the functional constraints, with these margins (slew in percent,
# hold and setup in ps). On the routed top of commit 024f253 (margins 20% and 10 ps) the pins that
# missed slew after detailed routing had 232 to 317 ps on this stage's final estimate (a probe on its
# database), 10 to 40% under their routed slew. One hold path into port 0's egress words lost 19.8 ps to
# routing there (+12.3 ps here, -7.5 ps routed at FF), behind a clock leaf that the setup stage now
# widens. A 25 ps hold margin put 16,458 endpoints under it, most of them scan inputs; repaired to 25 ps
# on the data inputs alone, the resizer stopped (RSZ-3009, insert_buffer failed on a flop's QN), so the
# margin stays 10 ps.
TOP_GRT_SLEW_MARGIN := 30
TOP_GRT_HOLD_MARGIN := 10
TOP_GRT_SETUP_MARGIN := 30
# Longest wire in um that the repair on the global routes leaves without a buffer
TOP_GRT_MAX_WIRE_LENGTH := 120
$(TOP)/stamps/grt.md5: $(TOP)/4_repair.odb $(PLAN_VIEW_FILES) flow/route_global.tcl flow/saar_pbm/route_global.tcl \
  flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) $(CONSTRAINTS)/saar_pbm.func.sdc FORCE
	$(call record_inputs,$(TOP_GRT_SLEW_MARGIN) $(TOP_GRT_HOLD_MARGIN) $(TOP_GRT_SETUP_MARGIN) $(TOP_GRT_MAX_WIRE_LENGTH))
$(TOP)/5_grt.odb: $(TOP)/stamps/grt.md5
	$(call openroad_stage,$(TOP_ENV) GRT_ALLOW_CONGESTION=1 GRT_SDC_FILE=$(CONSTRAINTS)/saar_pbm.func.sdc \
	  GRT_SLEW_MARGIN=$(TOP_GRT_SLEW_MARGIN) GRT_HOLD_MARGIN=$(TOP_GRT_HOLD_MARGIN) \
	  GRT_SETUP_MARGIN=$(TOP_GRT_SETUP_MARGIN) GRT_MAX_WIRE_LENGTH=$(TOP_GRT_MAX_WIRE_LENGTH),flow/saar_pbm/route_global.tcl,5_grt)

$(TOP)/stamps/route.md5: $(TOP)/5_grt.odb flow/route_detail.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,$(TOP_DROUTE_END_ITER) $(TOP_ROUTE_CORES))
$(TOP)/5_route.odb: $(TOP)/stamps/route.md5
	$(call openroad_stage,$(TOP_ENV) DROUTE_END_ITER=$(TOP_DROUTE_END_ITER),flow/route_detail.tcl,5_route,$(TOP_ROUTE_CORES))

# Timing ECO on a routed database (flow/eco_routed.tcl)
# The ECO repairs slew and load, hold at FF and, where asked, setup at SS in the functional mode, with
# margins in ps, on the routed wires. Only the nets that the edits change lose their wires; every other
# wire stands. The router then takes ECO_DROUTE_END_ITER rounds after its first pass, on its own pinned
# thread count. A run that stops with DRT-1231 (a pin without access point, on a net that keeps its old
# wire) records that pin and exits with status 3, and the route runs again with the net's wire taken out,
# up to ECO_ATTEMPTS times. Arguments: environment, build folder, ECO stage name, attempts, threads.
ECO_ATTEMPTS := 4
ECO_CORES := 8
define eco_route_attempts
	@mkdir -p $(2)/logs
	rm -f $(2)/reports/$(3)_access.txt
	status=3; for attempt in $$(seq $(4)); do \
	  status=0; \
	  $(1) ECO_STEP=route openroad -threads $(5) -no_init -exit flow/eco_routed.tcl 2>&1 \
	    | tee $(2)/logs/$(3)_route_$$attempt.log || status=$$?; \
	  if [ $$status -ne 3 ]; then break; fi; \
	done; exit $$status
endef

# Partition: timing ECO on the routed database, the source of its final stage
# The chain before it (flow/eco.tcl, eco_fix.tcl and eco_slew.tcl, last run on the layout of commit
# 6cb1a85) routed the whole block again at each stage, and its slew stage took setup from +9.2 to -1.5 ps
# and hold from +5.7 to -0.4 ps. This stage routes only the nets that its edits touch, with both modes
# loaded as in the partition's other stages, so that the shift paths are repaired too.
PORT_TUNE_HOLD_MARGIN := 8
PORT_TUNE_SETUP_MARGIN := 5
PORT_TUNE_DROUTE_END_ITER := 10
PORT_TUNE_ENV = $(PORT_ENV) ECO_SOURCE=5_route ECO_NAME=5_tune ECO_SDC_FILE=$(CONSTRAINTS)/pbm_port.flow.sdc \
  ECO_HOLD_MARGIN=$(PORT_TUNE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(PORT_TUNE_SETUP_MARGIN) ECO_SETUP_REPAIR=1 \
  ECO_DROUTE_END_ITER=$(PORT_TUNE_DROUTE_END_ITER)

$(PORT)/stamps/tune_spef.md5: $(PORT)/5_route.odb flow/eco_routed.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(PORT)/5_route.spef: $(PORT)/stamps/tune_spef.md5
	$(call openroad_stage,$(PORT_TUNE_ENV) ECO_STEP=extract,flow/eco_routed.tcl,5_route_spef,$(ECO_CORES))

$(PORT)/stamps/tune.md5: $(PORT)/5_route.odb $(PORT)/5_route.spef flow/eco_routed.tcl flow/clock_balance.tcl \
  flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,$(PORT_TUNE_HOLD_MARGIN) $(PORT_TUNE_SETUP_MARGIN))
$(PORT)/5_tune_edit.odb: $(PORT)/stamps/tune.md5
	$(call openroad_stage,$(PORT_TUNE_ENV) ECO_STEP=edit,flow/eco_routed.tcl,5_tune_edit,$(ECO_CORES))

$(PORT)/stamps/tune_route.md5: $(PORT)/5_tune_edit.odb flow/eco_routed.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,$(PORT_TUNE_DROUTE_END_ITER) $(ECO_ATTEMPTS) $(ECO_CORES))
$(PORT)/5_tune.odb: $(PORT)/stamps/tune_route.md5
	$(call eco_route_attempts,$(PORT_TUNE_ENV),$(PORT),5_tune,$(ECO_ATTEMPTS),$(ECO_CORES))
$(PORT)/5_tune.spef: $(PORT)/5_tune.odb

# Partition: a second round for the hold that the first round's routes leave
# On the layout of the RTL of commit 2759e6b the first round's wires left one scan input 2.4 ps short of
# hold at FF (u_ing_fifo.u_rstop_sync.q to u_rx.in_data[97] SI), which its estimate had met. This round
# reads those wires, repairs hold and design rules only, and routes the nets that it touches.
PORT_HOLD_ENV = $(PORT_ENV) ECO_SOURCE=5_tune ECO_NAME=5_hold ECO_SDC_FILE=$(CONSTRAINTS)/pbm_port.flow.sdc \
  ECO_HOLD_MARGIN=$(PORT_TUNE_HOLD_MARGIN) ECO_SETUP_MARGIN=$(PORT_TUNE_SETUP_MARGIN) ECO_SETUP_REPAIR=0 \
  ECO_DROUTE_END_ITER=$(PORT_TUNE_DROUTE_END_ITER)
$(PORT)/stamps/hold.md5: $(PORT)/5_tune.odb $(PORT)/5_tune.spef flow/eco_routed.tcl flow/clock_balance.tcl \
  flow/reports.tcl $(COMMON_TCL) $(PORT_SDC_FILES) FORCE
	$(call record_inputs,$(PORT_TUNE_HOLD_MARGIN))
$(PORT)/5_hold_edit.odb: $(PORT)/stamps/hold.md5
	$(call openroad_stage,$(PORT_HOLD_ENV) ECO_STEP=edit,flow/eco_routed.tcl,5_hold_edit,$(ECO_CORES))
$(PORT)/stamps/hold_route.md5: $(PORT)/5_hold_edit.odb flow/eco_routed.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,$(PORT_TUNE_DROUTE_END_ITER) $(ECO_ATTEMPTS) $(ECO_CORES))
$(PORT)/5_hold.odb: $(PORT)/stamps/hold_route.md5
	$(call eco_route_attempts,$(PORT_HOLD_ENV),$(PORT),5_hold,$(ECO_ATTEMPTS),$(ECO_CORES))

# Top: timing ECO after detailed routing
TOP_ECO_HOLD_MARGIN := 8
TOP_ECO_SETUP_MARGIN := 5
# Setup repair in the ECO (1) or not (0): slew and hold alone change few cells
TOP_ECO_SETUP_REPAIR := 0
TOP_ECO_DROUTE_END_ITER := 10
TOP_ECO_ENV = $(TOP_ROUTED_ENV) ECO_SOURCE=5_route ECO_NAME=5_eco ECO_SDC_FILE=$(CONSTRAINTS)/saar_pbm.func.sdc \
  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
  ECO_SETUP_REPAIR=$(TOP_ECO_SETUP_REPAIR) ECO_DROUTE_END_ITER=$(TOP_ECO_DROUTE_END_ITER)

.PHONY: eco-top
eco-top: $(TOP)/5_eco.odb

# Extract the routed top in a session of its own, which saves no database
$(TOP)/stamps/eco_spef.md5: $(TOP)/5_route.odb flow/eco_routed.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,)
$(TOP)/5_route.spef: $(TOP)/stamps/eco_spef.md5
	$(call openroad_stage,$(TOP_ECO_ENV) ECO_STEP=extract,flow/eco_routed.tcl,5_route_spef,$(ECO_CORES))

# Repair on the routed wires, legalize the changed cells and route their nets globally
$(TOP)/stamps/eco.md5: $(TOP)/5_route.odb $(TOP)/5_route.spef $(PORT_VIEW_FILES) $(PORT)/pbm_port_FF.lib \
  flow/eco_routed.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) $(CONSTRAINTS)/saar_pbm.func.sdc FORCE
	$(call record_inputs,$(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_SETUP_REPAIR))
$(TOP)/5_eco_edit.odb: $(TOP)/stamps/eco.md5
	$(call openroad_stage,$(TOP_ECO_ENV) ECO_STEP=edit,flow/eco_routed.tcl,5_eco_edit,$(ECO_CORES))

# Route the changed nets in detail around the standing wires, again after each DRT-1231 stop
$(TOP)/stamps/eco_route.md5: $(TOP)/5_eco_edit.odb flow/eco_routed.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) FORCE
	$(call record_inputs,$(TOP_ECO_DROUTE_END_ITER) $(ECO_ATTEMPTS) $(ECO_CORES))
$(TOP)/5_eco.odb: $(TOP)/stamps/eco_route.md5
	$(call eco_route_attempts,$(TOP_ECO_ENV),$(TOP),5_eco,$(ECO_ATTEMPTS),$(ECO_CORES))
$(TOP)/5_eco.spef: $(TOP)/5_eco.odb

$(TOP)/stamps/final.md5: $(TOP)/$(TOP_FINAL_SOURCE).odb $(PORT_VIEW_FILES) flow/final.tcl flow/clock_balance.tcl flow/reports.tcl $(COMMON_TCL) $(SDC_FILES) FORCE
	$(call record_inputs,)
$(TOP)/6_final.odb: $(TOP)/stamps/final.md5
	$(call openroad_stage,$(TOP_ROUTED_ENV) FINAL_SOURCE=$(TOP_FINAL_SOURCE),flow/final.tcl,6_final)
$(TOP)/6_final.def $(TOP)/6_final.v: $(TOP)/6_final.odb

$(TOP)/stamps/gds.md5: $(TOP)/6_final.def $(PORT)/pbm_port.gds $(PORT)/pbm_port.lef FORCE
	$(call record_inputs,)
$(TOP)/6_final.gds: $(TOP)/stamps/gds.md5
	$(call stream_gds,$(TOP),saar_pbm,$(SRAM_LEFS) $(PORT)/pbm_port.lef,$(PORT)/pbm_port.gds)

$(TOP)/stamps/image.md5: $(TOP)/3_place.def flow/layout_image.py FORCE
	$(call record_inputs,)
$(TOP)/3_place.png: $(TOP)/stamps/image.md5
	$(TOP_ENV) $(PYTHON_EXE) flow/layout_image.py $(TOP)/3_place.def $@

# Map the top's global-route track use from its guides
$(TOP)/stamps/congestion.md5: $(TOP)/5_grt.odb $(TOP)/3_place.def flow/congestion_map.tcl flow/congestion_map.py \
  flow/heat_map.py FORCE
	$(call record_inputs,)
$(TOP)/congestion.png: $(TOP)/stamps/congestion.md5
	GUIDE_DB=$(TOP)/5_grt.odb GUIDE_FILE=$(TOP)/reports/5_grt_guides.txt \
	  openroad -threads 1 -no_init -exit flow/congestion_map.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PORT_VIEWS=$(PLAN_VIEWS) $(PYTHON_EXE) flow/congestion_map.py \
	  $(TOP)/reports/5_grt_guides.txt $(TOP)/3_place.def $@
congestion-top: $(TOP)/congestion.png

# Hold both levels to the floorplan targets, utilization at the floorplan stage
check-floorplan: $(PORT)/2_floorplan.odb $(TOP)/2_floorplan.odb $(PORT)/3_place.odb $(TOP)/3_place.odb
	$(COMMON_ENV) PORT_FLOORPLAN_DB=$(PORT)/2_floorplan.odb TOP_FLOORPLAN_DB=$(TOP)/2_floorplan.odb \
	  PORT_DB=$(PORT)/3_place.odb TOP_DB=$(TOP)/3_place.odb \
	  openroad -threads 2 -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

clean-port:
	rm -rf $(PORT)

clean-top:
	rm -rf $(TOP)

# Verification, models and continuous integration

CI_CORES ?= 8
SIGNOFF_OUT := $(BUILD)/signoff
MODEL_BUILD := $(BUILD)/model
MODEL_MURPHI := pbm_messages pbm_pipeline

.PHONY: bench ci model

# Testbench runs of both levels
bench:
	signoff run signoff/saar_pbm.toml --only lock,design,bench -j $(CI_CORES) --out $(SIGNOFF_OUT)/saar_pbm.bench
	signoff run signoff/pbm_port.toml --only lock,design,bench -j $(CI_CORES) --out $(SIGNOFF_OUT)/pbm_port.bench

# Landing checks
ci:
	signoff run signoff/saar_pbm.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(SIGNOFF_OUT)/saar_pbm.ci
	signoff run signoff/pbm_port.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(SIGNOFF_OUT)/pbm_port.ci
	RESULT_DIR=$(CHECKS) WORK_DIR=$(CHECKS)/select_copies checks/select_copies.sh
	python3 checks/summary.py $(CHECKS) signoff/pending select_copies
	$(MAKE) place-port-gpl
	signoff run signoff/pbm_port.toml --early $(PORT)/3_gpl.odb -j $(CI_CORES) --out $(SIGNOFF_OUT)/pbm_port.early
	$(MAKE) place-top abstract-port ABSTRACT_STAGE=4_repair TOP_PLAN_STAGE=4_repair
	signoff run signoff/saar_pbm.toml --early $(TOP)/3_place.odb -j $(CI_CORES) --out $(SIGNOFF_OUT)/saar_pbm.early
	$(MAKE) check-floorplan ABSTRACT_STAGE=4_repair TOP_PLAN_STAGE=4_repair

# Sign-off of both levels from the committed files
# signoff judges each level, the partition first since the top's levels check reads its run. The own
# checks measure what signoff does not, and their misses stand in signoff/pending like its own.
SIGNOFF_JOBS ?= 8
CHECKS := $(BUILD)/checks
OWN_CHECKS := flat_timing clock_tree gray_skew scan_shift x_after_reset hold_buffers slvt_share floorplan_use select_copies
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) CHECKS_DIR=$(CHECKS) \
  FLAT_TOP_NETLIST=$(SIGNOFF_OUT)/saar_pbm/layout/final.v FLAT_PORT_NETLIST=$(SIGNOFF_OUT)/pbm_port/layout/final.v \
  FLAT_TOP_PARASITICS=$(SIGNOFF_OUT)/saar_pbm/parasitics FLAT_PORT_PARASITICS=$(SIGNOFF_OUT)/pbm_port/parasitics
DB_ENV = PLATFORM_DIR=$(PLATFORM_DIR) PORT_DB=$(PORT)/6_final.odb TOP_DB=$(TOP)/6_final.odb RESULT_DIR=$(CHECKS) \
  PORT_FLOORPLAN_DB=$(PORT)/2_floorplan.odb TOP_FLOORPLAN_DB=$(TOP)/2_floorplan.odb \
  PORT_PLACE_DB=$(PORT)/3_place.odb TOP_PLACE_DB=$(TOP)/3_place.odb

.PHONY: signoff signoff-port signoff-top own-checks checks-self-test

signoff: signoff-port signoff-top
	$(MAKE) own-checks

signoff-port: $(PORT)/6_final.odb $(PORT)/6_final.gds
	signoff run signoff/pbm_port.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pbm_port

signoff-top: $(TOP)/6_final.odb $(TOP)/6_final.gds abstract-port
	signoff run signoff/saar_pbm.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/saar_pbm

# Run every own check, then judge them together
# A check exits 0 when it judged and 2 when it could not, so each runs to the end and the summary decides.
own-checks:
	@mkdir -p $(CHECKS)
	rm -f $(foreach key,$(OWN_CHECKS),$(CHECKS)/$(key).result)
	-$(FLAT_ENV) sta -no_init -no_splash -exit checks/flat_timing.tcl
	-$(FLAT_ENV) sta -no_init -no_splash -exit checks/clock_tree.tcl
	-PLATFORM_DIR=$(PLATFORM_DIR) tclsh checks/gray_skew.tcl
	-PLATFORM_DIR=$(PLATFORM_DIR) python3 checks/scan_shift.py --port-netlist $(PORT)/6_final.v --top-netlist $(TOP)/6_final.v \
	  --port-chains $(PORT)/reports/scan_chains.txt --top-chains $(TOP)/reports/scan_chains.txt
	-PLATFORM_DIR=$(PLATFORM_DIR) RESULT_DIR=$(CHECKS) checks/x_after_reset.sh --top $(TOP)/6_final.v --port $(PORT)/6_final.v
	-$(DB_ENV) openroad -threads 2 -no_init -exit checks/hold_buffers.tcl
	-$(DB_ENV) openroad -threads 2 -no_init -exit checks/slvt_share.tcl
	-$(DB_ENV) openroad -threads 2 -no_init -exit checks/floorplan_use.tcl
	-RESULT_DIR=$(CHECKS) WORK_DIR=$(CHECKS)/select_copies checks/select_copies.sh
	python3 checks/summary.py $(CHECKS) signoff/pending $(OWN_CHECKS)

# Show each own check failing on a bad input
checks-self-test:
	$(FLAT_ENV) FLAT_SELF_TEST=1 sta -no_init -no_splash -exit checks/flat_timing.tcl
	$(FLAT_ENV) FLAT_SELF_TEST=1 sta -no_init -no_splash -exit checks/clock_tree.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) tclsh checks/gray_skew.tcl -self-test
	PLATFORM_DIR=$(PLATFORM_DIR) python3 checks/scan_shift.py --self-test both --port-netlist $(PORT)/6_final.v \
	  --top-netlist $(TOP)/6_final.v
	PLATFORM_DIR=$(PLATFORM_DIR) checks/x_after_reset.sh --self-test --top $(TOP)/6_final.v --port $(PORT)/6_final.v
	FLOORPLAN_SELF_TEST=1 $(COMMON_ENV) PORT_DB=$(PORT)/3_place.odb TOP_DB=$(TOP)/3_place.odb \
	  openroad -threads 2 -no_init -exit flow/check_floorplan.tcl
	for name in hold_buffers slvt_share floorplan_use; do \
	  SELF_TEST=1 $(DB_ENV) openroad -no_init -exit checks/$$name.tcl || exit 1; \
	done
	SELF_TEST=cause $(DB_ENV) HOLD_SPEF=$(SIGNOFF_OUT)/pbm_port/parasitics/FF.spef \
	  openroad -threads 1 -no_init -exit checks/hold_buffers.tcl
	WORK_DIR=$(CHECKS)/select_copies_self_test checks/select_copies.sh --self-test
	mkdir -p $(BUILD)/summary_self_test
	! python3 checks/summary.py $(BUILD)/summary_self_test signoff/pending missing_check

# Murphi protocol models and the reference model's own cases, outside CI
model:
	command -v rumur >/dev/null || apt-get install -y rumur
	mkdir -p $(MODEL_BUILD)
	python3 model/test_model.py
	python3 model/pbm_model.py multicast
	python3 model/pbm_model.py bus
	for name in $(MODEL_MURPHI); do \
	  rumur --threads 2 model/murphi/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "checking $$name"; \
	  if ! timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then tail -40 $(MODEL_BUILD)/$$name.log; exit 1; fi; \
	  grep -q "No error found" $(MODEL_BUILD)/$$name.log || exit 1; \
	  grep "states," $(MODEL_BUILD)/$$name.log; \
	done

FORCE:

# Hand-off views of both levels (make views), after make signoff
include views.mk
