SHELL := /bin/bash
THREADS ?= 4

.PHONY: all test test-function test-flow test-early place views layout signoff signoff-tile signoff-top final-checks

all: place

include flow/netlist.mk
include flow/physical.mk
include model/model.mk
include scripts/checks.mk
include scripts/figures.mk

place: place-tile place-top check-floorplan-tile check-floorplan-top

# HAND-OFF AND SIGN-OFF
# The tile is signed off first, since the top's run checks that the tile's own run passed.
views: views-tile

layout: final-tile final-top

signoff: signoff-tile signoff-top
	$(MAKE) -k final-checks

# The project's own checks on the signed-off netlists and parasitics of both levels.
final-checks:
	$(MAKE) -k check-scan-tile check-scan-top check-xprop check-figures check-flat-timing \
		SCAN_TILE_NETLIST=build/signoff/dedup_tile/layout/final.v \
		SCAN_TOP_NETLIST=build/signoff/dedup_top/layout/final.v \
		FIGURES_TILE_DB=build/dedup_tile/8_final.odb FIGURES_TOP_DB=build/dedup_top/8_final.odb \
		FIGURES_TILE_SPEF_DIR=build/signoff/dedup_tile/parasitics \
		FIGURES_TOP_SPEF_DIR=build/signoff/dedup_top/parasitics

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
