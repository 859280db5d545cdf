# PROJECT CHECKS
# Sign-off runs, model tests and the floorplan check, as CI and a release run
# them. Each signoff run gets its own folder, since a run empties it.

CI_OUT := build/ci
SIGNOFF_JOBS ?= 8
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: ci function-tile function-quad model-test early-tile early-quad \
  check-floorplan-tile check-floorplan-quad model

ci: model-test check-reset-data function-quad function-tile early-tile early-quad \
  check-floorplan-tile xcheck scan-shift-tile

function-tile:
	signoff run signoff/wml_tile.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_tile

function-quad:
	signoff run signoff/wml_quad.toml -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out $(CI_OUT)/function_quad

model-test:
	PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests

early-tile: $(TILE)/placed.odb
	signoff run signoff/wml_tile.toml -j $(SIGNOFF_JOBS) --early $(TILE)/placed.odb --out $(CI_OUT)/early_tile

early-quad: $(QUAD)/1_synth.v $(TILE)/wml_tile_typical.lib $(TILE)/wml_tile_fast.lib
	signoff run signoff/wml_quad.toml -j $(SIGNOFF_JOBS) --early $(QUAD)/1_synth.v --out $(CI_OUT)/early_quad

# The check runs on the placed database, then on a copy with one fault of
# each kind, where it must fail on exactly those three rules.
define check_floorplan
env LEVEL=$(1) DB=$(2) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
  > $(CI_OUT)/floorplan_$(1).log 2>&1 || { cat $(CI_OUT)/floorplan_$(1).log; exit 1; }
grep -E '^(PASS|FAIL)|check:' $(CI_OUT)/floorplan_$(1).log
env LEVEL=$(1) DB=$(2) BAD_DB=$(CI_OUT)/floorplan_$(1)_damaged.odb openroad -no_init -no_splash -exit \
  scripts/damage_floorplan.tcl > $(CI_OUT)/floorplan_$(1)_damage.log 2>&1
! env LEVEL=$(1) DB=$(CI_OUT)/floorplan_$(1)_damaged.odb openroad -no_init -no_splash -exit \
  scripts/check_floorplan.tcl > $(CI_OUT)/floorplan_$(1)_damaged.log 2>&1
test "$$(grep -c '^FAIL' $(CI_OUT)/floorplan_$(1)_damaged.log)" -eq 3
grep -q '^FAIL  pin_sides' $(CI_OUT)/floorplan_$(1)_damaged.log
grep -q '^FAIL  scan_chains' $(CI_OUT)/floorplan_$(1)_damaged.log
echo "floorplan check: the damaged copy fails pin_sides, scan_chains and its macro rule"
endef

check-floorplan-tile: $(TILE)/placed.odb
	mkdir -p $(CI_OUT)
	$(call check_floorplan,wml_tile,$(TILE)/placed.odb)

check-floorplan-quad: $(QUAD)/placed.odb
	mkdir -p $(CI_OUT)
	$(call check_floorplan,wml_quad,$(QUAD)/placed.odb)

# RESETS READ AS DATA
# The quad's RTL in both revisions, then a copy whose core reset view is a
# reset synchronizer again, so that the APB registers take rst_n at any
# moment: there the check must name them.
RESET_DATA := $(CI_OUT)/reset_data
RESET_DATA_ARGS := --reset rst_n:clk --reset presetn:pclk --blackbox wml_tile \
  $(addprefix --lib $(KIT_LIB)/,fakeram7_64x28.lib fakeregfile_128x64.lib fakeram_256x128.lib)
RESET_DATA_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-reset-data
check-reset-data:
	$(MAKE) a1-src
	mkdir -p $(RESET_DATA)/damaged
	python3 scripts/check_reset_data.py wml_quad $(RESET_DATA)/a0 $(RESET_DATA_FILES) $(RESET_DATA_ARGS)
	python3 scripts/check_reset_data.py wml_quad $(RESET_DATA)/a1 $(addprefix $(ECO_A1_SRC)/,$(RESET_DATA_FILES)) \
	  $(RESET_DATA_ARGS)
	sed 's/^  wml_reset_view u_core_reset_view (/  wml_reset_sync u_core_reset_view (/' rtl/wml_quad.sv \
	  > $(RESET_DATA)/damaged/wml_quad.sv
	! python3 scripts/check_reset_data.py wml_quad $(RESET_DATA)/damaged \
	  $(subst rtl/wml_quad.sv,$(RESET_DATA)/damaged/wml_quad.sv,$(RESET_DATA_FILES)) $(RESET_DATA_ARGS) \
	  > $(RESET_DATA)/damaged.log
	grep -E '^reset_data: apb_pready \(pclk\) reads rst_n|^FAIL' $(RESET_DATA)/damaged.log

# Protocol models, outside CI; Debian's rumur is installed when missing
model:
	command -v rumur > /dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/murphi/run.sh

# SIGN-OFF
# The whole run at each level, from the routed databases, then the
# project's own checks on the same databases. The quad's levels check reads
# the partition's report from its default folder, so neither run moves it.
# The quad is built by a make of its own, started once the partition's
# routed views and GDS exist, because its rules pick the partition's views
# and GDS when they are read. The partition's sign-off runs beside the
# quad's flow. Every check runs, and the target fails after them if any
# one did.
.PHONY: signoff signoff-tile signoff-quad signoff-scripts

signoff:
	$(MAKE) final-tile gds-tile
	status=0; \
	  $(MAKE) signoff-tile & tile_job=$$!; \
	  $(MAKE) final-quad QUAD_TILE_DIR=$(TILE)/final || status=1; \
	  wait $$tile_job || status=1; \
	  $(MAKE) signoff-quad || status=1; \
	  $(MAKE) signoff-scripts || status=1; \
	  exit $$status

# SIGNOFF_FLAGS=--record writes the figures of a release run into
# runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-tile: final-tile pin-order-tile
	signoff run signoff/wml_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-quad: final-quad
	signoff run signoff/wml_quad.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# REVISION A1
# The same order on the metal-only ECO of both levels, from A0's routed
# databases, then the A1 checks against A0: the XOR below V1 and the spare
# tables. The quad's A1 reads the A1 partition's views.
.PHONY: signoff-a1
signoff-a1:
	$(MAKE) a1-tile a1-spare-map-tile
	status=0; \
	  signoff run signoff/wml_tile_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) & tile_job=$$!; \
	  $(MAKE) a1-quad a1-spare-map-quad || status=1; \
	  wait $$tile_job || status=1; \
	  signoff run signoff/wml_quad_a1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	  for target in xor-a1-tile xor-a1-quad a1-spare-tables; do \
	    $(MAKE) $$target || { echo "FAILED $$target"; status=1; }; done; \
	  exit $$status

SIGNOFF_SCRIPTS := "scan-shift-tile TILE_SCAN_DB=$(TILE)/final.odb" \
  "scan-shift-quad TILE_SCAN_DB=$(TILE)/final.odb QUAD_SCAN_DB=$(QUAD)/final.odb" \
  xcheck "check-a1-reserve-tile A1_DB=$(TILE)/final.odb" check-feedthroughs-quad \
  check-spares-tile check-spares-quad check-targets-tile check-targets-quad flat-timing

signoff-scripts: final-tile final-quad
	status=0; \
	  for target in $(SIGNOFF_SCRIPTS); do $(MAKE) $$target || { echo "FAILED $$target"; status=1; }; done; \
	  exit $$status

# SPARE CELLS AND THRESHOLD SHARE
# Each check runs on its database, then on a copy with one fault of each
# kind, where it must fail on exactly the rules named. Both read the
# signed-off database: the spare check needs a built clock tree, and the
# share is a target of the routed design.
SPARES_TILE_DB ?= $(TILE)/final.odb
SPARES_QUAD_DB ?= $(QUAD)/final.odb
TARGETS_TILE_DB ?= $(TILE)/final.odb
TARGETS_QUAD_DB ?= $(QUAD)/final.odb

.PHONY: check-spares-tile check-spares-quad check-targets-tile check-targets-quad flat-timing

# $(call damaged_check,NAME,SCRIPT,LEVEL,DATABASE,RULES)
define damaged_check
mkdir -p $(CI_OUT)
env LEVEL=$(3) DB=$(4) openroad -no_init -no_splash -exit $(2) > $(CI_OUT)/$(1)_$(3).log 2>&1 \
  || { cat $(CI_OUT)/$(1)_$(3).log; exit 1; }
grep -E '^(PASS|FAIL)|check:' $(CI_OUT)/$(1)_$(3).log
env LEVEL=$(3) DB=$(4) BAD_DB=$(CI_OUT)/$(1)_$(3)_damaged.odb openroad -no_init -no_splash -exit \
  scripts/damage_spares.tcl > $(CI_OUT)/$(1)_$(3)_damage.log 2>&1 \
  || { cat $(CI_OUT)/$(1)_$(3)_damage.log; exit 1; }
! env LEVEL=$(3) DB=$(CI_OUT)/$(1)_$(3)_damaged.odb openroad -no_init -no_splash -exit $(2) \
  > $(CI_OUT)/$(1)_$(3)_damaged.log 2>&1
grep '^FAIL' $(CI_OUT)/$(1)_$(3)_damaged.log
test "$$(grep -c '^FAIL' $(CI_OUT)/$(1)_$(3)_damaged.log)" -eq $(words $(5))
for rule in $(5); do grep -q "^FAIL  $$rule " $(CI_OUT)/$(1)_$(3)_damaged.log \
  || { echo "$(1) check: the damaged copy passes $$rule"; exit 1; }; done
echo "$(1) check: the damaged copy fails $(5)"
endef

check-spares-tile: $(SPARES_TILE_DB)
	$(call damaged_check,spares,scripts/check_spares.tcl,wml_tile,$(SPARES_TILE_DB),spare_ties spare_clocks)

check-spares-quad: $(SPARES_QUAD_DB)
	$(call damaged_check,spares,scripts/check_spares.tcl,wml_quad,$(SPARES_QUAD_DB),spare_ties spare_clocks)

check-targets-tile: $(TARGETS_TILE_DB)
	$(call damaged_check,targets,scripts/check_targets.tcl,wml_tile,$(TARGETS_TILE_DB),slvt_share)

check-targets-quad: $(TARGETS_QUAD_DB)
	$(call damaged_check,targets,scripts/check_targets.tcl,wml_quad,$(TARGETS_QUAD_DB),slvt_share)

# FEED-THROUGH PORTS
# The link and PE ports stand on the partitions' own pins, so their buffers
# are the partition's port buffers. The check runs on the routed quad and
# the partition's routed netlist, then on copies with a port moved off its
# pin and a port buffer swapped for an inverter, which must fail both rules.
FEEDTHROUGH_QUAD_DB ?= $(QUAD)/final.odb
FEEDTHROUGH_TILE_NETLIST ?= $(TILE)/11_final.v

.PHONY: check-feedthroughs-quad
check-feedthroughs-quad: $(FEEDTHROUGH_QUAD_DB) $(FEEDTHROUGH_TILE_NETLIST)
	mkdir -p $(CI_OUT)
	env DB=$(FEEDTHROUGH_QUAD_DB) TILE_NETLIST=$(FEEDTHROUGH_TILE_NETLIST) openroad -no_init -no_splash -exit \
	  scripts/check_feedthroughs.tcl > $(CI_OUT)/feedthroughs.log 2>&1 || { cat $(CI_OUT)/feedthroughs.log; exit 1; }
	grep -E '^(PASS|FAIL)' $(CI_OUT)/feedthroughs.log
	env DB=$(FEEDTHROUGH_QUAD_DB) TILE_NETLIST=$(FEEDTHROUGH_TILE_NETLIST) \
	  BAD_DB=$(CI_OUT)/feedthroughs_damaged.odb BAD_NETLIST=$(CI_OUT)/feedthroughs_damaged.v \
	  openroad -no_init -no_splash -exit scripts/damage_feedthroughs.tcl > $(CI_OUT)/feedthroughs_damage.log 2>&1 \
	  || { cat $(CI_OUT)/feedthroughs_damage.log; exit 1; }
	! env DB=$(CI_OUT)/feedthroughs_damaged.odb TILE_NETLIST=$(CI_OUT)/feedthroughs_damaged.v \
	  openroad -no_init -no_splash -exit scripts/check_feedthroughs.tcl > $(CI_OUT)/feedthroughs_damaged.log 2>&1
	grep '^FAIL' $(CI_OUT)/feedthroughs_damaged.log
	grep -q '^FAIL  feedthrough_pins ' $(CI_OUT)/feedthroughs_damaged.log
	grep -q '^FAIL  port_buffers ' $(CI_OUT)/feedthroughs_damaged.log
	echo "feed-through check: the damaged copies fail feedthrough_pins and port_buffers"

# FLAT TIMING
# Both modes at both corners, one corner a session, on the routed netlists
# and extracted parasitics of both levels. The four sessions run side by
# side, and the target fails after them if any one did. The damaged copy of
# the quad's SPEF lacks the net of one register's output. Its shift session
# at the slow corner must fail parasitics on that driver and give every
# other rule the verdict of the real data.
FLAT_OUT := build/flat_timing
FLAT_DAMAGED := $(FLAT_OUT)/damaged

flat-timing:
	mkdir -p $(FLAT_OUT) $(FLAT_DAMAGED)
	failed=0; sessions=""; \
	for mode in func shift; do for corner in slow fast; do \
	  env MODE=$$mode CORNER=$$corner sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$${mode}_$${corner}.log 2>&1 & sessions="$$sessions $$!"; \
	done; done; \
	for session in $$sessions; do wait $$session || failed=1; done; \
	for mode in func shift; do for corner in slow fast; do \
	  log=$(FLAT_OUT)/$${mode}_$${corner}.log; \
	  grep -E '^(PASS|FAIL)|^flat timing' $$log || { tail -n 20 $$log; failed=1; }; \
	done; done; \
	log=$(FLAT_OUT)/damaged.log; \
	ln -sf $(abspath $(QUAD))/11_final.v $(FLAT_DAMAGED)/11_final.v; \
	driver=$$(python3 scripts/damage_flat_timing.py $(QUAD)/11_final.spef $(FLAT_DAMAGED)/11_final.spef) \
	  || { echo "flat timing check: no damaged copy"; exit 1; }; \
	if env MODE=shift CORNER=slow FLAT_QUAD=$(FLAT_DAMAGED) sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $$log 2>&1; then failed=1; fi; \
	grep '^FAIL' $$log; \
	if ! grep -q '^FAIL  parasitics ' $(FLAT_OUT)/shift_slow.log && grep -q '^FAIL  parasitics ' $$log \
	  && diff <(grep -E '^(PASS|FAIL)' $(FLAT_OUT)/shift_slow.log | grep -v '  parasitics ') \
	    <(grep -E '^(PASS|FAIL)' $$log | grep -v '  parasitics ') \
	  && tr -d '\\' < $$log | grep -xF "$$driver (unannotated)" > /dev/null; then \
	  echo "flat timing check: the damaged copy fails parasitics on $$driver"; \
	else \
	  echo "flat timing check: the damaged copy does not fail parasitics alone on $$driver"; failed=1; \
	fi; \
	test $$failed -eq 0

# CLOCK BALANCE AND IR SHARE
# Sign-off measures the clock and the IR drop of one level at a time. These
# checks join the levels: the quad's clock against the partitions'
# registers, and the drops of both levels added. Each runs on the real data,
# then on a damaged copy where it must fail.
CLOCK_BALANCE_DB ?= $(QUAD)/final.odb
CLOCK_BALANCE_SPEF ?= $(QUAD)/11_final.spef
CLOCK_BALANCE_TILE_DIR ?= $(TILE)/final
IR_TILE_REPORT ?= build/signoff/wml_tile/report.json
IR_QUAD_REPORT ?= build/signoff/wml_quad/report.json

SIGNOFF_SCRIPTS += check-clock-balance-quad check-ir-share

.PHONY: check-clock-balance-quad check-ir-share

# One corner a session, and every session runs before the target fails. An
# empty CLOCK_BALANCE_SPEF estimates the wires from placement, for a
# database of the clock stage. The damaged copy has the kit's slowest delay
# cell in front of one partition's clk pin. It adds more than twice the bar
# at the slow corner, so the slow session must fail both rules.
CLOCK_BALANCE_ENV = SPEF=$(CLOCK_BALANCE_SPEF) TILE_DIR=$(CLOCK_BALANCE_TILE_DIR)

check-clock-balance-quad: $(CLOCK_BALANCE_DB)
	mkdir -p $(CI_OUT)
	failed=0; for corner in slow fast; do \
	  log=$(CI_OUT)/clock_balance_$$corner.log; \
	  env CORNER=$$corner DB=$(CLOCK_BALANCE_DB) $(CLOCK_BALANCE_ENV) openroad -no_init -no_splash -exit \
	    scripts/check_clock_balance.tcl > $$log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL)|^clock balance' $$log || { tail -n 20 $$log; failed=1; }; \
	done; test $$failed -eq 0
	env DB=$(CLOCK_BALANCE_DB) BAD_DB=$(CI_OUT)/clock_balance_damaged.odb openroad -no_init -no_splash -exit \
	  scripts/damage_clock_balance.tcl > $(CI_OUT)/clock_balance_damage.log 2>&1 \
	  || { cat $(CI_OUT)/clock_balance_damage.log; exit 1; }
	! env CORNER=slow DB=$(CI_OUT)/clock_balance_damaged.odb $(CLOCK_BALANCE_ENV) openroad -no_init -no_splash \
	  -exit scripts/check_clock_balance.tcl > $(CI_OUT)/clock_balance_damaged.log 2>&1
	grep '^FAIL' $(CI_OUT)/clock_balance_damaged.log
	test "$$(grep -c '^FAIL' $(CI_OUT)/clock_balance_damaged.log)" -eq 2
	grep -q '^FAIL  branch_skew ' $(CI_OUT)/clock_balance_damaged.log
	grep -q '^FAIL  partition_balance ' $(CI_OUT)/clock_balance_damaged.log
	echo "clock balance check: the damaged copy fails branch_skew and partition_balance"

# The damaged copy of the partition's report has its worst drop raised to
# 3% (21 mV of 0.7 V), which takes the sum over 3% with any drop at the
# top.
check-ir-share:
	mkdir -p $(CI_OUT)
	python3 scripts/check_ir_share.py --partition $(IR_TILE_REPORT) --top $(IR_QUAD_REPORT) \
	  > $(CI_OUT)/ir_share.log 2>&1 || { cat $(CI_OUT)/ir_share.log; exit 1; }
	cat $(CI_OUT)/ir_share.log
	sed -E -e 's/("ir_drop_pct": )[-+.0-9eE]+/\13.0/' -e 's/("ir_drop_mv": )[-+.0-9eE]+/\121.0/' \
	  $(IR_TILE_REPORT) > $(CI_OUT)/ir_share_tile_damaged.json
	grep -qE '"ir_drop_pct": 3\.0,?$$' $(CI_OUT)/ir_share_tile_damaged.json
	! python3 scripts/check_ir_share.py --partition $(CI_OUT)/ir_share_tile_damaged.json --top $(IR_QUAD_REPORT) \
	  > $(CI_OUT)/ir_share_damaged.log 2>&1
	grep '^FAIL  ir_share ' $(CI_OUT)/ir_share_damaged.log
	echo "IR share check: the damaged copy fails ir_share"
