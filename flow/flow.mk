# LAYOUT
export PNR_DIR := $(BUILD)/pnr
# A speed grade's settings (GRADE_SETTINGS, flow/grade.mk) are read after these, and their content
# joins every stage's stamp. Release 1.0 has none.
export GRADE_SETTINGS ?=
LAYOUT_SETTINGS := flow/settings.tcl $(LAYOUT_HOOKS) $(GRADE_SETTINGS)
export NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
LAYOUT_NETLIST := $(NETLIST)
LAYOUT_SDC := $(basename $(NETLIST)).sdc
SHIFT_SDC := constraints/iqc_shift.sdc
LAYOUT_LIBS := $(LIB_FILES_SLOW) $(LIB_FILES_TYP) $(LIB_FILES_FAST) $(MACRO_LIB_FILES) $(SC_LEF_FILES) $(MACRO_LEF_FILES)

LAYOUT_VIEWER ?= openroad -no_splash -exit
PYTHON_EXE ?= python3

.PHONY: floorplan place cts groute route final gds eco layout-check layout-picture final-picture readme-picture floorplan-picture

floorplan: $(PNR_DIR)/grid.odb
place: $(PNR_DIR)/placed.odb
cts: $(PNR_DIR)/cts.odb
groute: $(PNR_DIR)/grouted.odb
route: $(PNR_DIR)/routed.odb
final: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

# Each stage reads the database of the one before and writes its own, with a DEF beside it.
# It is redone when the content of its inputs, script or settings changes, as its stamp
# records. Arguments: stage, script, database before it, other inputs.
define layout_stage
$(PNR_DIR)/$(1).sha256: $(3) $(4) flow/$(2).tcl $(LAYOUT_SETTINGS) FORCE
	$$(call stamp,$$(LAYOUT_LIBS))

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).sha256
	@mkdir -p $(PNR_DIR)
	$(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,macros,macros,$(PNR_DIR)/floorplan.odb))
$(eval $(call layout_stage,pins,pins,$(PNR_DIR)/macros.odb))
$(eval $(call layout_stage,grid,grid,$(PNR_DIR)/pins.odb))
$(eval $(call layout_stage,scan,scan_swap,$(PNR_DIR)/grid.odb))
$(eval $(call layout_stage,global,global_place,$(PNR_DIR)/scan.odb,$(LAYOUT_SDC)))
$(eval $(call layout_stage,stitched,scan_stitch,$(PNR_DIR)/global.odb,$(LAYOUT_SDC)))
$(eval $(call layout_stage,placed,place,$(PNR_DIR)/stitched.odb,$(LAYOUT_SDC)))
$(eval $(call layout_stage,cts,cts,$(PNR_DIR)/placed.odb,$(LAYOUT_SDC) $(SHIFT_SDC)))
$(eval $(call layout_stage,grouted,global_route,$(PNR_DIR)/cts.odb,$(LAYOUT_SDC) $(SHIFT_SDC)))
$(eval $(call layout_stage,routed,route,$(PNR_DIR)/grouted.odb,$(LAYOUT_SDC) $(SHIFT_SDC)))

# The routed wires are extracted outside the router, as sign-off extracts them, for the hold
# repair that follows routing.
$(PNR_DIR)/routed_spef.sha256: $(PNR_DIR)/routed.odb flow/extract.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES))

$(PNR_DIR)/routed.spef: $(PNR_DIR)/routed_spef.sha256
	$(LAYOUT_VIEWER) flow/extract.tcl > $(PNR_DIR)/extract.log 2>&1 || { tail -n 30 $(PNR_DIR)/extract.log; exit 1; }

$(eval $(call layout_stage,repaired,hold_repair,$(PNR_DIR)/routed.odb,$(PNR_DIR)/routed.spef $(LAYOUT_SDC) $(SHIFT_SDC)))
$(eval $(call layout_stage,final,final,$(PNR_DIR)/repaired.odb,$(LAYOUT_SDC) $(SHIFT_SDC)))

# GDS
# The cells' layouts are merged into the final DEF. The macros have no layout of their own
# and stay empty.
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

$(PNR_DIR)/final.gds.sha256: $(PNR_DIR)/final.def flow/gds.py $(GDS_TECH) $(GDS_CELLS) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) $(GDS_ALLOW_EMPTY))

$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.gds.sha256
	$(PYTHON_EXE) flow/gds.py --def $(PNR_DIR)/final.def --tech $(GDS_TECH) \
	  --lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --cells $(GDS_CELLS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(DESIGN_TOP) --out $@ > $(PNR_DIR)/gds.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Every view is written from the final database, and each mode and corner of the timing models
# in a session of its own. A view names in its header the SHA-256 of the final DEF and of its
# mode's constraints, which decide its content, so that a change elsewhere in the tree (the
# testbench, say) leaves it as it is.
VIEWS_DIR := $(BUILD)/views
view_hash = $$(sha256sum < $(1) | cut -d ' ' -f 1)
VIEW_HASHES = VIEW_LAYOUT_SHA256=$(call view_hash,$(PNR_DIR)/final.def) \
  VIEW_FUNC_SDC_SHA256=$(call view_hash,$(LAYOUT_SDC)) VIEW_SHIFT_SDC_SHA256=$(call view_hash,$(SHIFT_SDC))
MODEL_VIEWS := func_SS func_TT func_FF shift_SS shift_FF
COMMITTED_VIEWS := $(DESIGN_TOP).lef $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc \
  $(foreach view,$(MODEL_VIEWS),$(DESIGN_TOP)_$(view).lib)
# The resets and scan ports are written with ideal clocks (flow/views.tcl), at the slew of the
# registers that end or start their worst paths (endpoint) or at each clock's mean leaf slew
# (mean). With the mean, iqc's func model at SS gave scan_out[15] 4.9 ps less setup margin than
# the database; with the endpoint slews every func arc lies within 1.4 ps (run 042).
MODEL_BOUND_SLEW ?= endpoint
BUILT_VIEWS := $(DESIGN_TOP).v $(foreach corner,SS TT FF,$(DESIGN_TOP)_$(corner).spef)

define write_view
@mkdir -p $(VIEWS_DIR)/work
VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) MODEL_BOUND_SLEW=$(MODEL_BOUND_SLEW) $(VIEW_HASHES) $(PNR) flow/views.tcl > $(VIEWS_DIR)/work/$(1).log 2>&1 \
  || { tail -n 30 $(VIEWS_DIR)/work/$(1).log; exit 1; }
endef

.PHONY: views update-views
views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS) $(BUILT_VIEWS)) $(VIEWS_DIR)/$(DESIGN_TOP).sha256

$(VIEWS_DIR)/inputs.sha256: $(PNR_DIR)/final.odb $(PNR_DIR)/final.def flow/views.tcl $(LAYOUT_SETTINGS) $(LAYOUT_SDC) $(SHIFT_SDC) FORCE
	$(call stamp,$(LAYOUT_LIBS) MODEL_BOUND_SLEW=$(MODEL_BOUND_SLEW))

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v &: $(VIEWS_DIR)/inputs.sha256
	$(call write_view,abstract)

$(VIEWS_DIR)/$(DESIGN_TOP)_func.sdc $(VIEWS_DIR)/$(DESIGN_TOP)_shift.sdc &: $(VIEWS_DIR)/inputs.sha256
	$(call write_view,constraints)

# The final wires are extracted outside the router, as sign-off extracts them, so that the
# parasitics and the timing models are those that sign-off times. ASAP7 has one set of rules,
# so every corner's SPEF is the same file. Its date is taken out, so that a rebuild gives the
# same hashes.
$(PNR_DIR)/final_spef.sha256: $(PNR_DIR)/final.def flow/extract.tcl $(LAYOUT_SETTINGS) FORCE
	$(call stamp,$(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES))

$(PNR_DIR)/final.spef: $(PNR_DIR)/final_spef.sha256
	EXTRACT_STAGE=final $(LAYOUT_VIEWER) flow/extract.tcl > $(PNR_DIR)/extract_final.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/extract_final.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(PNR_DIR)/final.spef
	@mkdir -p $(@D)
	sed '/^\*DATE /s/.*/*DATE ""/' $< > $@

$(VIEWS_DIR)/$(DESIGN_TOP)_func_%.lib: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef
	$(call write_view,func_$*)

$(VIEWS_DIR)/$(DESIGN_TOP)_shift_%.lib: $(VIEWS_DIR)/inputs.sha256 $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef
	$(call write_view,shift_$*)

# The routed netlist, GDS and parasitics are never committed. The release notes give their hashes.
$(VIEWS_DIR)/$(DESIGN_TOP).sha256: $(addprefix $(VIEWS_DIR)/,$(BUILT_VIEWS)) $(PNR_DIR)/final.gds
	sha256sum $^ > $@

# The committed copies in views/ are renewed from the build folder, and sign-off compares the
# two ([[rebuilt]]).
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	mkdir -p views
	cp $^ views/

# ECO
# Run only when sign-off leaves misses on the final database. It reads sign-off's parasitics
# from ECO_SPEF_DIR and writes final.odb, final.def and final.v again.
ECO_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN_TOP)/parasitics

eco: $(PNR_DIR)/final.odb
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(PNR) flow/eco.tcl > $(PNR_DIR)/eco.log 2>&1 || { tail -n 30 $(PNR_DIR)/eco.log; exit 1; }

# CHECKS
layout-check: $(PNR_DIR)/placed.odb scripts/check_floorplan.tcl
	$(PNR) scripts/check_floorplan.tcl | tee $(PNR_DIR)/check_floorplan.log

# PICTURES
layout-picture: $(PNR_DIR)/placed.png
final-picture: $(PNR_DIR)/final.png

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/$*_picture.log 2>&1

# The README's picture, for a floorplan review: cells shaded by unit, macros and pins named,
# the top supply straps light, and no signal wiring. It names the commit it was drawn at.
PICTURE_TITLE ?= iqc at $(shell git log -1 --format=%h)
FLOORPLAN_PICTURE ?= doc/floorplan.png
floorplan-picture: $(PNR_DIR)/final.def flow/floorplan_shapes.tcl flow/floorplan_picture.py
	SHAPES_FILE=$(abspath $(PNR_DIR)/final_shapes.txt) PICTURE_STAGE=final $(LAYOUT_VIEWER) flow/floorplan_shapes.tcl \
	  > $(PNR_DIR)/floorplan_shapes.log 2>&1 || { tail -n 20 $(PNR_DIR)/floorplan_shapes.log; exit 1; }
	$(PYTHON_EXE) flow/floorplan_picture.py --shapes $(PNR_DIR)/final_shapes.txt --out $(FLOORPLAN_PICTURE) \
	  --title "$(PICTURE_TITLE)"

# A picture of the routed block, at a resolution that keeps the file small
readme-picture: $(PNR_DIR)/final.def flow/picture.tcl
	PICTURE_STAGE=final PICTURE_RESOLUTION=0.3 PICTURE_FILE=$(abspath doc/layout.png) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/readme_picture.log 2>&1
