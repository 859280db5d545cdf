SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

TOOL_VERSIONS := $(shell openroad -version 2>/dev/null) $(shell yosys -V 2>/dev/null)

# A stamp holds one hash of its input files' content and of a line of
# settings. It is rewritten only when that hash changes, so a stage that
# depends on it reruns after an edit and never after a mere touch or checkout.
# $(call stamp,FILES,SETTINGS)
define stamp
{ sha256sum $(1); echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $@.new
if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Qt's offscreen platform lets save_image draw without a display.
# $(call openroad,SCRIPT,LOG,ENVIRONMENT)
define openroad
mkdir -p $(dir $(2))
env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp THREADS=$(THREADS) $(3) /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(2).time \
  openroad -no_init -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }
cat $(2).time >> $(2)
endef

# Yosys's abc stalls where TMPDIR is long and TERM is unset.
# $(call yosys,SCRIPT,LOG,ENVIRONMENT)
define yosys
mkdir -p $(dir $(2))
env TMPDIR=/tmp $(3) /usr/bin/time -f 'elapsed %e s, peak %M kB' -o $(2).time \
  yosys -c $(1) > $(2) 2>&1 \
  || { tail -n 20 $(2); exit 1; }
cat $(2).time >> $(2)
endef
