# A0 AND B0 PIN COMPARISON

PINS_TILE_A0 ?= build/dedup_tile/8_final.odb
PINS_TILE_B0 ?= build/b0/dedup_tile/8_final.odb
PINS_TOP_A0 ?= build/dedup_top/8_final.odb
PINS_TOP_B0 ?= build/b0/dedup_top/8_final.odb
PINS_REPORTS ?= build/pins
PINS_OPENROAD = openroad -threads 1 -exit -no_init

.PHONY: check-pins check-pins-tile check-pins-top

check-pins: check-pins-tile check-pins-top

# Only the crossbar pins on the tile's north edge may slide along it.
check-pins-tile:
	mkdir -p $(PINS_REPORTS)
	env PINS_A0=$(PINS_TILE_A0) PINS_B0=$(PINS_TILE_B0) PINS_SLIDING=north \
		PINS_REPORT=$(PINS_REPORTS)/dedup_tile.rpt \
		$(PINS_OPENROAD) -log $(PINS_REPORTS)/dedup_tile.log scripts/pin_compare/pin_compare.tcl

# The top's north edge faces the compression engine and carries no pins.
check-pins-top:
	mkdir -p $(PINS_REPORTS)
	env PINS_A0=$(PINS_TOP_A0) PINS_B0=$(PINS_TOP_B0) PINS_EMPTY=north \
		PINS_REPORT=$(PINS_REPORTS)/dedup_top.rpt \
		$(PINS_OPENROAD) -log $(PINS_REPORTS)/dedup_top.log scripts/pin_compare/pin_compare.tcl
