# CELL VIEWS
# The sign-off's cell views of each corner: the flow's standard-cell Liberty (revision 0.1.3) and the kit's
# memory views, whose fast corner is at -55 C. Every own timing, slew, tree and power check and every
# hand-off view reads these, so that their figures compare with the sign-off's.
SIGNOFF_CELL_LIB := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib
SIGNOFF_SRAM_LIB := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SIGNOFF_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
signoff_libs = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_$(1).lib \
    $(foreach sram,$(SIGNOFF_SRAMS),$(SIGNOFF_SRAM_LIB)/$(sram)_$(subst m40C,m55C,$(1)).lib)

# The kit's own standard-cell views (revision 0.1.4) with the same memory views. Only the margin report
# reads them.
KIT_CELL_LIB := $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
kit_libs = $(patsubst $(SIGNOFF_CELL_LIB)/%,$(KIT_CELL_LIB)/%,$(call signoff_libs,$(1)))
