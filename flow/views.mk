# HAND-OFF VIEWS

VIEWS_BUILD ?= build/views
VIEWS_A0_BUILD ?= build
VIEWS_B0_BUILD ?= build/b0
VIEWS_THREADS ?= 2
VIEWS_OPENROAD = openroad -threads $(VIEWS_THREADS) -exit -no_init
VIEWS_LIB = flow/lib/setup.tcl flow/lib/checks.tcl flow/lib/pins.tcl flow/lib/reports.tcl \
	flow/lib/timing.tcl flow/lib/views.tcl
VIEWS_CORNERS = ss tt ff

# The A0 layouts come from the flow's own targets. B0's are built by its floorplan in its own
# folder, and a missing B0 database stops its views.
VIEWS_A0_TILE_LAYOUT ?= final-tile
VIEWS_A0_TOP_LAYOUT ?= final-top

views_dir = $(VIEWS_BUILD)/$(subst A0,a0,$(subst B0,b0,$(1)))/$(2)
views_level = $(VIEWS_$(1)_BUILD)/$(2)

# Arguments: revision, level, corner. The tile's models, mean arrivals and abstract stay in the
# level's own views folder, where the top's flow reads them. The slow session also writes the
# netlists, and it is the top's only one.
define views_corner
python3 flow/stage.py $(call views_level,$(1),$(2))/views_$(3).stamp \
		--inputs $(call views_level,$(1),$(2))/8_final.odb $(call views_level,$(1),$(2))/8_final.spef \
			constraints/$(2).func.sdc $(VIEWS_LIB) flow/$(2)/setup.tcl \
			$(if $(filter dedup_top,$(2)),$(call views_level,$(1),dedup_tile)/views/dedup_tile_$(3).lib) \
		--outputs $(if $(filter dedup_tile,$(2)),$(call views_level,$(1),$(2))/views/$(2)_$(3).lib \
				$(call views_level,$(1),$(2))/views/$(2)_$(3).arrival) \
			$(if $(filter dedup_tile-ss,$(2)-$(3)),$(call views_level,$(1),$(2))/views/$(2).lef) \
			$(if $(filter ss,$(3)),$(call views_dir,$(1),$(2))/$(2).v $(call views_dir,$(1),$(2))/$(2).physical.v) \
		-- env DESIGN=$(2) CORNER=$(3) BUILD_DIR=$(call views_level,$(1),$(2)) VIEWS_DIR=$(call views_dir,$(1),$(2)) \
			TILE_VIEWS=$(call views_level,$(1),dedup_tile)/views \
			$(VIEWS_OPENROAD) -log $(call views_level,$(1),$(2))/views_$(3).log flow/lib/views.tcl
endef

# Arguments: revision, level, mode
define views_mode
python3 flow/stage.py $(call views_level,$(1),$(2))/views_$(3).stamp \
		--inputs $(call views_level,$(1),$(2))/8_final.odb $(call views_level,$(1),$(2))/8_final.spef \
			constraints/$(2).$(3).sdc $(VIEWS_LIB) flow/$(2)/setup.tcl \
			$(if $(filter dedup_top,$(2)),$(call views_level,$(1),dedup_tile)/views/dedup_tile_ss.lib) \
		--outputs $(call views_dir,$(1),$(2))/$(2).$(3).sdc \
		-- env DESIGN=$(2) MODE=$(3) BUILD_DIR=$(call views_level,$(1),$(2)) VIEWS_DIR=$(call views_dir,$(1),$(2)) \
			TILE_VIEWS=$(call views_level,$(1),dedup_tile)/views \
			$(VIEWS_OPENROAD) -log $(call views_level,$(1),$(2))/views_$(3).log flow/lib/views.tcl
endef

# Arguments: revision, level. The kit's extraction rules hold one RC corner, so the flow's one
# extraction serves as every corner's SPEF.
define views_copies
	cp $(call views_level,$(1),$(2))/8_final.gds $(call views_dir,$(1),$(2))/$(2).gds
	$(foreach corner,$(VIEWS_CORNERS),cp $(call views_level,$(1),$(2))/8_final.spef \
		$(call views_dir,$(1),$(2))/$(2)_$(corner).spef
	)
endef

# Arguments: revision
define views_handoff
	$(call views_mode,$(1),dedup_tile,func)
	$(call views_mode,$(1),dedup_tile,shift)
	$(call views_copies,$(1),dedup_tile)
	cp $(call views_level,$(1),dedup_tile)/views/dedup_tile.lef \
		$(foreach corner,$(VIEWS_CORNERS),$(call views_level,$(1),dedup_tile)/views/dedup_tile_$(corner).lib) \
		$(call views_dir,$(1),dedup_tile)
	$(call views_corner,$(1),dedup_top,ss)
	$(call views_mode,$(1),dedup_top,func)
	$(call views_mode,$(1),dedup_top,shift)
	$(call views_copies,$(1),dedup_top)
endef

.PHONY: views views-a0 views-b0 views-tile views-tile-b0

views: views-a0 views-b0

# Each corner's timing model is written in a session of its own.
views-tile: $(VIEWS_A0_TILE_LAYOUT)
	$(call views_corner,A0,dedup_tile,ss)
	$(call views_corner,A0,dedup_tile,tt)
	$(call views_corner,A0,dedup_tile,ff)

views-tile-b0:
	$(call views_corner,B0,dedup_tile,ss)
	$(call views_corner,B0,dedup_tile,tt)
	$(call views_corner,B0,dedup_tile,ff)

views-a0: views-tile $(VIEWS_A0_TOP_LAYOUT)
	$(call views_handoff,A0)

views-b0: views-tile-b0
	$(call views_handoff,B0)
