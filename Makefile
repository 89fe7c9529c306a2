# Desna-SCH build and checks, run from the project's root

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SIGNOFF ?= signoff
BUILD := build

TILE_MAKE = $(MAKE) --no-print-directory -f tools/tools.mk
TOP_MAKE = $(MAKE) --no-print-directory -f flow/desna_sch/top.mk
FLAT_MAKE = $(MAKE) --no-print-directory -f tools/flat.mk
CHECKS_MAKE = $(MAKE) --no-print-directory -f tools/checks.mk

.PHONY: early pictures doc-images
.PHONY: tile-synth tile-floorplan tile-place tile-views top-synth top-floorplan top-place
.PHONY: flat-timing slvt-share level-report flat-timing-bad slvt-share-bad level-report-bad
.PHONY: check-floorplan check-placed equivalence-tile check-cases reset-check reset-check-bad

# checks of every landing: test, ci, lock, bench, mutants
include mk/ci.mk

# layout of each level
tile-synth tile-floorplan tile-place tile-views:
	$(TILE_MAKE) $@

top-synth top-floorplan top-place: tile-views
	$(TOP_MAKE) $@

# constraints and taps before routing
early: tile-views top-synth
	$(SIGNOFF) run signoff/sch_tile.toml --early $(BUILD)/sch_tile/place.def --out $(BUILD)/ci/sch_tile-early
	$(SIGNOFF) run signoff/desna_sch.toml --early $(BUILD)/desna_sch/synth.v --out $(BUILD)/ci/desna_sch-early

# floorplan and scan targets, legal placement, supplies and constraints of every mode,
# and equivalence of the placed tile with its RTL
check-floorplan check-placed equivalence-tile check-cases: tile-place
	$(CHECKS_MAKE) $@

# no control output of the top unknown once reset has acted, in four-state simulation
reset-check reset-check-bad:
	$(MAKE) --no-print-directory -f tools/reset.mk $@

# timing of the top with every tile flat, the SLVT share and each level's figures
flat-timing slvt-share level-report flat-timing-bad slvt-share-bad level-report-bad:
	$(FLAT_MAKE) $@

# scan shift through every chain of the routed tile and of the top
include tests/scan/scan.mk

# pin order of the top against doc/pin_order.rst (pin-order-check), and the hand-off
# views of both levels in build/handoff (handoff)
include mk/handoff.mk

# layout pictures, and the reduced copies kept in doc/images
pictures: $(BUILD)/sch_tile/reports/place.png

doc-images: pictures $(BUILD)/pictures/desna_sch_final.png $(BUILD)/pictures/sch_tile_final.png
	convert $(BUILD)/desna_sch/reports/place.png -resize 1200x doc/images/desna_sch_place.png
	convert $(BUILD)/sch_tile/reports/place.png -resize 400x doc/images/sch_tile_place.png
	convert $(BUILD)/pictures/desna_sch_final.png -resize 1200x doc/images/desna_sch_final.png
	convert $(BUILD)/pictures/sch_tile_final.png -resize 400x doc/images/sch_tile_final.png

# pictures of the final databases, cells and macros without metal
PICTURE_LEFS = $$FLOW_HOME/platforms/asap7/lef
$(BUILD)/pictures/%_final.png: $(BUILD)/%/final.def flow/common/picture.tcl
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(PICTURE_LEFS)/asap7_tech_1x_201209.lef \
	  SC_LEFS="$(PICTURE_LEFS)/asap7sc7p5t_28_L_1x_220121a.lef $(PICTURE_LEFS)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(BUILD)/sch_tile/views/sch_tile.lef $(PICTURE_LEFS)/fakeram7_256x32.lef" \
	  DEF=$< PICTURE=$@ openroad -exit flow/common/picture.tcl > $@.log 2>&1

$(BUILD)/sch_tile/reports/place.png: $(BUILD)/sch_tile/place.def flow/common/picture.tcl
	PLATFORM=$$FLOW_HOME/platforms/asap7/lef; \
	QT_QPA_PLATFORM=offscreen TECH_LEF=$$PLATFORM/asap7_tech_1x_201209.lef \
	  SC_LEFS="$$PLATFORM/asap7sc7p5t_28_L_1x_220121a.lef $$PLATFORM/asap7sc7p5t_28_R_1x_220121a.lef" \
	  DEF=$< PICTURE=$@ openroad -exit flow/common/picture.tcl > $@.log 2>&1

# Every level from a clean checkout to GDS, then the sign-off command on both levels and
# the project's own checks on the final netlists. It runs outside CI, for hours.
.PHONY: signoff own-checks
signoff:
	$(TILE_MAKE) tile-final
	$(TOP_MAKE) top-final
	$(SIGNOFF) run signoff/sch_tile.toml --record
	$(SIGNOFF) run signoff/desna_sch.toml --record
	$(MAKE) --no-print-directory -k own-checks

# Each group of own checks is a target of its own, so that with -k a failing group does
# not keep the others from running; make still ends with an error if any failed.
OWN_CHECKS = own-reset own-scan own-flat own-levels own-power own-pins
.PHONY: $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

own-reset:
	$(MAKE) --no-print-directory reset-check reset-check-bad
own-scan:
	$(MAKE) --no-print-directory scan-shift-tile scan-shift-top scan-shift-bad
own-flat:
	$(MAKE) --no-print-directory flat-timing flat-timing-bad slvt-share slvt-share-bad
own-levels:
	$(MAKE) --no-print-directory level-report level-report-bad
own-power:
	$(MAKE) --no-print-directory -f tools/power.mk ir-tile ir-top power-check-bad breakdown breakdown-check-bad
own-pins:
	$(MAKE) --no-print-directory pin-order-check pin-order-check-bad
