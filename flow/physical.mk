# FLOORPLAN, POWER GRID AND PLACEMENT

PHYSICAL_OPENROAD = openroad -threads 4 -exit -no_init
PHYSICAL_TILE = build/dedup_tile
PHYSICAL_TOP = build/dedup_top
PHYSICAL_LIB = flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/pins.tcl flow/lib/reports.tcl

# The GUI draws the layout pictures offscreen. A session that hangs is stopped after ten minutes.
PHYSICAL_IMAGE = env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1200 timeout 600 openroad -threads 4 -gui -no_init flow/lib/image.tcl

.PHONY: floorplan-tile pdn-tile place-tile abstract-tile check-floorplan-tile
.PHONY: floorplan-top pdn-top place-top check-floorplan-top

# TILE
floorplan-tile: scan-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/3_floorplan.stamp \
		--inputs $(PHYSICAL_TILE)/2_scan.v constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_tile/setup.tcl flow/dedup_tile/floorplan.tcl flow/dedup_tile/pins.tcl \
		--outputs $(PHYSICAL_TILE)/3_floorplan.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/3_floorplan.log flow/dedup_tile/floorplan.tcl

pdn-tile: floorplan-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/4_pdn.stamp \
		--inputs $(PHYSICAL_TILE)/3_floorplan.odb $(PHYSICAL_LIB) flow/dedup_tile/setup.tcl flow/dedup_tile/pdn.tcl \
		--outputs $(PHYSICAL_TILE)/4_pdn.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/4_pdn.log flow/dedup_tile/pdn.tcl

place-tile: pdn-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/5_place.stamp \
		--inputs $(PHYSICAL_TILE)/4_pdn.odb constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_tile/setup.tcl flow/dedup_tile/place.tcl \
		--outputs $(PHYSICAL_TILE)/5_place.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/5_place.log flow/dedup_tile/place.tcl
	python3 flow/stage.py $(PHYSICAL_TILE)/5_place_image.stamp \
		--inputs $(PHYSICAL_TILE)/5_place.odb flow/lib/image.tcl \
		--outputs $(PHYSICAL_TILE)/reports/place/layout.png \
		-- env IMAGE_DB=$(PHYSICAL_TILE)/5_place.odb IMAGE_PNG=$(PHYSICAL_TILE)/reports/place/layout.png $(PHYSICAL_IMAGE)

abstract-tile: place-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/views.stamp \
		--inputs $(PHYSICAL_TILE)/5_place.odb constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_tile/setup.tcl flow/dedup_tile/abstract.tcl \
		--outputs $(PHYSICAL_TILE)/views/dedup_tile.lef $(PHYSICAL_TILE)/views/dedup_tile_ss.lib \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/views.log flow/dedup_tile/abstract.tcl

check-floorplan-tile: place-tile
	env DESIGN=dedup_tile $(PHYSICAL_OPENROAD) scripts/check_floorplan.tcl

# TOP
floorplan-top: scan-top abstract-tile
	python3 flow/stage.py $(PHYSICAL_TOP)/3_floorplan.stamp \
		--inputs $(PHYSICAL_TOP)/2_scan.v $(PHYSICAL_TILE)/views constraints/dedup_top.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_top/setup.tcl flow/dedup_top/floorplan.tcl flow/dedup_top/pins.tcl \
		--outputs $(PHYSICAL_TOP)/3_floorplan.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/3_floorplan.log flow/dedup_top/floorplan.tcl

pdn-top: floorplan-top
	python3 flow/stage.py $(PHYSICAL_TOP)/4_pdn.stamp \
		--inputs $(PHYSICAL_TOP)/3_floorplan.odb $(PHYSICAL_LIB) flow/dedup_top/setup.tcl flow/dedup_top/pdn.tcl \
		--outputs $(PHYSICAL_TOP)/4_pdn.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/4_pdn.log flow/dedup_top/pdn.tcl

place-top: pdn-top
	python3 flow/stage.py $(PHYSICAL_TOP)/5_place.stamp \
		--inputs $(PHYSICAL_TOP)/4_pdn.odb $(PHYSICAL_TILE)/views constraints/dedup_top.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_top/setup.tcl flow/dedup_top/place.tcl \
		--outputs $(PHYSICAL_TOP)/5_place.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/5_place.log flow/dedup_top/place.tcl
	python3 flow/stage.py $(PHYSICAL_TOP)/5_place_image.stamp \
		--inputs $(PHYSICAL_TOP)/5_place.odb flow/lib/image.tcl \
		--outputs $(PHYSICAL_TOP)/reports/place/layout.png \
		-- env IMAGE_DB=$(PHYSICAL_TOP)/5_place.odb IMAGE_PNG=$(PHYSICAL_TOP)/reports/place/layout.png $(PHYSICAL_IMAGE)

check-floorplan-top: place-top
	env DESIGN=dedup_top $(PHYSICAL_OPENROAD) scripts/check_floorplan.tcl
