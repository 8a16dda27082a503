# SYNTHESIS AND SCAN INSERTION

NETLIST_BUILD ?= build
NETLIST_DESIGNS ?= designs
NETLIST_THREADS = 4

TILE_DIR = $(NETLIST_BUILD)/dedup_tile
TOP_DIR = $(NETLIST_BUILD)/dedup_top

# The RTL list is read from the design file when the recipe runs, so the one
# list in designs/ serves synthesis and sign-off alike.
design_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Arguments: level, mode, netlists
check_constraints = python3 flow/stage.py $(NETLIST_BUILD)/$(1)/2_scan.$(2).stamp \
	--inputs $(3) constraints/$(1).$(2).sdc flow/scan/check_constraints.tcl \
	--outputs $(NETLIST_BUILD)/$(1)/2_scan.$(2).rpt \
	-- env TOP=$(1) SDC=constraints/$(1).$(2).sdc REPORT=$(NETLIST_BUILD)/$(1)/2_scan.$(2).rpt NETLISTS="$(3)" \
	sta -no_init -no_splash -threads $(NETLIST_THREADS) -exit flow/scan/check_constraints.tcl

.PHONY: synth-tile synth-top scan-tile scan-top

synth-tile:
	python3 flow/stage.py $(TILE_DIR)/1_synth.stamp \
		--inputs $(NETLIST_DESIGNS)/dedup_tile.json $(call design_files,$(NETLIST_DESIGNS)/dedup_tile.json) \
			flow/synth/synth.tcl flow/synth/sync_reset_map.v flow/synth/dedup_tile.tcl \
		--outputs $(TILE_DIR)/1_synth.v $(TILE_DIR)/1_synth.stat \
		-- env DESIGN_JSON=$(NETLIST_DESIGNS)/dedup_tile.json RESULT_DIR=$(TILE_DIR) TMPDIR=/tmp TERM=dumb \
		yosys -q -l $(TILE_DIR)/1_synth.log -c flow/synth/dedup_tile.tcl

synth-top: synth-tile
	python3 flow/stage.py $(TOP_DIR)/1_synth.stamp \
		--inputs $(NETLIST_DESIGNS)/dedup_top.json $(call design_files,$(NETLIST_DESIGNS)/dedup_top.json) \
			flow/synth/synth.tcl flow/synth/sync_reset_map.v flow/synth/dedup_top.tcl \
		--outputs $(TOP_DIR)/1_synth.v $(TOP_DIR)/1_synth.stat \
		-- env DESIGN_JSON=$(NETLIST_DESIGNS)/dedup_top.json RESULT_DIR=$(TOP_DIR) TMPDIR=/tmp TERM=dumb \
		yosys -q -l $(TOP_DIR)/1_synth.log -c flow/synth/dedup_top.tcl

scan-tile: synth-tile
	python3 flow/stage.py $(TILE_DIR)/2_scan.stamp \
		--inputs $(TILE_DIR)/1_synth.v flow/scan/scan.tcl flow/scan/dedup_tile.tcl \
		--outputs $(TILE_DIR)/2_scan.v $(TILE_DIR)/2_scan.odb $(TILE_DIR)/2_scan.chains \
		-- env NETLIST=$(TILE_DIR)/1_synth.v RESULT_DIR=$(TILE_DIR) \
		openroad -no_init -no_splash -threads $(NETLIST_THREADS) -exit -log $(TILE_DIR)/2_scan.log flow/scan/dedup_tile.tcl
	$(call check_constraints,dedup_tile,func,$(TILE_DIR)/2_scan.v)
	$(call check_constraints,dedup_tile,shift,$(TILE_DIR)/2_scan.v)

# The top's constraints are checked on both netlists linked flat, since the
# tile has no timing views yet.
scan-top: synth-top scan-tile
	python3 flow/stage.py $(TOP_DIR)/2_scan.stamp \
		--inputs $(TOP_DIR)/1_synth.v $(TILE_DIR)/2_scan.v flow/scan/scan.tcl flow/scan/dedup_top.tcl \
		--outputs $(TOP_DIR)/2_scan.v $(TOP_DIR)/2_scan.odb $(TOP_DIR)/2_scan.chains \
		-- env NETLIST=$(TOP_DIR)/1_synth.v RESULT_DIR=$(TOP_DIR) BLOCK_NETLISTS=$(TILE_DIR)/2_scan.v \
		openroad -no_init -no_splash -threads $(NETLIST_THREADS) -exit -log $(TOP_DIR)/2_scan.log flow/scan/dedup_top.tcl
	$(call check_constraints,dedup_top,func,$(TOP_DIR)/2_scan.v $(TILE_DIR)/2_scan.v)
	$(call check_constraints,dedup_top,shift,$(TOP_DIR)/2_scan.v $(TILE_DIR)/2_scan.v)
