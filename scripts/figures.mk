# DESIGN FIGURES AND FLAT TIMING

FIGURES_BUILD ?= build/figures
FIGURES_OPENROAD = openroad -threads 4 -exit -no_init

.PHONY: check-figures check-flat-timing

# FIGURES
# SPEF_DIR may name a level's sign-off parasitics folder, else wires are estimated from placement.
FIGURES_TILE_DB ?= build/dedup_tile/5_place.odb
FIGURES_TOP_DB ?= build/dedup_top/5_place.odb
FIGURES_TILE_SPEF_DIR ?=
FIGURES_TOP_SPEF_DIR ?=

check-figures:
	env LEVEL=dedup_tile DB=$(FIGURES_TILE_DB) SDC=constraints/dedup_tile.func.sdc SPEF_DIR=$(FIGURES_TILE_SPEF_DIR) \
		$(FIGURES_OPENROAD) scripts/figures/figures.tcl
	env LEVEL=dedup_top DB=$(FIGURES_TOP_DB) TILE_DB=$(FIGURES_TILE_DB) SDC=constraints/dedup_top.func.sdc \
		SPEF_DIR=$(FIGURES_TOP_SPEF_DIR) $(FIGURES_OPENROAD) scripts/figures/figures.tcl

# FLAT TIMING
# Every mode and corner runs, and the target fails if any of them does. The inputs are sign-off's own netlists and parasitics of each level. PARASITICS=none times
# other netlists without wires, as an estimate that never counts as sign-off.
FLAT_TILE_OUT ?= build/signoff/dedup_tile
FLAT_TOP_OUT ?= build/signoff/dedup_top
FLAT_TILE_NETLIST ?= $(FLAT_TILE_OUT)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_TOP_FIGURES ?= $(FLAT_TOP_OUT)/report.json
FLAT_PARASITICS ?= spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF

check-flat-timing:
	mkdir -p $(FIGURES_BUILD)/flat_timing
	set -o pipefail; status=0; \
	for mode in $(FLAT_MODES); do \
		for corner in $(FLAT_CORNERS); do \
			env MODE=$$mode CORNER=$$corner PARASITICS=$(FLAT_PARASITICS) \
				TILE_NETLIST=$(FLAT_TILE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
				TILE_SPEF=$(FLAT_TILE_OUT)/parasitics/$$corner.spef TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$corner.spef \
				TOP_SDC=constraints/dedup_top.$$mode.sdc TOP_FIGURES=$(FLAT_TOP_FIGURES) \
				WORK_DIR=$(FIGURES_BUILD)/flat_timing \
				sta -threads 4 -no_init -no_splash -exit scripts/flat_timing/flat_timing.tcl \
				| tee $(FIGURES_BUILD)/flat_timing/$${mode}_$$corner.log || status=1; \
		done; \
	done; \
	exit $$status

# Placed netlists, for a flat estimate before the levels are routed
$(FIGURES_BUILD)/%.place.v: build/%/5_place.odb scripts/flat_timing/write_netlist.tcl
	mkdir -p $(FIGURES_BUILD)
	env DB=$< NETLIST=$@ $(FIGURES_OPENROAD) scripts/flat_timing/write_netlist.tcl
