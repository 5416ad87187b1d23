# -----------------------------------------------------------------------------
# backend.mk
# Partition clock tree, routing, GDS, sign-off and final views
# -----------------------------------------------------------------------------

# The later stages read backend_config.mk, which includes config.mk, and
# write to the same ORFS work folder.
PART_BACKEND_CONFIG = $(PROJECT_ROOT)/flow/rast_part/backend_config.mk
PART_BACKEND_ORFS   = $(ORFS) DESIGN_CONFIG=$(PART_BACKEND_CONFIG)

PART_CTS_HASH    := $(call stage_hash,$(PART_PLACE_HASH),flow/rast_part/backend_config.mk \
                       flow/rast_part/root_gate.tcl flow/common/post_cts.tcl)
PART_GROUTE_HASH := $(call stage_hash,$(PART_CTS_HASH),flow/rast_part/global_route.tcl)
PART_ROUTE_HASH  := $(call stage_hash,$(PART_GROUTE_HASH),)
PART_FINAL_HASH  := $(call stage_hash,$(PART_ROUTE_HASH),)

PART_CTS_STAMP    = $(PART_STAMPS)/5-cts-$(PART_CTS_HASH)
PART_GROUTE_STAMP = $(PART_STAMPS)/6-groute-$(PART_GROUTE_HASH)
PART_ROUTE_STAMP  = $(PART_STAMPS)/7-route-$(PART_ROUTE_HASH)
PART_FINAL_STAMP  = $(PART_STAMPS)/8-final-$(PART_FINAL_HASH)

PART_FINAL_ODB    = $(PART_RESULTS)/6_final.odb

.PHONY: part-cts part-groute part-route part-final part-signoff

part-cts: $(PART_CTS_STAMP)
part-groute: $(PART_GROUTE_STAMP)
part-route: $(PART_ROUTE_STAMP)
part-final: $(PART_FINAL_STAMP)

# ===== Clock tree =============================================================

$(PART_CTS_STAMP): | $(PART_PLACE_STAMP)
	rm -f $(PART_STAMPS)/[5-8]-*
	$(PART_BACKEND_ORFS) clean_cts
	$(PART_BACKEND_ORFS) do-4_1_cts do-4_cts
	$(call stage_digest,$(PART_RESULTS)/4_cts.odb)

# ===== Routing ================================================================

$(PART_GROUTE_STAMP): | $(PART_CTS_STAMP)
	rm -f $(PART_STAMPS)/[6-8]-*
	$(PART_BACKEND_ORFS) clean_route
	$(PART_BACKEND_ORFS) do-5_1_grt
	$(call stage_digest,$(PART_RESULTS)/5_1_grt.odb)

# Detailed routing with the antenna repair after it
$(PART_ROUTE_STAMP): | $(PART_GROUTE_STAMP)
	rm -f $(PART_STAMPS)/[7-8]-*
	$(PART_BACKEND_ORFS) do-5_2_route
	$(call stage_digest,$(PART_RESULTS)/5_2_route.odb)

# ===== Fill, final report and GDS =============================================

$(PART_FINAL_STAMP): | $(PART_ROUTE_STAMP)
	rm -f $(PART_STAMPS)/8-*
	$(PART_BACKEND_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(PART_BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(PART_BACKEND_ORFS) do-gds
	CELLS_ODB=$(PART_FINAL_ODB) openroad -no_init -no_splash -exit flow/common/cell_count.tcl \
	    2>&1 | tee $(PART_WORK)/final_cells.txt
	$(call stage_digest,$(PART_FINAL_ODB))

# ===== Sign-off ===============================================================

part-signoff: $(PART_FINAL_STAMP)
	signoff run signoff/rast_part.toml --out $(PART_WORK)/signoff_full
