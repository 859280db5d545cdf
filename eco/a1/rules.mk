ECO_A1 := build/eco/a1
ECO_A1_SRC := $(ECO_A1)/src
ECO_A1_TILE_DB ?= build/wml_tile/placed.odb
ECO_A1_QUAD_DB ?= build/wml_quad/placed.odb
ECO_A1_TILE_LIB ?= build/wml_tile/wml_tile_slow.lib
ECO_A1_TESTS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: a1-src a1-bench a1-plan a1-plan-tile a1-plan-quad

# PATCHED SOURCES
# The frozen rtl/ and tb/ stay as they are; A1 is a patched copy
$(ECO_A1_SRC)/stamp: eco/a1/rtl.patch eco/a1/tb.patch $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(ECO_A1_SRC)
	mkdir -p $(ECO_A1_SRC)
	cp -r rtl tb design.json $(ECO_A1_SRC)/
	patch -p1 -d $(ECO_A1_SRC) < eco/a1/rtl.patch
	patch -p1 -d $(ECO_A1_SRC) < eco/a1/tb.patch
	touch $@

a1-src: $(ECO_A1_SRC)/stamp

# BENCH ON THE PATCHED COPY
$(ECO_A1)/bench/sim: $(ECO_A1_SRC)/stamp
	mkdir -p $(@D)
	cd $(ECO_A1_SRC) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module wml_quad_tb \
	  $$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
	  tb/models/*.v --Mdir $(abspath $(ECO_A1))/bench/obj -o sim > $(abspath $(ECO_A1))/bench/build.log 2>&1 \
	  || { tail -n 20 $(abspath $(ECO_A1))/bench/build.log; exit 1; }
	cp $(ECO_A1)/bench/obj/sim $@

a1-bench: $(ECO_A1)/bench/sim
	for test in $(ECO_A1_TESTS); do \
	  timeout 600 $< +test=$$test > $(ECO_A1)/bench/$$test.log 2>&1; \
	  grep -q '^BENCH PASS' $(ECO_A1)/bench/$$test.log && echo "bench $$test: PASS" \
	    || { echo "bench $$test: FAIL"; grep -m 3 FAIL $(ECO_A1)/bench/$$test.log; exit 1; }; \
	done

# GATE-LEVEL PATCH ON COPIES OF THE A0 DATABASES
# Other stages rebuild the databases, so each run takes its own copy. The
# proof runs on the patched netlist, then on a copy with one input of the
# patch moved, where it must fail.
a1-plan: a1-plan-tile a1-plan-quad

# The proof runs even when the patch misses timing, and the target fails at
# the end.
a1-plan-tile:
	mkdir -p $(ECO_A1)/wml_tile
	rm -f $(ECO_A1)/wml_tile/patch.failed $(ECO_A1)/wml_tile/wml_tile.a1.v $(ECO_A1)/wml_tile/taps.tcl
	cp $(ECO_A1_TILE_DB) $(ECO_A1)/wml_tile/a0.odb
	env DB=$(ECO_A1)/wml_tile/a0.odb REPORT_DIR=$(ECO_A1)/wml_tile/reserve \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/check_a1_reserve.tcl \
	  > $(ECO_A1)/wml_tile/reserve.log 2>&1 || true
	grep -E '^(PASS|FAIL|a1_reserve)' $(ECO_A1)/wml_tile/reserve.log
	env DB=$(ECO_A1)/wml_tile/a0.odb OUT=$(ECO_A1)/wml_tile \
	  openroad -no_init -no_splash -exit -threads $(THREADS) eco/a1/tile.tcl \
	  > $(ECO_A1)/wml_tile/patch.log 2>&1 || touch $(ECO_A1)/wml_tile/patch.failed
	sed -n '/^A1 patch/,/^a1 wml_tile/p' $(ECO_A1)/wml_tile/patch.log
	grep -E '^(PASS|FAIL|a1 tile)' $(ECO_A1)/wml_tile/patch.log
	$(call eco_a1_prove,wml_tile,.B2(a1_unicast_elsewhere_0),.B2(a1_unicast_elsewhere_1),request_masked)
	test ! -e $(ECO_A1)/wml_tile/patch.failed

a1-plan-quad:
	mkdir -p $(ECO_A1)/wml_quad
	cp $(ECO_A1_QUAD_DB) $(ECO_A1)/wml_quad/a0.odb
	cp $(ECO_A1_TILE_LIB) $(ECO_A1)/wml_quad/wml_tile_slow.lib
	env DB=$(ECO_A1)/wml_quad/a0.odb OUT=$(ECO_A1)/wml_quad TILE_LIB=$(ECO_A1)/wml_quad/wml_tile_slow.lib \
	  openroad -no_init -no_splash -exit -threads $(THREADS) eco/a1/quad.tcl \
	  > $(ECO_A1)/wml_quad/patch.log 2>&1 || { grep -E '^(FAIL|a1 )' $(ECO_A1)/wml_quad/patch.log; exit 1; }
	sed -n '/^A1 patch/,/^a1 wml_quad/p' $(ECO_A1)/wml_quad/patch.log
	grep -E '^(PASS|a1 quad)' $(ECO_A1)/wml_quad/patch.log
	$(call eco_a1_prove,wml_quad,.B2(a1_fetch_error_held),.B2(a1_error_beat),flag)

# $(call eco_a1_prove,LEVEL,PIN_FROM,PIN_TO,CHECK)
define eco_a1_prove
env LEVEL=$(1) NETLIST=$(ECO_A1)/$(1)/$(1).a1.v TAPS=$(ECO_A1)/$(1)/taps.tcl OUT=$(ECO_A1)/$(1)/proof \
  TILE_LIB=$(ECO_A1)/wml_quad/wml_tile_slow.lib TMPDIR=/tmp \
  yosys -c eco/a1/prove.tcl > $(ECO_A1)/$(1)/proof.log 2>&1 || { grep -E '^(PASS|FAIL)' $(ECO_A1)/$(1)/proof.log; exit 1; }
grep -E '^(PASS|FAIL)' $(ECO_A1)/$(1)/proof.log
sed 's/$(subst .,\.,$(2))/$(3)/' $(ECO_A1)/$(1)/$(1).a1.v > $(ECO_A1)/$(1)/damaged.v
! cmp -s $(ECO_A1)/$(1)/$(1).a1.v $(ECO_A1)/$(1)/damaged.v
! env LEVEL=$(1) NETLIST=$(ECO_A1)/$(1)/damaged.v TAPS=$(ECO_A1)/$(1)/taps.tcl OUT=$(ECO_A1)/$(1)/proof_damaged \
  TILE_LIB=$(ECO_A1)/wml_quad/wml_tile_slow.lib TMPDIR=/tmp \
  yosys -c eco/a1/prove.tcl > $(ECO_A1)/$(1)/proof_damaged.log 2>&1
grep -q '^FAIL  $(4) ' $(ECO_A1)/$(1)/proof_damaged.log
echo "a1 proof: a copy of the $(1) netlist with one patch input moved fails $(4)"
endef

# METAL-ONLY ECO ON THE ROUTED A0 DATABASES
# Each level takes A0's final database, maps the patch onto its spares,
# routes the changed nets in a scratch session with every other wire held,
# and writes the wires back into the patched database. A0_TILE and A0_QUAD
# name the folders of A0's finals, so that another copy of A0 can stand in.
A0_TILE ?= $(TILE)
A0_QUAD ?= $(QUAD)
A1_TILE := $(ECO_A1)/wml_tile
A1_QUAD := $(ECO_A1)/wml_quad
A1_TILE_VIEWS := $(addprefix $(A1_TILE)/views/,wml_tile.lef wml_tile_slow.lib wml_tile_typical.lib \
  wml_tile_fast.lib)

# Every ECO session takes four threads, so that its routing repeats
ECO_A1_THREADS := 4
# The setting is private, so that A0's stages, which an A1 target has as
# prerequisites, keep their own thread count and content stamps and are
# not rebuilt.
$(ECO_A1)/%: private THREADS = $(ECO_A1_THREADS)

.PHONY: a1-tile a1-quad a1-designs a1-synth
a1-tile: $(A1_TILE)/final.gds $(A1_TILE_VIEWS) $(A1_TILE)/1_synth.v $(ECO_A1)/wml_tile.json
a1-quad: $(A1_QUAD)/final.gds $(A1_QUAD)/1_synth.v $(ECO_A1)/wml_quad.json
a1-designs: $(ECO_A1)/wml_tile.json $(ECO_A1)/wml_quad.json
a1-synth: $(A1_TILE)/1_synth.v $(A1_QUAD)/1_synth.v

# DESIGN FILES FOR SIGN-OFF
$(ECO_A1)/wml_tile.json: $(TILE_DESIGN) $(ECO_A1_SRC)/stamp eco/a1/design.py
	python3 eco/a1/design.py $(TILE_DESIGN) $(ECO_A1_SRC) $@

$(ECO_A1)/wml_quad.json: design.json $(ECO_A1_SRC)/stamp eco/a1/design.py
	python3 eco/a1/design.py design.json $(ECO_A1_SRC) $@

# RESYNTHESIS OF THE PATCHED RTL
# Equivalence compares each level's A1 layout with this netlist
A1_TILE_RTL := $(patsubst rtl/%,$(ECO_A1_SRC)/rtl/%,$(TILE_RTL))
A1_QUAD_RTL := $(patsubst rtl/%,$(ECO_A1_SRC)/rtl/%,$(QUAD_RTL))

$(A1_TILE)/1_synth.v: $(ECO_A1_SRC)/stamp flow/synth/synth.tcl flow/common/kit.tcl
	$(call yosys,flow/synth/synth.tcl,$(A1_TILE)/logs/1_synth.log,SYNTH_TOP=wml_tile \
	  SYNTH_NETLIST=$@ SYNTH_RTL="$(A1_TILE_RTL)" CLOCK_PERIOD_PS=$(TILE_PERIOD_PS) \
	  SYNTH_MACRO_LIBS=$(KIT_LIB)/fakeram_256x128.lib)

$(A1_QUAD)/1_synth.v: $(ECO_A1_SRC)/stamp $(A1_TILE)/views/wml_tile_slow.lib flow/synth/synth.tcl \
  flow/common/kit.tcl
	$(call yosys,flow/synth/synth.tcl,$(A1_QUAD)/logs/1_synth.log,SYNTH_TOP=wml_quad \
	  SYNTH_NETLIST=$@ SYNTH_RTL="$(A1_QUAD_RTL)" CLOCK_PERIOD_PS=$(QUAD_PERIOD_PS) \
	  SYNTH_MACRO_LIBS="$(KIT_LIB)/fakeregfile_128x64.lib $(KIT_LIB)/fakeram7_64x28.lib \
	  $(A1_TILE)/views/wml_tile_slow.lib")

# PATCH, ROUTE AND FINISH
# The patch scripts fail when their estimate of the patch's setup slack is
# negative. Here the routed and extracted slack decides, so that failure
# alone lets the ECO go on, and the finish stage reports the real figure.
# $(call eco_a1_patch,LEVEL,SCRIPT,ENVIRONMENT)
define eco_a1_patch
mkdir -p $(@D)
rm -f $(@D)/$(1).a1.odb
env OUT=$(@D) $(3) openroad -no_init -no_splash -exit -threads $(THREADS) $(2) > $(@D)/patch.log 2>&1 \
  || { grep -E '^FAIL' $(@D)/patch.log | grep -qv '^FAIL  a1_setup ' && { grep -E '^FAIL' $(@D)/patch.log; exit 1; }; \
       test -s $(@D)/$(1).a1.odb || { tail -n 20 $(@D)/patch.log; exit 1; }; }
grep -E '^(PASS|FAIL|a1 )' $(@D)/patch.log
endef

# Each round routes in the scratch session and then checks the routed
# wires among the held ones. A round that releases a neighbour, because it
# covers a spare pin or breaks spacing to a routed wire, or that keeps the
# next round clear of a clock wire, leads to another, five rounds at most.
# The checker also marks end-of-line rules that A0's own routing breaks by
# the dozen and that sign-off passes, so faults that the fifth round leaves
# are kept and printed, and sign-off's routing check judges them.
# $(call eco_a1_route,FOLDER,ENVIRONMENT)
define eco_a1_route
rm -f $(1)/route/released.txt $(1)/route/keepout.txt
for round in 1 2 3 4 5; do \
  log=$(1)/route/route_$$round.log; \
  if ! env $(2) DEF=$(1)/route/patched.def NETS=$(1)/route/changed.txt OUT=$(1)/route OUTPUT=$@ \
    openroad -no_init -no_splash -exit -threads $(THREADS) eco/a1/route.tcl > $$log 2>&1; then \
    grep '^a1 route' $$log || tail -n 20 $$log; \
    grep -q '^a1 route: release ' $$log || exit 1; \
    continue; \
  fi; \
  grep '^a1 route' $$log; \
  log=$(1)/route/check_$$round.log; \
  if env $(2) INPUT=$(1)/route/patched.odb NETS=$(1)/route/changed.txt RELEASED=$(1)/route/released.txt \
    WIRES=$@ OUT=$(1)/route \
    openroad -no_init -no_splash -exit -threads $(THREADS) eco/a1/check.tcl > $$log 2>&1; then \
    grep '^a1 check' $$log; exit 0; \
  fi; \
  grep '^a1 check: [0-9]' $$log || { tail -n 20 $$log; exit 1; }; \
  test $$round -lt 5 || { echo "a1 route: faults left after the last round, for sign-off's routing check"; exit 0; }; \
  grep -qE '^a1 check: .* ([1-9][0-9]* neighbours|[1-9][0-9]* keep-out)' $$log || exit 1; \
done; rm -f $@; exit 1
endef

ECO_A1_ROUTE_TCL := eco/a1/route.tcl eco/a1/check.tcl eco/a1/wires.tcl flow/common/setup.tcl \
  flow/common/kit.tcl

# PARTITION
$(A1_TILE)/patch/wml_tile.a1.odb: $(A0_TILE)/final.odb eco/a1/tile.tcl eco/a1/patch.tcl $(TILE_TCL) \
  $(TILE_SDC_FILES)
	$(call eco_a1_patch,wml_tile,eco/a1/tile.tcl,DB=$<)

# The stage also writes patched.def beside the database
$(A1_TILE)/route/patched.odb: $(A1_TILE)/patch/wml_tile.a1.odb $(A0_TILE)/final.odb eco/a1/changed_nets.tcl
	mkdir -p $(@D)
	$(call openroad,eco/a1/changed_nets.tcl,$(A1_TILE)/logs/changed_nets.log,\
	  PATCHED_DB=$< A0_DB=$(A0_TILE)/final.odb NETS=$(@D)/changed.txt OUTPUT=$@)
	grep '^a1 nets' $(A1_TILE)/logs/changed_nets.log

$(A1_TILE)/route/wires.txt: $(A1_TILE)/route/patched.odb $(ECO_A1_ROUTE_TCL) flow/wml_tile/setup.tcl
	$(call eco_a1_route,$(A1_TILE),THREADS=$(THREADS) LEVEL=wml_tile)

$(A1_TILE)/final.odb: $(A1_TILE)/route/wires.txt eco/a1/finish.tcl $(TILE_TCL) $(TILE_SDC_FILES)
	$(call openroad,eco/a1/finish.tcl,$(A1_TILE)/logs/finish.log,LEVEL=wml_tile \
	  REPORT_DIR=$(A1_TILE)/reports SDC=$(TILE_SDC) INPUT=$(A1_TILE)/route/patched.odb OUTPUT=$@ \
	  NETS=$(A1_TILE)/route/changed.txt RELEASED=$(A1_TILE)/route/released.txt WIRES=$< \
	  SLACK_REPORT=$(A1_TILE)/slack.rpt)
	grep '^a1 ' $(A1_TILE)/logs/finish.log

$(A1_TILE)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TILE_KIT_LEFS) --reference-dir $(A1_TILE)

$(A1_TILE)/final.gds: $(A1_TILE)/final.odb $(A1_TILE)/klayout.lyt
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=wml_tile \
	  -rd in_def=$(A1_TILE)/final.def -rd in_files="$(TILE_KIT_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(A1_TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(A1_TILE)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(A1_TILE)/logs/gds.log; exit 1; }

# Views for the quad's A1, one corner a session
$(A1_TILE)/views/wml_tile.lef: $(A1_TILE)/final.odb flow/wml_tile/views.tcl
	mkdir -p $(@D)
	$(call openroad,flow/wml_tile/views.tcl,$(A1_TILE)/logs/view_abstract.log,\
	  INPUT=$< OUTPUT=$@ VIEW=abstract)

$(A1_TILE)/views/wml_tile_%.lib: $(A1_TILE)/final.odb flow/wml_tile/views.tcl $(TILE_SDC_FILES)
	mkdir -p $(@D)
	$(call openroad,flow/wml_tile/views.tcl,$(A1_TILE)/logs/view_$*.log,\
	  INPUT=$< OUTPUT=$@ VIEW=timing CORNER=$* VIEW_SDC=$(TILE_VIEW_SDC) SPEF=$(A1_TILE)/final.spef)

# QUAD
# The quad's A1 reads the A1 partition's views and GDS throughout
A1_QUAD_ENV = TILE_LEF=$(A1_TILE)/views/wml_tile.lef TILE_LIB=$(A1_TILE)/views/wml_tile_slow.lib \
  TILE_FAST_LIB=$(A1_TILE)/views/wml_tile_fast.lib

$(A1_QUAD)/patch/wml_quad.a1.odb: $(A0_QUAD)/final.odb $(A1_TILE_VIEWS) eco/a1/quad.tcl eco/a1/patch.tcl \
  $(QUAD_TCL) $(QUAD_SDC_FILES)
	$(call eco_a1_patch,wml_quad,eco/a1/quad.tcl,DB=$< $(A1_QUAD_ENV))

# The stage also writes patched.def beside the database
$(A1_QUAD)/route/patched.odb: $(A1_QUAD)/patch/wml_quad.a1.odb $(A0_QUAD)/final.odb eco/a1/changed_nets.tcl
	mkdir -p $(@D)
	$(call openroad,eco/a1/changed_nets.tcl,$(A1_QUAD)/logs/changed_nets.log,\
	  PATCHED_DB=$< A0_DB=$(A0_QUAD)/final.odb NETS=$(@D)/changed.txt OUTPUT=$@)
	grep '^a1 nets' $(A1_QUAD)/logs/changed_nets.log

$(A1_QUAD)/route/wires.txt: $(A1_QUAD)/route/patched.odb $(ECO_A1_ROUTE_TCL) flow/wml_quad/setup.tcl
	$(call eco_a1_route,$(A1_QUAD),THREADS=$(THREADS) LEVEL=wml_quad $(A1_QUAD_ENV))

$(A1_QUAD)/final.odb: $(A1_QUAD)/route/wires.txt eco/a1/finish.tcl $(QUAD_TCL) $(QUAD_SDC_FILES)
	$(call openroad,eco/a1/finish.tcl,$(A1_QUAD)/logs/finish.log,LEVEL=wml_quad $(A1_QUAD_ENV) \
	  REPORT_DIR=$(A1_QUAD)/reports SDC=$(QUAD_SDC) INPUT=$(A1_QUAD)/route/patched.odb OUTPUT=$@ \
	  NETS=$(A1_QUAD)/route/changed.txt RELEASED=$(A1_QUAD)/route/released.txt WIRES=$< \
	  SLACK_REPORT=$(A1_QUAD)/slack.rpt)
	grep '^a1 ' $(A1_QUAD)/logs/finish.log

$(A1_QUAD)/klayout.lyt: $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt $(A1_TILE)/views/wml_tile.lef
	mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(filter-out $(QUAD_TILE_LEF),$(QUAD_LEFS)) $(abspath $(A1_TILE)/views/wml_tile.lef) \
	  --reference-dir $(A1_QUAD)

$(A1_QUAD)/final.gds: $(A1_QUAD)/final.odb $(A1_QUAD)/klayout.lyt $(A1_TILE)/final.gds
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wml_quad \
	  -rd in_def=$(A1_QUAD)/final.def -rd in_files="$(QUAD_KIT_GDS) $(A1_TILE)/final.gds" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(A1_QUAD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(A1_QUAD)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(A1_QUAD)/logs/gds.log; exit 1; }
