SHELL := /bin/bash
THREADS ?= 4

.PHONY: all test test-function test-flow test-early place

all: place

include flow/netlist.mk
include flow/physical.mk
include model/model.mk
include scripts/checks.mk
include scripts/figures.mk

place: place-tile place-top check-floorplan-tile check-floorplan-top

# CI GATE
test: test-function test-flow test-early

test-function:
	signoff run signoff/dedup_top.toml --only lock,design,bench,mutants,coverage -j $(THREADS) --out build/signoff/top_function
	signoff run signoff/dedup_tile.toml --only lock,design,bench -j $(THREADS) --out build/signoff/tile_function

test-flow: place-tile check-floorplan-tile

test-early: place-tile abstract-tile synth-top
	signoff run signoff/dedup_tile.toml --early build/dedup_tile/5_place.odb -j $(THREADS) --out build/signoff/tile_early
	signoff run signoff/dedup_top.toml --early build/dedup_top/1_synth.v -j $(THREADS) --out build/signoff/top_early
