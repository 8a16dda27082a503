# PROJECT CHECKS

CHECKS_BUILD ?= build/checks
CHECKS_TIMEOUT ?= 1800
CHECKS_CELLS = $(CHECKS_BUILD)/asap7_cells.v

.PHONY: check-scan-tile check-scan-top check-xprop check-xprop-rtl check-xprop-netlist

# Cell models from the Liberty files of the installed platform
$(CHECKS_CELLS): scripts/scan_shift/cell_models.tcl
	mkdir -p $(CHECKS_BUILD)
	env CELL_MODELS=$@.tmp yosys -q -c scripts/scan_shift/cell_models.tcl
	mv $@.tmp $@

# SCAN SHIFT
SCAN_TILE_NETLIST ?= build/dedup_tile/2_scan.v
SCAN_TILE_CHAINS ?= build/dedup_tile/2_scan.chains
SCAN_TOP_NETLIST ?= build/dedup_top/2_scan.v
SCAN_TOP_CHAINS ?= build/dedup_top/2_scan.chains

check-scan-tile: $(CHECKS_CELLS)
	env LEVEL=dedup_tile NETLIST=$(SCAN_TILE_NETLIST) CHAINS=$(SCAN_TILE_CHAINS) \
		CELL_MODELS=$(CHECKS_CELLS) WORK_DIR=$(CHECKS_BUILD)/scan_tile TIMEOUT=$(CHECKS_TIMEOUT) \
		tclsh scripts/scan_shift/scan_shift.tcl

check-scan-top: $(CHECKS_CELLS)
	env LEVEL=dedup_top NETLIST=$(SCAN_TOP_NETLIST) CHAINS=$(SCAN_TOP_CHAINS) \
		TILE_NETLIST=$(SCAN_TILE_NETLIST) TILE_CHAINS=$(SCAN_TILE_CHAINS) \
		CELL_MODELS=$(CHECKS_CELLS) WORK_DIR=$(CHECKS_BUILD)/scan_top TIMEOUT=$(CHECKS_TIMEOUT) \
		tclsh scripts/scan_shift/scan_shift.tcl

# RESET X PROPAGATION
XPROP_DESIGN ?= designs/dedup_top.json
XPROP_TILE_NETLIST ?= build/dedup_tile/1_synth.v
XPROP_TOP_NETLIST ?= build/dedup_top/1_synth.v

check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl:
	env VIEW=rtl DESIGN=$(XPROP_DESIGN) WORK_DIR=$(CHECKS_BUILD)/xprop_rtl TIMEOUT=$(CHECKS_TIMEOUT) \
		tclsh scripts/xprop/xprop.tcl

check-xprop-netlist: $(CHECKS_CELLS)
	env VIEW=netlist TOP_NETLIST=$(XPROP_TOP_NETLIST) TILE_NETLIST=$(XPROP_TILE_NETLIST) \
		CELL_MODELS=$(CHECKS_CELLS) WORK_DIR=$(CHECKS_BUILD)/xprop_netlist TIMEOUT=$(CHECKS_TIMEOUT) \
		tclsh scripts/xprop/xprop.tcl
