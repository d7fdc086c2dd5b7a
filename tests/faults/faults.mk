# FAULTS
# Each target damages one input of an own check, in place in the build folder, so run them
# only in a throw-away copy of the project and its build. They are read after the Makefile:
# make -f Makefile -f tests/faults/faults.mk fault-pin-edge
FAULT_SCRIPTS := tests/faults
DAMAGE_FAULTS := fault-pin-edge fault-chain-cut fault-chain-swap fault-leaf-delay fault-hold-cells \
	fault-slvt-swap fault-die-grow

.PHONY: $(DAMAGE_FAULTS)

# Arguments: script, database read, database written, DEF written
define damage
	FAULT_DB_IN=$(2) FAULT_DB_OUT=$(3) FAULT_DEF_OUT=$(4) CHAIN_RECORD=$(CHAIN_RECORD) \
		$(PNR) $(FAULT_SCRIPTS)/$(1).tcl
endef

# PLACED LAYOUT, FOR THE FLOORPLAN AND SCAN CHECK
fault-pin-edge:
	$(call damage,pin_edge,$(PNR_DIR)/placed.odb,$(PNR_DIR)/placed.odb,$(PNR_DIR)/placed.def)

fault-chain-cut:
	$(call damage,chain_cut,$(PNR_DIR)/placed.odb,$(PNR_DIR)/placed.odb,$(PNR_DIR)/placed.def)

# FINAL LAYOUT
fault-chain-swap:
	$(call damage,chain_swap,$(CHECK_DB),$(CHECK_DB),)

fault-leaf-delay:
	$(call damage,leaf_delay,$(CHECK_DB),$(CHECK_DB),)

fault-hold-cells:
	$(call damage,hold_cells,$(CHECK_DB),$(CHECK_DB),)

fault-slvt-swap:
	$(call damage,slvt_swap,$(CHECK_DB),,$(CHECK_DEF))

fault-die-grow:
	$(call damage,die_grow,$(CHECK_DB),$(CHECK_DB),)
