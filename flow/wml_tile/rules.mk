TILE := build/wml_tile
TILE_SDC ?= constraints/wml_tile.flow.sdc
TILE_VIEW_SDC ?= constraints/wml_tile.func.sdc
TILE_PERIOD_PS := 943

# The RTL list is the design's own, in its order. Synthesis reads the kit's
# clock gate cell in place of the RTL latch model.
TILE_DESIGN := designs/wml_tile.json
TILE_RTL := $(patsubst rtl/wml_clock_gate.sv,flow/synth/wml_clock_gate.v,\
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN)))

# The flow constraints source the partition's other constraint files
TILE_SDC_FILES := $(TILE_SDC) $(filter-out constraints/wml_quad%,$(wildcard constraints/*.sdc))

TILE_TCL := flow/common/setup.tcl flow/common/kit.tcl flow/common/reports.tcl \
  flow/common/rc.tcl flow/wml_tile/setup.tcl

# Each stage reads the database of the stage before and writes its own
TILE_ENV = REPORT_DIR=$(TILE)/reports SDC=$(TILE_SDC) INPUT=$| OUTPUT=$@

TILE_FINAL_VIEWS := $(addprefix $(TILE)/final/,wml_tile.lef wml_tile_slow.lib wml_tile_typical.lib \
  wml_tile_fast.lib)

.PHONY: synth-tile floorplan-tile place-tile views-tile clock-tile global-route-tile route-tile \
  eco-tile final-tile gds-tile final-views-tile check-a1-reserve-tile
synth-tile: $(TILE)/1_synth.v
floorplan-tile: $(TILE)/3_power.odb
place-tile: $(TILE)/1_synth.v $(TILE)/placed.odb $(TILE)/placed.png
views-tile: $(TILE)/wml_tile.lef $(TILE)/wml_tile_slow.lib $(TILE)/wml_tile_fast.lib
clock-tile: $(TILE)/8_clock_tree.odb
global-route-tile: $(TILE)/9_global_route.odb
route-tile: $(TILE)/10_detail_route.odb
eco-tile: $(TILE)/10_eco.odb
final-tile: $(TILE)/1_synth.v $(TILE)/final.odb $(TILE)/final.gds $(TILE_FINAL_VIEWS) $(TILE)/final.png
gds-tile: $(TILE)/final.gds
final-views-tile: $(TILE_FINAL_VIEWS)

# SYNTHESIS
build/synth/wml_tile.stamp: FORCE
	mkdir -p $(@D)
	$(call stamp,$(TILE_DESIGN) $(TILE_RTL) flow/synth/synth.tcl flow/common/kit.tcl,$(TILE_PERIOD_PS))

build/synth/wml_tile.v: build/synth/wml_tile.stamp
	$(call yosys,flow/synth/synth.tcl,build/synth/wml_tile.log,SYNTH_TOP=wml_tile \
	  SYNTH_NETLIST=$@ SYNTH_RTL="$(TILE_RTL)" CLOCK_PERIOD_PS=$(TILE_PERIOD_PS) \
	  SYNTH_MACRO_LIBS=$(KIT_LIB)/fakeram_256x128.lib)

# Sign-off compares the layout with this netlist, taken before scan
$(TILE)/1_synth.v: build/synth/wml_tile.v
	mkdir -p $(@D)
	cp $< $@

# FLOORPLAN, SCAN FLOPS AND TAPS
$(TILE)/2_floorplan.stamp: build/synth/wml_tile.stamp FORCE
	mkdir -p $(@D)
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/wml_tile/floorplan.tcl \
	  flow/scan/swap.tcl,$(THREADS))

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp | build/synth/wml_tile.v
	$(call openroad,flow/wml_tile/floorplan.tcl,$(TILE)/logs/2_floorplan.log,$(TILE_ENV))

# POWER GRID
$(TILE)/3_power.stamp: $(TILE)/2_floorplan.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/wml_tile/power.tcl,$(THREADS))

$(TILE)/3_power.odb: $(TILE)/3_power.stamp | $(TILE)/2_floorplan.odb
	$(call openroad,flow/wml_tile/power.tcl,$(TILE)/logs/3_power.log,$(TILE_ENV))

# GLOBAL PLACEMENT
$(TILE)/4_global_place.stamp: $(TILE)/3_power.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/wml_tile/global_place.tcl,$(THREADS))

$(TILE)/4_global_place.odb: $(TILE)/4_global_place.stamp | $(TILE)/3_power.odb
	$(call openroad,flow/wml_tile/global_place.tcl,$(TILE)/logs/4_global_place.log,$(TILE_ENV))

# SPARE CELLS AND SCAN CHAINS
$(TILE)/5_spares.stamp: $(TILE)/4_global_place.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/spares.tcl flow/wml_tile/spares.tcl \
	  flow/scan/stitch.tcl,$(THREADS))

$(TILE)/5_spares.odb: $(TILE)/5_spares.stamp | $(TILE)/4_global_place.odb
	$(call openroad,flow/wml_tile/spares.tcl,$(TILE)/logs/5_spares.log,$(TILE_ENV))

# REPAIR
$(TILE)/6_resize.stamp: $(TILE)/5_spares.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/wml_tile/resize.tcl,$(THREADS))

$(TILE)/6_resize.odb: $(TILE)/6_resize.stamp | $(TILE)/5_spares.odb
	$(call openroad,flow/wml_tile/resize.tcl,$(TILE)/logs/6_resize.log,$(TILE_ENV))

# DETAILED PLACEMENT
$(TILE)/7_detail_place.stamp: $(TILE)/6_resize.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/common/spares.tcl \
	  flow/wml_tile/detail_place.tcl,$(THREADS))

$(TILE)/7_detail_place.odb: $(TILE)/7_detail_place.stamp | $(TILE)/6_resize.odb
	$(call openroad,flow/wml_tile/detail_place.tcl,$(TILE)/logs/7_detail_place.log,$(TILE_ENV))

$(TILE)/placed.odb: $(TILE)/7_detail_place.odb
	cp $< $@

$(TILE)/placed.png: $(TILE)/placed.odb
	$(call openroad,flow/common/image.tcl,$(TILE)/logs/placed_image.log,INPUT=$< OUTPUT=$@)

# VIEWS FOR THE TOP LEVEL
$(TILE)/views.stamp: $(TILE)/7_detail_place.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/wml_tile/views.tcl,$(THREADS))

$(TILE)/wml_tile.lef: $(TILE)/views.stamp | $(TILE)/placed.odb
	$(call openroad,flow/wml_tile/views.tcl,$(TILE)/logs/view_abstract.log,\
	  $(TILE_ENV) VIEW=abstract)

$(TILE)/wml_tile_%.lib: $(TILE)/views.stamp | $(TILE)/placed.odb
	$(call openroad,flow/wml_tile/views.tcl,$(TILE)/logs/view_$*.log,\
	  $(TILE_ENV) VIEW=timing CORNER=$* VIEW_SDC=$(TILE_VIEW_SDC))

# CLOCK TREE AND REPAIR AT BOTH CORNERS
$(TILE)/8_clock_tree.stamp: $(TILE)/7_detail_place.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/wml_tile/clock_tree.tcl,$(THREADS))

$(TILE)/8_clock_tree.odb: $(TILE)/8_clock_tree.stamp | $(TILE)/7_detail_place.odb
	$(call openroad,flow/wml_tile/clock_tree.tcl,$(TILE)/logs/8_clock_tree.log,$(TILE_ENV))

# GLOBAL ROUTE
$(TILE)/9_global_route.stamp: $(TILE)/8_clock_tree.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/wml_tile/global_route.tcl,$(THREADS))

$(TILE)/9_global_route.odb: $(TILE)/9_global_route.stamp | $(TILE)/8_clock_tree.odb
	$(call openroad,flow/wml_tile/global_route.tcl,$(TILE)/logs/9_global_route.log,$(TILE_ENV))

# DETAILED ROUTE
$(TILE)/10_detail_route.stamp: $(TILE)/9_global_route.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/wml_tile/detail_route.tcl,$(THREADS))

$(TILE)/10_detail_route.odb: $(TILE)/10_detail_route.stamp | $(TILE)/9_global_route.odb
	$(call openroad,flow/wml_tile/detail_route.tcl,$(TILE)/logs/10_detail_route.log,$(TILE_ENV))

# TIMING ECO ON THE ROUTED DATABASE
# Repairs what detailed routing left short, on its extracted wires, and
# reroutes only the nets that repair touched. A clean database passes
# through unchanged.
$(TILE)/10_eco.stamp: $(TILE)/10_detail_route.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/common/eco.tcl \
	  flow/common/extract.tcl flow/wml_tile/eco.tcl,$(THREADS))

$(TILE)/10_eco.odb: $(TILE)/10_eco.stamp | $(TILE)/10_detail_route.odb
	$(call openroad,flow/wml_tile/eco.tcl,$(TILE)/logs/10_eco.log,$(TILE_ENV))

# FILL AND HAND-OFF FILES
# The stage also writes 11_final.def, .v and .spef beside the database
$(TILE)/11_final.stamp: $(TILE)/10_eco.stamp FORCE
	$(call stamp,$< $(TILE_TCL) $(TILE_SDC_FILES) flow/common/checks.tcl flow/common/spare_access.tcl \
	  flow/wml_tile/final.tcl,$(THREADS))

$(TILE)/11_final.odb: $(TILE)/11_final.stamp | $(TILE)/10_eco.odb
	$(call openroad,flow/wml_tile/final.tcl,$(TILE)/logs/11_final.log,$(TILE_ENV))

$(TILE)/final.odb: $(TILE)/11_final.odb
	cp $< $@

$(TILE)/final.png: $(TILE)/final.odb flow/common/image.tcl
	$(call openroad,flow/common/image.tcl,$(TILE)/logs/final_image.log,INPUT=$< OUTPUT=$@ CLOCK_ONLY=1)

# GDS
# KLayout reads the LEFs by paths relative to the DEF's folder, so the
# run-time technology file is written for that folder. The SRAM has no
# layout in the kit and stays an empty cell.
TILE_KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
TILE_KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

$(TILE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_KIT_LEFS) --reference-dir $(TILE)

$(TILE)/final.gds: $(TILE)/11_final.odb $(TILE)/klayout.lyt
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=wml_tile \
	  -rd in_def=$(TILE)/11_final.def -rd in_files="$(TILE_KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(TILE)/logs/gds.log; exit 1; }

# VIEWS OF THE ROUTED PARTITION
$(TILE)/final/wml_tile.lef: $(TILE)/final.odb
	mkdir -p $(@D)
	$(call openroad,flow/wml_tile/views.tcl,$(TILE)/logs/final_view_abstract.log,\
	  INPUT=$< OUTPUT=$@ VIEW=abstract)

$(TILE)/final/wml_tile_%.lib: $(TILE)/final.odb
	mkdir -p $(@D)
	$(call openroad,flow/wml_tile/views.tcl,$(TILE)/logs/final_view_$*.log,\
	  INPUT=$< OUTPUT=$@ VIEW=timing CORNER=$* VIEW_SDC=$(TILE_VIEW_SDC) SPEF=$(TILE)/11_final.spef)

# A1 RESERVE
# The check runs first on a copy of the constraints with a clock 200 ps
# shorter, where it must fail on the slack, then on the database.
A1_DB ?= $(TILE)/placed.odb
A1_OUT := $(TILE)/a1_reserve

check-a1-reserve-tile: $(A1_DB)
	mkdir -p $(A1_OUT)/tight
	cp constraints/*.sdc $(A1_OUT)/tight/
	sed -i 's/^set clk_period 943$$/set clk_period 743/' $(A1_OUT)/tight/wml_tile.flow.sdc
	grep -q '^set clk_period 743$$' $(A1_OUT)/tight/wml_tile.flow.sdc
	! env DB=$(A1_DB) SDC=$(A1_OUT)/tight/wml_tile.flow.sdc REPORT_DIR=$(A1_OUT)/tight \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_a1_reserve.tcl \
	  > $(A1_OUT)/tight.log 2>&1
	grep '^FAIL  a1_reserve   worst setup slack' $(A1_OUT)/tight.log
	env DB=$(A1_DB) REPORT_DIR=$(A1_OUT) openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/check_a1_reserve.tcl > $(A1_OUT)/check.log 2>&1 \
	  || { grep -E '^(FAIL|a1_reserve)' $(A1_OUT)/check.log; exit 1; }
	grep -E '^(PASS|a1_reserve)' $(A1_OUT)/check.log
