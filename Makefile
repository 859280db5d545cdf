.DEFAULT_GOAL := all

include flow/common/stages.mk
include flow/wml_tile/rules.mk
-include flow/wml_quad/rules.mk
include scripts/project.mk
include scripts/dft.mk
include eco/a1/rules.mk
include flow/handoff.mk
include scripts/a1.mk

.PHONY: all
all: place-tile views-tile
