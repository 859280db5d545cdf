# REVISION A1 VIEWS AND CHECKS
# A0 is the signed-off routed design and A1 the metal-only change on it.
# The checks compare the two, then run on a damaged copy of A1 where they
# must fail. The tables and maps are written into doc/ and runs/ and
# committed with their script.
A0_TILE_DB ?= $(TILE)/final.odb
A0_TILE_GDS ?= $(TILE)/final.gds
A0_QUAD_DB ?= $(QUAD)/final.odb
A0_QUAD_GDS ?= $(QUAD)/final.gds
A1_TILE_DB ?= build/eco/a1/wml_tile/final.odb
A1_TILE_GDS ?= build/eco/a1/wml_tile/final.gds
A1_QUAD_DB ?= build/eco/a1/wml_quad/final.odb
A1_QUAD_GDS ?= build/eco/a1/wml_quad/final.gds
A1_CHECKS := build/eco/a1/checks
PYTHON_EXE ?= python3

.PHONY: a1-views xor-a1-tile xor-a1-quad a1-spare-tables a1-spare-map a1-spare-map-tile a1-spare-map-quad \
  pin-order-tile

a1-views: xor-a1-tile xor-a1-quad a1-spare-tables a1-spare-map pin-order-tile

# GDS XOR BELOW V1
# The damaged copy of A1 has one M1 box added and one cell moved by half a
# gate pitch, so it must fail on M1 and on the gate layer.
# $(call xor_below_v1,LEVEL,A0_GDS,A1_GDS)
define xor_below_v1
mkdir -p $(A1_CHECKS)
$(PYTHON_EXE) scripts/xor_below_v1.py --a0 $(2) --a1 $(3) --top $(1) --threads $(THREADS) \
  --report $(A1_CHECKS)/xor_$(1).rpt > $(A1_CHECKS)/xor_$(1).log 2>&1 || { cat $(A1_CHECKS)/xor_$(1).log; exit 1; }
grep -E '^(PASS|FAIL)' $(A1_CHECKS)/xor_$(1).log
$(PYTHON_EXE) scripts/damage_gds.py $(3) $(A1_CHECKS)/xor_$(1)_damaged.gds $(1) > $(A1_CHECKS)/xor_$(1)_damage.log 2>&1 \
  || { cat $(A1_CHECKS)/xor_$(1)_damage.log; exit 1; }
! $(PYTHON_EXE) scripts/xor_below_v1.py --a0 $(2) --a1 $(A1_CHECKS)/xor_$(1)_damaged.gds --top $(1) \
  --threads $(THREADS) --report $(A1_CHECKS)/xor_$(1)_damaged.rpt > $(A1_CHECKS)/xor_$(1)_damaged.log 2>&1
grep '^FAIL' $(A1_CHECKS)/xor_$(1)_damaged.log
for layer in $$(sed -n 's/^LAYERS //p' $(A1_CHECKS)/xor_$(1)_damage.log); do \
  grep -qE "^FAIL  xor_below_v1 .*[ ,]$$layer XOR [1-9]" $(A1_CHECKS)/xor_$(1)_damaged.log \
    || { echo "xor check: the damaged copy of $(1) passes on $$layer"; exit 1; }; done
echo "xor check: the damaged copy of $(1) fails on $$(sed -n 's/^LAYERS //p' $(A1_CHECKS)/xor_$(1)_damage.log)"
endef

xor-a1-tile: $(A0_TILE_GDS) $(A1_TILE_GDS)
	$(call xor_below_v1,wml_tile,$(A0_TILE_GDS),$(A1_TILE_GDS))

xor-a1-quad: $(A0_QUAD_GDS) $(A1_QUAD_GDS)
	$(call xor_below_v1,wml_quad,$(A0_QUAD_GDS),$(A1_QUAD_GDS))

# SPARE CELLS USED AND LEFT
# $(call a1_spares,LEVEL,A0_DB,A1_DB,SETTING)
define a1_spares
mkdir -p $(A1_CHECKS)
env LEVEL=$(1) A0_DB=$(2) A1_DB=$(3) $(4) openroad -no_init -no_splash -exit -threads $(THREADS) scripts/a1_spares.tcl \
  > $(A1_CHECKS)/spares_$(1).log 2>&1 || { cat $(A1_CHECKS)/spares_$(1).log; exit 1; }
grep '^a1 spares' $(A1_CHECKS)/spares_$(1).log
endef

a1-spare-tables: $(A0_TILE_DB) $(A1_TILE_DB) $(A0_QUAD_DB) $(A1_QUAD_DB)
	$(call a1_spares,wml_tile,$(A0_TILE_DB),$(A1_TILE_DB),TABLE=runs/a1_spares_wml_tile.rst)
	$(call a1_spares,wml_quad,$(A0_QUAD_DB),$(A1_QUAD_DB),TABLE=runs/a1_spares_wml_quad.rst)

# The map and the pin order are hand-off views. They are built into the
# hand-off folder, and the copies in doc/ are held to them by the
# [[rebuilt]] entries of the sign-off configurations.
a1-spare-map: a1-spare-map-tile a1-spare-map-quad

a1-spare-map-tile: $(A0_TILE_DB) $(A1_TILE_DB)
	mkdir -p $(HANDOFF)/a1
	$(call a1_spares,wml_tile,$(A0_TILE_DB),$(A1_TILE_DB),MAP=$(HANDOFF)/a1/wml_tile_spares.csv)

a1-spare-map-quad: $(A0_QUAD_DB) $(A1_QUAD_DB)
	mkdir -p $(HANDOFF)/a1
	$(call a1_spares,wml_quad,$(A0_QUAD_DB),$(A1_QUAD_DB),MAP=$(HANDOFF)/a1/wml_quad_spares.csv)

# PARTITION PIN ORDER
pin-order-tile: $(A0_TILE_DB)
	mkdir -p $(HANDOFF)/a0/logs
	env DB=$(A0_TILE_DB) OUT=$(HANDOFF)/a0/wml_tile_pins.csv openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/pin_order.tcl > $(HANDOFF)/a0/logs/pin_order.log 2>&1 || { cat $(HANDOFF)/a0/logs/pin_order.log; exit 1; }
	grep '^pin order' $(HANDOFF)/a0/logs/pin_order.log
