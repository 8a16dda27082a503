# ECO ON THE ROUTED DATABASE

.PHONY: eco-tile eco-top

# The tile's route passes end after 40 iterations each; A0's first took 34 to reach no violation
# (R18). Where a pass leaves violations, the next reroutes the nets round them, and what the last
# pass leaves stays in the layout for sign-off's routing checks, listed in reports/eco/
# route_misses.rpt (flow/lib/eco.tcl).
# B0's first pass routes every signal net again on its guides (ECO_ROUTE_PLAN=guides), since its
# windows passes kept three violations at a way macro's corner (R35). A full reroute of the
# repaired placement on a new global route (ECO_ROUTE_PLAN=all) is not used (R23).
ECO_TILE_ROUTE_PLAN = $(if $(filter B0,$(OUTLINE)),guides,windows)
eco-tile: route-tile
	python3 flow/stage.py $(PHYSICAL_TILE)/7_eco.stamp \
		--inputs $(PHYSICAL_TILE)/7_route.odb $(PHYSICAL_TILE)/7_route.spef constraints/dedup_tile.func.sdc \
			$(PHYSICAL_LIB) flow/lib/timing.tcl flow/dedup_tile/setup.tcl flow/lib/eco.tcl flow/lib/overflow.tcl \
			flow/lib/keepout.tcl flow/lib/eco_sessions.sh \
		--outputs $(PHYSICAL_TILE)/7_eco.odb $(PHYSICAL_TILE)/7_eco.spef \
		-- flow/lib/eco_sessions.sh $(PHYSICAL_TILE) env DESIGN=dedup_tile ECO_ROUTE_PLAN=$(ECO_TILE_ROUTE_PLAN) ECO_DROUTE_END_ITER=40 $(PHYSICAL_OPENROAD)

# The top takes every move, as the tile does: swaps alone left its 732 slew pins (R28), and on
# R24's extracted wires the slew sizing and buffering took setup from -228.4 to -110.4 ps before
# timing repair (-70.6 ps, resizer figure). Its router runs at 10 threads, as in the route stage,
# and its route passes keep other wires in place and end after 20 iterations each.
eco-top: route-top
	python3 flow/stage.py $(PHYSICAL_TOP)/7_eco.stamp \
		--inputs $(PHYSICAL_TOP)/7_route.odb $(PHYSICAL_TOP)/7_route.spef $(PHYSICAL_TILE)/views \
			constraints/dedup_top.func.sdc $(PHYSICAL_LIB) flow/lib/timing.tcl flow/dedup_top/setup.tcl \
			flow/lib/eco.tcl flow/lib/overflow.tcl flow/lib/keepout.tcl flow/dedup_top/keepout.tcl flow/lib/eco_sessions.sh \
		--outputs $(PHYSICAL_TOP)/7_eco.odb $(PHYSICAL_TOP)/7_eco.spef \
		-- flow/lib/eco_sessions.sh $(PHYSICAL_TOP) env DESIGN=dedup_top ECO_MOVES=all ECO_DROUTE_END_ITER=20 FLOW_THREADS=10 $(PHYSICAL_OPENROAD)
