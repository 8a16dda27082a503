# FLOORPLAN, POWER GRID AND PLACEMENT

# OUTLINE selects the revision: A0, or B0 (make OUTLINE=B0 ...), which builds in build/b0 from
# the A0 scan netlists with the same scripts.
OUTLINE ?= A0
ifeq ($(OUTLINE),B0)
PHYSICAL_TILE = build/b0/dedup_tile
PHYSICAL_TOP = build/b0/dedup_top
PHYSICAL_OPENROAD = env OUTLINE=B0 openroad -threads 4 -exit -no_init
PHYSICAL_TILE_VIEWS = views-tile-b0
else
PHYSICAL_TILE = build/dedup_tile
PHYSICAL_TOP = build/dedup_top
PHYSICAL_OPENROAD = openroad -threads 4 -exit -no_init
PHYSICAL_TILE_VIEWS = views-tile
endif
PHYSICAL_TILE_SCAN = build/dedup_tile/2_scan.v
PHYSICAL_TOP_SCAN = build/dedup_top/2_scan.v
PHYSICAL_LIB = flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/pins.tcl flow/lib/reports.tcl

# Stream-out uses the kit's own cell layouts, and the way macros have no layout.
PHYSICAL_PLATFORM = $(FLOW_HOME)/platforms/asap7
PHYSICAL_KLAYOUT_LEFS = $(PHYSICAL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PHYSICAL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PHYSICAL_PLATFORM)/lef/fakeram_256x128.lef
PHYSICAL_TOP_KLAYOUT_LEFS = $(PHYSICAL_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PHYSICAL_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PHYSICAL_PLATFORM)/lef/fakeregfile_64x64.lef $(PHYSICAL_TILE)/views/dedup_tile.lef
PHYSICAL_GDS = $(foreach vt,R L SL,$(PHYSICAL_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The GUI draws the layout pictures offscreen. A session that hangs is stopped after ten minutes.
PHYSICAL_IMAGE = env QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=1200 timeout 600 openroad -threads 4 -gui -no_init flow/lib/image.tcl


# Final timing: the layout is extracted once with sign-off's rules, and each mode and corner is
# timed in a session of its own, as sign-off does. Arguments: build folder, level.
define final_timing
python3 flow/stage.py $(1)/8_final_spef.stamp \
		--inputs $(1)/8_final.odb $(PHYSICAL_LIB) flow/lib/timing.tcl flow/$(2)/setup.tcl flow/lib/extract.tcl \
		--outputs $(1)/8_final.spef \
		-- env DESIGN=$(2) $(PHYSICAL_OPENROAD) -log $(1)/8_final_spef.log flow/lib/extract.tcl
	$(foreach mode,func shift,$(foreach corner,ss ff,python3 flow/stage.py $(1)/timing_$(mode)_$(corner).stamp \
		--inputs $(1)/8_final.odb $(1)/8_final.spef constraints/$(2).$(mode).sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/$(2)/setup.tcl flow/lib/final_timing.tcl $(if $(filter dedup_top,$(2)),$(PHYSICAL_TILE)/views) \
		--outputs $(1)/reports/final/timing_$(mode)_$(corner).rpt \
		-- env DESIGN=$(2) MODE=$(mode) CORNER=$(corner) $(PHYSICAL_OPENROAD) -log $(1)/timing_$(mode)_$(corner).log \
			flow/lib/final_timing.tcl
	))
endef

.PHONY: floorplan-tile pdn-tile place-tile abstract-tile check-floorplan-tile
.PHONY: cts-tile route-tile final-tile
.PHONY: floorplan-top pdn-top bumps-top sources-tile place-top check-floorplan-top cts-top route-top final-top

# TILE
floorplan-tile: scan-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/3_floorplan.stamp \
		--inputs $(PHYSICAL_TILE_SCAN) constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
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
			flow/dedup_tile/setup.tcl flow/dedup_tile/place.tcl flow/dedup_tile/channels.tcl flow/dedup_tile/detours.tcl \
		--outputs $(PHYSICAL_TILE)/5_place.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/5_place.log flow/dedup_tile/place.tcl
	python3 flow/stage.py $(PHYSICAL_TILE)/5_place_image.stamp \
		--inputs $(PHYSICAL_TILE)/5_place.odb flow/lib/image.tcl \
		--outputs $(PHYSICAL_TILE)/reports/place/layout.png \
		-- env IMAGE_DB=$(PHYSICAL_TILE)/5_place.odb IMAGE_PNG=$(PHYSICAL_TILE)/reports/place/layout.png $(PHYSICAL_IMAGE)

abstract-tile: place-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/abstract.stamp \
		--inputs $(PHYSICAL_TILE)/5_place.odb constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_tile/setup.tcl flow/dedup_tile/abstract.tcl \
		--outputs $(PHYSICAL_TILE)/abstract/dedup_tile.lef $(PHYSICAL_TILE)/abstract/dedup_tile_ss.lib \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/abstract.log flow/dedup_tile/abstract.tcl

check-floorplan-tile: place-tile
	env DESIGN=dedup_tile $(PHYSICAL_OPENROAD) scripts/check_floorplan.tcl

cts-tile: place-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/6_1_cts.stamp \
		--inputs $(PHYSICAL_TILE)/5_place.odb constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/dedup_tile/setup.tcl flow/dedup_tile/clock.tcl \
		--outputs $(PHYSICAL_TILE)/6_1_cts.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/6_1_cts.log flow/dedup_tile/clock.tcl
	python3 flow/stage.py $(PHYSICAL_TILE)/6_cts.stamp \
		--inputs $(PHYSICAL_TILE)/6_1_cts.odb constraints/dedup_tile.shift.sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/dedup_tile/setup.tcl flow/lib/shift_hold.tcl \
		--outputs $(PHYSICAL_TILE)/6_cts.odb \
		-- env DESIGN=dedup_tile $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/6_cts.log flow/lib/shift_hold.tcl

route-tile: cts-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/7_route.stamp \
		--inputs $(PHYSICAL_TILE)/6_cts.odb constraints/dedup_tile.func.sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/dedup_tile/setup.tcl flow/lib/route.tcl flow/lib/overflow.tcl flow/dedup_tile/balance.tcl \
			flow/lib/keepout.tcl flow/dedup_tile/detours.tcl \
		--outputs $(PHYSICAL_TILE)/7_route.odb $(PHYSICAL_TILE)/7_route.spef \
		-- env DESIGN=dedup_tile $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/7_route.log flow/lib/route.tcl

# The ECO stage (flow/eco.mk) repairs the routed tile on its extracted wires before fill.
final-tile: eco-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/8_final.stamp \
		--inputs $(PHYSICAL_TILE)/7_eco.odb \
			$(PHYSICAL_LIB) flow/dedup_tile/setup.tcl flow/dedup_tile/finish.tcl \
		--outputs $(PHYSICAL_TILE)/8_final.odb $(PHYSICAL_TILE)/8_final.def \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TILE)/8_final.log flow/dedup_tile/finish.tcl
	python3 flow/stage.py $(PHYSICAL_TILE)/klayout.stamp \
		--inputs $(PHYSICAL_KLAYOUT_LEFS) \
		--outputs $(PHYSICAL_TILE)/klayout.lyt \
		-- python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PHYSICAL_PLATFORM)/KLayout/asap7.lyt \
			--output $(PHYSICAL_TILE)/klayout.lyt --reference-dir $(PHYSICAL_TILE) \
			--lef-files $(PHYSICAL_KLAYOUT_LEFS)
	python3 flow/stage.py $(PHYSICAL_TILE)/8_final_gds.stamp \
		--inputs $(PHYSICAL_TILE)/8_final.def $(PHYSICAL_TILE)/klayout.lyt \
		--outputs $(PHYSICAL_TILE)/8_final.gds \
		-- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dedup_tile \
			-rd in_def=$(PHYSICAL_TILE)/8_final.def -rd in_files="$(PHYSICAL_GDS)" -rd seal_file= \
			-rd out_file=$(PHYSICAL_TILE)/8_final.gds -rd tech_file=$(PHYSICAL_TILE)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py
	python3 flow/stage.py $(PHYSICAL_TILE)/8_final_image.stamp \
		--inputs $(PHYSICAL_TILE)/8_final.odb flow/lib/image.tcl \
		--outputs $(PHYSICAL_TILE)/reports/final/layout.png \
		-- env IMAGE_DB=$(PHYSICAL_TILE)/8_final.odb IMAGE_PNG=$(PHYSICAL_TILE)/reports/final/layout.png $(PHYSICAL_IMAGE)
	$(call final_timing,$(PHYSICAL_TILE),dedup_tile)

# TOP
floorplan-top: scan-top $(PHYSICAL_TILE_VIEWS)
	python3 flow/stage.py $(PHYSICAL_TOP)/3_floorplan.stamp \
		--inputs $(PHYSICAL_TOP_SCAN) $(PHYSICAL_TILE)/views constraints/dedup_top.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_top/setup.tcl flow/dedup_top/floorplan.tcl flow/dedup_top/pins.tcl \
		--outputs $(PHYSICAL_TOP)/3_floorplan.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/3_floorplan.log flow/dedup_top/floorplan.tcl

pdn-top: floorplan-top
	python3 flow/stage.py $(PHYSICAL_TOP)/4_pdn.stamp \
		--inputs $(PHYSICAL_TOP)/3_floorplan.odb $(PHYSICAL_LIB) flow/dedup_top/setup.tcl flow/dedup_top/pdn.tcl \
		--outputs $(PHYSICAL_TOP)/4_pdn.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/4_pdn.log flow/dedup_top/pdn.tcl

# The bump sites for sign-off's IR analysis follow the M9 straps. The file is committed, since
# sign-off reads it; this target writes it again after a change to the power grid.
bumps-top: pdn-top
	env ODB=$(PHYSICAL_TOP)/4_pdn.odb OUT=signoff/dedup_top.power.toml \
		$(PHYSICAL_OPENROAD) scripts/power/bump_sites.tcl

# The tile's IR analysis is fed where the top's via stacks land on its straps. The [power]
# section of the tile's sign-off configuration is written again from the top's grid.
sources-tile: pdn-top
	env ODB=$(PHYSICAL_TOP)/4_pdn.odb OUT=$(if $(filter B0,$(OUTLINE)),signoff/dedup_tile_b0.toml,signoff/dedup_tile.toml) \
		$(PHYSICAL_OPENROAD) scripts/power/tile_sources.tcl

place-top: pdn-top
	python3 flow/stage.py $(PHYSICAL_TOP)/5_place.stamp \
		--inputs $(PHYSICAL_TOP)/4_pdn.odb $(PHYSICAL_TILE)/views constraints/dedup_top.func.sdc $(PHYSICAL_LIB) \
			flow/dedup_top/setup.tcl flow/dedup_top/place.tcl flow/dedup_top/columns.tcl \
		--outputs $(PHYSICAL_TOP)/5_place.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/5_place.log flow/dedup_top/place.tcl
	python3 flow/stage.py $(PHYSICAL_TOP)/5_place_image.stamp \
		--inputs $(PHYSICAL_TOP)/5_place.odb flow/lib/image.tcl \
		--outputs $(PHYSICAL_TOP)/reports/place/layout.png \
		-- env IMAGE_DB=$(PHYSICAL_TOP)/5_place.odb IMAGE_PNG=$(PHYSICAL_TOP)/reports/place/layout.png $(PHYSICAL_IMAGE)

check-floorplan-top: place-top
	env DESIGN=dedup_top $(PHYSICAL_OPENROAD) scripts/check_floorplan.tcl

cts-top: place-top
	python3 flow/stage.py $(PHYSICAL_TOP)/6_1_cts.stamp \
		--inputs $(PHYSICAL_TOP)/5_place.odb $(PHYSICAL_TILE)/views constraints/dedup_top.func.sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/dedup_top/setup.tcl flow/dedup_top/clock.tcl flow/dedup_top/clock_chains.tcl \
		--outputs $(PHYSICAL_TOP)/6_1_cts.odb \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/6_1_cts.log flow/dedup_top/clock.tcl
	python3 flow/stage.py $(PHYSICAL_TOP)/6_cts.stamp \
		--inputs $(PHYSICAL_TOP)/6_1_cts.odb constraints/dedup_top.shift.sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/dedup_top/setup.tcl flow/lib/shift_hold.tcl \
		--outputs $(PHYSICAL_TOP)/6_cts.odb \
		-- env DESIGN=dedup_top $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/6_cts.log flow/lib/shift_hold.tcl

# The top's clock chains are set again on the global route's wires before repair, which reroutes
# only the nets that it changes (flow/dedup_top/balance.tcl, flow/lib/route.tcl). Its detailed
# route takes hours at the flow's 4 threads, so the stage runs at 14 (at 10 up to R35, whose
# iterations took 16 minutes each). The router ends with its 17th iteration: R19's route was down
# to 79 violations after its 16th, and its 17th jumped to 809 and began a run of iterations of
# about 20 minutes each, which took four more hours to reach 15. R24's route ended with 32
# violations after 1 h 53 min. What the route stage leaves goes to the ECO stage's route passes,
# which reroute only the nets round each violation. The top clocks no register later after its
# repair pass: such a step read -49.3 ps on its repair's estimate and -116.0 ps after the full
# reroute that its hold buffers need, against -91.3 ps without it (R37).
route-top: cts-top
	python3 flow/stage.py $(PHYSICAL_TOP)/7_route.stamp \
		--inputs $(PHYSICAL_TOP)/6_cts.odb $(PHYSICAL_TILE)/views constraints/dedup_top.func.sdc $(PHYSICAL_LIB) \
			flow/lib/timing.tcl flow/dedup_top/setup.tcl flow/lib/route.tcl flow/lib/overflow.tcl flow/dedup_top/balance.tcl \
			flow/dedup_top/clock_chains.tcl flow/lib/keepout.tcl flow/dedup_top/keepout.tcl \
		--outputs $(PHYSICAL_TOP)/7_route.odb $(PHYSICAL_TOP)/7_route.spef \
		-- env DESIGN=dedup_top REPAIR_PASSES=1 REPAIR_REROUTE=full DROUTE_END_ITER=17 FLOW_THREADS=14 \
			$(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/7_route.log flow/lib/route.tcl

# The tiles' cells come from the tile's own GDS, and the record macros have no layout.
final-top: eco-top final-tile
	python3 flow/stage.py $(PHYSICAL_TOP)/8_final.stamp \
		--inputs $(PHYSICAL_TOP)/7_eco.odb $(PHYSICAL_LIB) flow/dedup_top/setup.tcl flow/dedup_top/finish.tcl \
		--outputs $(PHYSICAL_TOP)/8_final.odb $(PHYSICAL_TOP)/8_final.def \
		-- $(PHYSICAL_OPENROAD) -log $(PHYSICAL_TOP)/8_final.log flow/dedup_top/finish.tcl
	python3 flow/stage.py $(PHYSICAL_TOP)/klayout.stamp \
		--inputs $(PHYSICAL_TOP_KLAYOUT_LEFS) \
		--outputs $(PHYSICAL_TOP)/klayout.lyt \
		-- python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PHYSICAL_PLATFORM)/KLayout/asap7.lyt \
			--output $(PHYSICAL_TOP)/klayout.lyt --reference-dir $(PHYSICAL_TOP) \
			--lef-files $(PHYSICAL_TOP_KLAYOUT_LEFS)
	# KLayout reads every LEF beside the DEF by default, and the scan stage's port LEF of the tile
	# there would define the tile twice.
	grep -q '<read-lef-with-def>false' $(PHYSICAL_TOP)/klayout.lyt || \
		sed -i 's#<lefdef>#<lefdef><read-lef-with-def>false</read-lef-with-def>#' $(PHYSICAL_TOP)/klayout.lyt
	grep -q '<read-lef-with-def>false' $(PHYSICAL_TOP)/klayout.lyt
	python3 flow/stage.py $(PHYSICAL_TOP)/8_final_gds.stamp \
		--inputs $(PHYSICAL_TOP)/8_final.def $(PHYSICAL_TOP)/klayout.lyt $(PHYSICAL_TILE)/8_final.gds \
		--outputs $(PHYSICAL_TOP)/8_final.gds \
		-- env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=dedup_top \
			-rd in_def=$(PHYSICAL_TOP)/8_final.def -rd in_files="$(PHYSICAL_GDS) $(PHYSICAL_TILE)/8_final.gds" -rd seal_file= \
			-rd out_file=$(PHYSICAL_TOP)/8_final.gds -rd tech_file=$(PHYSICAL_TOP)/klayout.lyt -rd layer_map= \
			-r $(FLOW_HOME)/util/def2stream.py
	python3 flow/stage.py $(PHYSICAL_TOP)/8_final_image.stamp \
		--inputs $(PHYSICAL_TOP)/8_final.odb flow/lib/image.tcl \
		--outputs $(PHYSICAL_TOP)/reports/final/layout.png \
		-- env IMAGE_DB=$(PHYSICAL_TOP)/8_final.odb IMAGE_PNG=$(PHYSICAL_TOP)/reports/final/layout.png $(PHYSICAL_IMAGE)
	$(call final_timing,$(PHYSICAL_TOP),dedup_top)
