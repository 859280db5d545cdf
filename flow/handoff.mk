HANDOFF := build/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := wml_tile wml_quad

# SOURCES BY REVISION
# Each revision's views are made from the wml_tile/ and wml_quad/ finals in
# one folder, which for A0 is the flow's own and for A1 that of its
# metal-only ECO. Another folder can be given to build from a copy of the
# finals.
HANDOFF_A0_FROM ?= build
HANDOFF_A1_FROM ?= build/eco/a1

# The run name that the manifest gives to every file of the revision
HANDOFF_A0_RUN ?= handoff-a0
HANDOFF_A1_RUN ?= handoff-a1

.PHONY: handoff handoff-a0 handoff-a1
handoff: handoff-a0 handoff-a1

# SCRIPTS AND CONSTRAINTS
$(HANDOFF)/scripts.stamp: FORCE
	mkdir -p $(@D)
	$(call stamp,flow/handoff.tcl $(TILE_TCL) flow/wml_quad/setup.tcl $(wildcard constraints/*.sdc) \
	  /opt/signoff/sdc.tcl,$(HANDOFF_THREADS))

# $(call handoff_openroad,REVISION,LEVEL,ENVIRONMENT)
define handoff_openroad
mkdir -p $(@D) $(HANDOFF)/$(1)/logs $(HANDOFF)/$(1)/work/$(2)
env THREADS=$(HANDOFF_THREADS) LEVEL=$(2) INPUT=$< OUTPUT=$@ WORK=$(HANDOFF)/$(1)/work/$(2) $(3) \
  /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(HANDOFF)/$(1)/logs/$(@F).time \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl \
  > $(HANDOFF)/$(1)/logs/$(@F).log 2>&1 || { tail -n 20 $(HANDOFF)/$(1)/logs/$(@F).log; exit 1; }
cat $(HANDOFF)/$(1)/logs/$(@F).time >> $(HANDOFF)/$(1)/logs/$(@F).log
endef

# $(call handoff_files,REVISION)
handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF)/$(1)/$(level)/$(level),\
  .gds .lef .v $(HANDOFF_CORNERS:%=_%.spef) $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc)))

# VIEWS OF ONE LEVEL
# The quad's timing views and constraints take the partition's timing view
# of the same revision and corner.
# $(call handoff_level,REVISION,FINALS,LEVEL)
define handoff_level
$(HANDOFF)/$(1)/$(3)/$(3).gds: $(2)/$(3)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(3)/$(3).lef: $(2)/$(3)/final.odb $(HANDOFF)/scripts.stamp
	$$(call handoff_openroad,$(1),$(3),VIEW=abstract)

$(HANDOFF)/$(1)/$(3)/$(3).v: $(2)/$(3)/final.odb $(HANDOFF)/scripts.stamp
	$$(call handoff_openroad,$(1),$(3),VIEW=netlist)

$(HANDOFF)/$(1)/work/$(3).spef: $(2)/$(3)/final.odb $(HANDOFF)/scripts.stamp
	$$(call handoff_openroad,$(1),$(3),VIEW=parasitics)

# The kit has one set of extraction rules and no scaling by corner, so the
# three corners' parasitics are one extraction under three names
$(HANDOFF)/$(1)/$(3)/$(3)_%.spef: $(HANDOFF)/$(1)/work/$(3).spef
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(3)/$(3)_%.lib: $(2)/$(3)/final.odb $(HANDOFF)/$(1)/$(3)/$(3)_%.spef \
  $(HANDOFF)/scripts.stamp $(if $(filter wml_quad,$(3)),$(HANDOFF)/$(1)/wml_tile/wml_tile_%.lib)
	$$(call handoff_openroad,$(1),$(3),VIEW=timing CORNER=$$* VIEW_SDC=constraints/$(3).func.sdc \
	  PARASITICS=$$(@D) TILE_VIEWS=$(HANDOFF)/$(1)/wml_tile)

$(HANDOFF)/$(1)/$(3)/$(3)_%.sdc: $(2)/$(3)/final.odb $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/$(3)/$(3)_%.spef) \
  $(HANDOFF)/scripts.stamp \
  $(if $(filter wml_quad,$(3)),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/wml_tile/wml_tile_%.lib))
	$$(call handoff_openroad,$(1),$(3),VIEW=constraints VIEW_SDC=constraints/$(3).$$*.sdc \
	  PARASITICS=$$(@D) TILE_VIEWS=$(HANDOFF)/$(1)/wml_tile)
endef

# MANIFEST
# Rewritten on every run, so that it always lists the files as they stand
# $(call handoff_manifest,REVISION,RUN)
define handoff_manifest
runs/handoff_$(1).csv: $(call handoff_files,$(1)) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py --run $(2) --root $(HANDOFF)/$(1) --output $$@ \
	  $(call handoff_files,$(1))

handoff-$(1): $(call handoff_files,$(1)) runs/handoff_$(1).csv
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,a0,$(HANDOFF_A0_FROM),$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,a1,$(HANDOFF_A1_FROM),$(level))))
$(eval $(call handoff_manifest,a0,$(HANDOFF_A0_RUN)))
$(eval $(call handoff_manifest,a1,$(HANDOFF_A1_RUN)))
