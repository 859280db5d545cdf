QUAD := build/wml_quad
QUAD_SDC ?= constraints/wml_quad.flow.sdc
QUAD_SDC_FILES := $(QUAD_SDC) constraints/wml_quad.sdc constraints/common.sdc
QUAD_PERIOD_PS := 943
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Every top-level run takes eight threads, as the partition does, so that
# its results repeat
QUAD_THREADS := 8

# PARTITION VIEWS
# The partition enters by the views of its routed run once they exist, and
# by those of its placed run until then. Views that exist are taken as they
# stand, so that a top-level run never restarts the partition's flow; the
# stamps below rerun the top when their content changes.
QUAD_TILE_DIR ?= $(if $(wildcard $(TILE)/final/wml_tile.lef),$(TILE)/final,$(TILE))
QUAD_TILE_LEF ?= $(QUAD_TILE_DIR)/wml_tile.lef
QUAD_TILE_LIB ?= $(QUAD_TILE_DIR)/wml_tile_slow.lib
QUAD_TILE_FAST_LIB ?= $(QUAD_TILE_DIR)/wml_tile_fast.lib
QUAD_TILE_VIEWS := $(QUAD_TILE_LEF) $(QUAD_TILE_LIB) $(QUAD_TILE_FAST_LIB)
QUAD_TILE_MISSING := $(filter-out $(wildcard $(QUAD_TILE_VIEWS)),$(QUAD_TILE_VIEWS))

# Synthesis reads the kit's clock gate cell in place of the RTL latch model,
# and the partition's timing view in place of its RTL
QUAD_RTL := rtl/wml_pkg.sv \
  $(filter-out rtl/wml_pkg.sv rtl/wml_clock_gate.sv rtl/wml_tile.sv,$(sort $(wildcard rtl/*.sv))) \
  flow/synth/wml_clock_gate.v
QUAD_MACRO_LIBS := $(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_64x28.lib $(QUAD_TILE_LIB)

QUAD_TCL := $(addprefix flow/common/,checks.tcl eco.tcl extract.tcl image.tcl kit.tcl rc.tcl reports.tcl \
  setup.tcl spares.tcl) flow/wml_quad/setup.tcl
QUAD_ENV = THREADS=$(QUAD_THREADS) REPORT_DIR=$(QUAD)/reports SDC=$(QUAD_SDC) \
  TILE_LEF=$(QUAD_TILE_LEF) TILE_LIB=$(QUAD_TILE_LIB) TILE_FAST_LIB=$(QUAD_TILE_FAST_LIB) \
  INPUT=$| OUTPUT=$@

.PHONY: synth-quad floorplan-quad place-quad clock-quad global-route-quad route-quad eco-quad final-quad \
  gds-quad figures-quad
synth-quad: $(QUAD)/1_synth.v
floorplan-quad: $(QUAD)/3_power.odb
place-quad: $(QUAD)/placed.odb $(QUAD)/placed.png
clock-quad: $(QUAD)/8_clock.odb
global-route-quad: $(QUAD)/9_global_route.odb
route-quad: $(QUAD)/10_detail_route.odb
eco-quad: $(QUAD)/10_eco.odb
final-quad: $(QUAD)/final.odb $(QUAD)/final.gds $(QUAD)/final.png figures-quad
gds-quad: $(QUAD)/final.gds

# SYNTHESIS
$(QUAD)/1_synth.stamp: FORCE | $(QUAD_TILE_MISSING)
	mkdir -p $(@D)
	$(call stamp,$(QUAD_RTL) $(QUAD_TILE_LIB) flow/synth/synth.tcl flow/common/kit.tcl,$(QUAD_PERIOD_PS))

$(QUAD)/1_synth.v: $(QUAD)/1_synth.stamp
	$(call yosys,flow/synth/synth.tcl,$(QUAD)/logs/1_synth.log,SYNTH_TOP=wml_quad \
	  SYNTH_NETLIST=$@ SYNTH_RTL="$(QUAD_RTL)" CLOCK_PERIOD_PS=$(QUAD_PERIOD_PS) \
	  SYNTH_MACRO_LIBS="$(QUAD_MACRO_LIBS)")

# FLOORPLAN, PINS, SCAN FLOPS AND TAPS
$(QUAD)/2_floorplan.stamp: $(QUAD)/1_synth.stamp FORCE
	$(call stamp,$< $(QUAD_TILE_LEF) $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/floorplan.tcl \
	  flow/scan/swap.tcl,$(QUAD_THREADS))

$(QUAD)/2_floorplan.odb: $(QUAD)/2_floorplan.stamp | $(QUAD)/1_synth.v
	$(call openroad,flow/wml_quad/floorplan.tcl,$(QUAD)/logs/2_floorplan.log,$(QUAD_ENV))

# POWER GRID
$(QUAD)/3_power.stamp: $(QUAD)/2_floorplan.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/power.tcl,$(QUAD_THREADS))

$(QUAD)/3_power.odb: $(QUAD)/3_power.stamp | $(QUAD)/2_floorplan.odb
	$(call openroad,flow/wml_quad/power.tcl,$(QUAD)/logs/3_power.log,$(QUAD_ENV))

# GLOBAL PLACEMENT
$(QUAD)/4_global_place.stamp: $(QUAD)/3_power.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/global_place.tcl,$(QUAD_THREADS))

$(QUAD)/4_global_place.odb: $(QUAD)/4_global_place.stamp | $(QUAD)/3_power.odb
	$(call openroad,flow/wml_quad/global_place.tcl,$(QUAD)/logs/4_global_place.log,$(QUAD_ENV))

# REPAIR
$(QUAD)/5_resize.stamp: $(QUAD)/4_global_place.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/resize.tcl,$(QUAD_THREADS))

$(QUAD)/5_resize.odb: $(QUAD)/5_resize.stamp | $(QUAD)/4_global_place.odb
	$(call openroad,flow/wml_quad/resize.tcl,$(QUAD)/logs/5_resize.log,$(QUAD_ENV))

# SPARE CELLS AND SCAN CHAINS
# The groups come after repair, so that they also reach the buffers that
# repair strings along the long wires to the east staging group.
$(QUAD)/6_spares.stamp: $(QUAD)/5_resize.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/spares.tcl flow/scan/stitch.tcl,\
	  $(QUAD_THREADS))

$(QUAD)/6_spares.odb: $(QUAD)/6_spares.stamp | $(QUAD)/5_resize.odb
	$(call openroad,flow/wml_quad/spares.tcl,$(QUAD)/logs/6_spares.log,$(QUAD_ENV))

# DETAILED PLACEMENT
$(QUAD)/7_detail_place.stamp: $(QUAD)/6_spares.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/detail_place.tcl,$(QUAD_THREADS))

$(QUAD)/7_detail_place.odb: $(QUAD)/7_detail_place.stamp | $(QUAD)/6_spares.odb
	$(call openroad,flow/wml_quad/detail_place.tcl,$(QUAD)/logs/7_detail_place.log,\
	  $(QUAD_ENV) DEF=$(QUAD)/placed.def)

$(QUAD)/placed.odb: $(QUAD)/7_detail_place.odb
	cp $< $@

# PICTURE
$(QUAD)/placed.png: $(QUAD)/placed.odb flow/wml_quad/picture.py
	python3 flow/wml_quad/picture.py $(QUAD)/placed.def $@ \
	  $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_64x28.lef) \
	  $(QUAD_TILE_LEF)

# CLOCK TREE AND REPAIR AT BOTH CORNERS
$(QUAD)/8_clock.stamp: $(QUAD)/7_detail_place.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) $(QUAD_TILE_FAST_LIB) flow/wml_quad/clock.tcl,\
	  $(QUAD_THREADS))

$(QUAD)/8_clock.odb: $(QUAD)/8_clock.stamp | $(QUAD)/7_detail_place.odb
	$(call openroad,flow/wml_quad/clock.tcl,$(QUAD)/logs/8_clock.log,$(QUAD_ENV))

# GLOBAL ROUTE
$(QUAD)/9_global_route.stamp: $(QUAD)/8_clock.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/global_route.tcl,$(QUAD_THREADS))

$(QUAD)/9_global_route.odb: $(QUAD)/9_global_route.stamp | $(QUAD)/8_clock.odb
	$(call openroad,flow/wml_quad/global_route.tcl,$(QUAD)/logs/9_global_route.log,$(QUAD_ENV))

# DETAILED ROUTE
$(QUAD)/10_detail_route.stamp: $(QUAD)/9_global_route.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/detail_route.tcl,$(QUAD_THREADS))

$(QUAD)/10_detail_route.odb: $(QUAD)/10_detail_route.stamp | $(QUAD)/9_global_route.odb
	$(call openroad,flow/wml_quad/detail_route.tcl,$(QUAD)/logs/10_detail_route.log,$(QUAD_ENV))

# ECO ON THE ROUTED DATABASE
# Threshold swaps, then delay cells at the hold misses that remain, with
# only the changed nets rerouted
$(QUAD)/10_eco.stamp: $(QUAD)/10_detail_route.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/wml_quad/eco.tcl,$(QUAD_THREADS))

$(QUAD)/10_eco.odb: $(QUAD)/10_eco.stamp | $(QUAD)/10_detail_route.odb
	$(call openroad,flow/wml_quad/eco.tcl,$(QUAD)/logs/10_eco.log,$(QUAD_ENV))

# FILL AND HAND-OFF FILES
# The stage also writes 11_final.def, .v and .spef beside the database
$(QUAD)/11_final.stamp: $(QUAD)/10_eco.stamp FORCE
	$(call stamp,$< $(QUAD_TCL) $(QUAD_SDC_FILES) flow/common/spare_access.tcl flow/wml_quad/final.tcl,\
	  $(QUAD_THREADS))

$(QUAD)/11_final.odb: $(QUAD)/11_final.stamp | $(QUAD)/10_eco.odb
	$(call openroad,flow/wml_quad/final.tcl,$(QUAD)/logs/11_final.log,$(QUAD_ENV))

$(QUAD)/final.odb: $(QUAD)/11_final.odb
	cp $< $@

$(QUAD)/final.png: $(QUAD)/final.odb flow/common/image.tcl
	$(call openroad,flow/common/image.tcl,$(QUAD)/logs/final_image.log,INPUT=$< OUTPUT=$@ CLOCK_ONLY=1)

# GDS
# KLayout reads the LEFs by paths relative to the DEF's folder, so the
# run-time technology file is written for that folder. The kit's memories
# have no layout and stay empty cells, and so does the partition until its
# own run has streamed its GDS.
QUAD_TILE_GDS := $(wildcard $(TILE)/final.gds)
QUAD_GDS_EMPTY := fake.*$(if $(QUAD_TILE_GDS),,|wml_tile)
QUAD_KIT_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
QUAD_LEFS := $(addprefix $(KIT_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef fakeram7_64x28.lef) $(QUAD_TILE_LEF)

$(QUAD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(QUAD_TILE_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(QUAD_LEFS) --reference-dir $(QUAD)

$(QUAD)/final.gds: $(QUAD)/11_final.odb $(QUAD)/klayout.lyt $(QUAD_TILE_GDS)
	$(if $(QUAD_TILE_GDS),,@echo "gds: $(TILE)/final.gds is missing, so the partitions stay empty cells")
	env GDS_ALLOW_EMPTY='$(QUAD_GDS_EMPTY)' klayout -zz -rd design_name=wml_quad \
	  -rd in_def=$(QUAD)/11_final.def -rd in_files="$(QUAD_KIT_GDS) $(QUAD_TILE_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(QUAD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(QUAD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(QUAD)/logs/gds.log; exit 1; }

# RUN TABLE
# One row a stage that has run, in stage order
figures-quad:
	cd $(QUAD)/reports && files=$$(ls -v *.figures.tsv) && \
	  { head -n 1 $${files%% *}; for file in $$files; do tail -n 1 $$file; done; } > stages.tsv
	cat $(QUAD)/reports/stages.tsv
