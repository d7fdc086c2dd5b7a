# LAYOUT
export PNR_DIR := $(BUILD)/pnr
LAYOUT_SETTINGS := flow/settings.tcl
export NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
LAYOUT_NETLIST := $(NETLIST)

.PHONY: floorplan place layout-check layout-picture

floorplan: $(PNR_DIR)/grid.odb
place: $(PNR_DIR)/placed.odb

# Each stage reads the database of the one before and writes its own, with a DEF beside it.
define layout_stage
$(PNR_DIR)/$(1).odb: $(3) flow/$(2).tcl $(LAYOUT_SETTINGS)
	@mkdir -p $(PNR_DIR)
	$(PNR) flow/$(2).tcl > $(PNR_DIR)/$(1).log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,floorplan,$(LAYOUT_NETLIST)))
$(eval $(call layout_stage,macros,macros,$(PNR_DIR)/floorplan.odb))
$(eval $(call layout_stage,pins,pins,$(PNR_DIR)/macros.odb))
$(eval $(call layout_stage,grid,grid,$(PNR_DIR)/pins.odb))
$(eval $(call layout_stage,scan,scan_swap,$(PNR_DIR)/grid.odb))
$(eval $(call layout_stage,global,global_place,$(PNR_DIR)/scan.odb))
$(eval $(call layout_stage,stitched,scan_stitch,$(PNR_DIR)/global.odb))
$(eval $(call layout_stage,placed,place,$(PNR_DIR)/stitched.odb))

# CHECKS
layout-check: $(PNR_DIR)/placed.odb scripts/check_floorplan.tcl
	$(PNR) scripts/check_floorplan.tcl | tee $(PNR_DIR)/check_floorplan.log

# PICTURE
layout-picture: $(PNR_DIR)/placed.png

$(PNR_DIR)/placed.png: $(PNR_DIR)/placed.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1
