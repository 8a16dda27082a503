SHELL := /bin/bash
THREADS ?= 4

.PHONY: all test test-function test-flow test-early place views layout layout-b0 signoff signoff-tile signoff-top
.PHONY: signoff-tile-b0 signoff-top-b0 final-checks final-checks-b0

all: place

include flow/netlist.mk
include flow/physical.mk
include flow/eco.mk
include flow/views.mk
include scripts/pins.mk
include model/model.mk
include scripts/checks.mk
include scripts/figures.mk

place: place-tile place-top check-floorplan-tile check-floorplan-top

# HAND-OFF AND SIGN-OFF
# The tile is signed off first, since the top's run checks that the tile's own run passed.
layout: final-tile final-top

# B0 builds in build/b0 from the A0 scan netlists (flow/physical.mk, OUTLINE).
layout-b0:
	$(MAKE) OUTLINE=B0 final-tile views-tile-b0 final-top

# Each step runs whatever an earlier one gave, so that every level that can be built gets its
# verdict and every own check runs. The target then fails, naming them, where a step failed:
# a stage that stopped, an own check, or a sign-off verdict of FAIL or ERROR (signoff exits 0 for
# PASS and OPEN). The tiles come before their tops, whose runs read the tiles' views and reports.
SIGNOFF_STEPS = signoff-tile signoff-top signoff-tile-b0 signoff-top-b0 final-checks final-checks-b0 check-pins
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		$(MAKE) $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then \
		echo "signoff: these steps failed:$$failed" >&2; \
		exit 1; \
	fi; \
	echo "signoff: every step ran; each level's verdict is in build/signoff/LEVEL/report.json"

# The project's own checks on the signed-off netlists and parasitics of both levels.
final-checks:
	$(MAKE) -k check-floorplan-tile check-floorplan-top check-scan-tile check-scan-top check-xprop check-figures check-flat-timing \
		SCAN_TILE_NETLIST=build/signoff/dedup_tile/layout/final.v \
		SCAN_TOP_NETLIST=build/signoff/dedup_top/layout/final.v \
		FIGURES_TILE_DB=build/dedup_tile/8_final.odb FIGURES_TOP_DB=build/dedup_top/8_final.odb \
		FIGURES_TILE_SPEF_DIR=build/signoff/dedup_tile/parasitics \
		FIGURES_TOP_SPEF_DIR=build/signoff/dedup_top/parasitics

signoff-tile-b0:
	$(MAKE) OUTLINE=B0 final-tile views-tile-b0
	signoff run signoff/dedup_tile_b0.toml -j $(THREADS) --out build/signoff/dedup_tile_b0

signoff-top-b0:
	$(MAKE) OUTLINE=B0 final-top
	signoff run signoff/dedup_top_b0.toml -j $(THREADS) --out build/signoff/dedup_top_b0

# The same checks on the B0 layouts, into folders of their own.
final-checks-b0:
	$(MAKE) -k check-scan-tile check-scan-top check-xprop check-figures check-flat-timing \
		CHECKS_BUILD=build/checks_b0 FIGURES_BUILD=build/figures_b0 \
		SCAN_TILE_NETLIST=build/signoff/dedup_tile_b0/layout/final.v \
		SCAN_TOP_NETLIST=build/signoff/dedup_top_b0/layout/final.v \
		FIGURES_TILE_DB=build/b0/dedup_tile/8_final.odb FIGURES_TOP_DB=build/b0/dedup_top/8_final.odb \
		FIGURES_TILE_SPEF_DIR=build/signoff/dedup_tile_b0/parasitics \
		FIGURES_TOP_SPEF_DIR=build/signoff/dedup_top_b0/parasitics \
		FLAT_TILE_OUT=build/signoff/dedup_tile_b0 FLAT_TOP_OUT=build/signoff/dedup_top_b0
	env OUTLINE=B0 DESIGN=dedup_tile DB=build/b0/dedup_tile/5_place.odb openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl
	env OUTLINE=B0 DESIGN=dedup_top DB=build/b0/dedup_top/5_place.odb openroad -threads 4 -exit -no_init scripts/check_floorplan.tcl

signoff-tile: views-tile
	signoff run signoff/dedup_tile.toml -j $(THREADS) --out build/signoff/dedup_tile

signoff-top: final-top views-tile
	signoff run signoff/dedup_top.toml -j $(THREADS) --out build/signoff/dedup_top

# CI GATE
test: test-function test-flow test-early

test-function:
	signoff run signoff/dedup_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/top_function
	signoff run signoff/dedup_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff/tile_function

test-flow: place-tile check-floorplan-tile

test-early: place-tile abstract-tile synth-top
	signoff run signoff/dedup_tile.toml --early build/dedup_tile/5_place.odb -j $(THREADS) --out build/signoff/tile_early
	signoff run signoff/dedup_top.toml --early build/dedup_top/1_synth.v -j $(THREADS) --out build/signoff/top_early
