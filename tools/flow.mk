# ============================================================
# flow.mk : slice views of further corners, layout checks, pictures
# ============================================================

VIEWER := openroad

# ------------------------------------------------------------
# Slice views
# ------------------------------------------------------------

# The abstract stage writes the LEF and the slow timing view. The
# typical and fast views take a session each, because a session with
# several corners gives the fast view the slow clock-to-output.
$(BUILD)/gdec_slice/views.done: $(BUILD)/gdec_slice/abstract.done
	for corner in typical fast; do \
	  VIEW_CORNER=$$corner $(call RUN_STAGE,flow/slice_abstract.tcl,$(BUILD)/gdec_slice/abstract_$$corner.log) \
	    > /dev/null || { tail -20 $(BUILD)/gdec_slice/abstract_$$corner.log; exit 1; }; \
	done
	touch $@

.PHONY: views-slice
views-slice: $(BUILD)/gdec_slice/views.done

# ------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-slice check-floorplan-top
check-floorplan: check-floorplan-slice check-floorplan-top
check-floorplan-slice:
	python3 scripts/check_floorplan.py gdec_slice
check-floorplan-top:
	python3 scripts/check_floorplan.py gdec

# ------------------------------------------------------------
# Pictures of the placed levels
# ------------------------------------------------------------

.PHONY: layout-images
layout-images:
	IMAGE_DEF=$(BUILD)/gdec_slice/2_place.def IMAGE_LEFS= IMAGE_PNG=doc/images/gdec_slice_placed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/gdec/2_place.def IMAGE_LEFS=$(BUILD)/gdec_slice/gdec_slice.lef \
	  IMAGE_PNG=doc/images/gdec_placed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
