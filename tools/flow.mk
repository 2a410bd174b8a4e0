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
# Pictures of the placed and routed levels
# ------------------------------------------------------------

.PHONY: layout-images
layout-images:
	IMAGE_DEF=$(BUILD)/gdec_slice/2_place.def IMAGE_LEFS= IMAGE_PNG=doc/images/gdec_slice_placed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD)/gdec/2_place.def IMAGE_LEFS=$(BUILD)/gdec_slice/gdec_slice.lef \
	  IMAGE_PNG=doc/images/gdec_placed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl

.PHONY: routed-images
routed-images: $(BUILD)/gdec_slice/route.done $(BUILD)/gdec/route.done
	IMAGE_VIEW=routing IMAGE_DEF=$(BUILD)/gdec_slice/5_route.def IMAGE_LEFS= \
	  IMAGE_PNG=doc/images/gdec_slice_routed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	IMAGE_VIEW=routing IMAGE_DEF=$(BUILD)/gdec/5_route.def IMAGE_LEFS=$(BUILD)/gdec_slice/gdec_slice.lef \
	  IMAGE_PNG=doc/images/gdec_routed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	ls -l doc/images/gdec_slice_routed.png doc/images/gdec_routed.png

# ------------------------------------------------------------
# Routed slice views
# ------------------------------------------------------------

# The routed slice's LEF and timing models replace those of the
# placement, one corner a session. The stamp keeps the views' sums, so
# the top's floorplan redoes its work when they change.
ROUTED_VIEWS := $(addprefix $(BUILD)/gdec_slice/,gdec_slice.lef \
                $(foreach corner,slow typical fast,gdec_slice_$(corner).lib clock_latency_$(corner).txt))

$(BUILD)/gdec_slice/route_views.done: $(BUILD)/gdec_slice/route.done flow/slice_route_views.tcl
	for corner in slow typical fast; do \
	  VIEW_CORNER=$$corner $(call RUN_STAGE,flow/slice_route_views.tcl,$(BUILD)/gdec_slice/route_views_$$corner.log) \
	    > /dev/null || { tail -20 $(BUILD)/gdec_slice/route_views_$$corner.log; exit 1; }; \
	done
	sha1sum $(ROUTED_VIEWS) > $@

.PHONY: route-views-slice
route-views-slice: $(BUILD)/gdec_slice/route_views.done

# ------------------------------------------------------------
# GDS
# ------------------------------------------------------------

PLATFORM     := $(FLOW_HOME)/platforms/asap7
CELL_LEFS    := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MEMORY_LEFS  := $(PLATFORM)/lef/fakeregfile_64x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
CELL_GDS     := $(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_MERGE    := python3 flow/gds_merge.py --tech $(PLATFORM)/KLayout/asap7.lyt

# The kit's register files have no layout: they stay as their LEF
# abstracts in the slice's GDS.
$(BUILD)/gdec_slice/final.gds: $(BUILD)/gdec_slice/route.done flow/gds_merge.py
	$(GDS_MERGE) --def $(BUILD)/gdec_slice/5_route.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(BUILD)/gdec_slice/gds.log
	tail -1 $(BUILD)/gdec_slice/gds.log

$(BUILD)/gdec/final.gds: $(BUILD)/gdec/route.done $(BUILD)/gdec_slice/final.gds flow/gds_merge.py
	$(GDS_MERGE) --def $(BUILD)/gdec/5_route.def \
	  $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS) $(BUILD)/gdec_slice/gdec_slice.lef) \
	  $(addprefix --gds ,$(CELL_GDS) $(BUILD)/gdec_slice/final.gds) \
	  --allow-empty 'fakeregfile_.*' --out $@ > $(BUILD)/gdec/gds.log
	tail -1 $(BUILD)/gdec/gds.log

.PHONY: gds-slice gds-top
gds-slice: $(BUILD)/gdec_slice/final.gds
gds-top: $(BUILD)/gdec/final.gds

# ------------------------------------------------------------
# Clock report
# ------------------------------------------------------------

# Insertion, skew, tap arrivals and register file advance against the
# specification's limits, on the routed levels at both corners
.PHONY: clock-report clock-report-slice clock-report-top
clock-report: clock-report-slice clock-report-top
clock-report-slice:
	CLOCK_LEVEL=gdec_slice $(call RUN_STAGE,scripts/report_clock.tcl,$(BUILD)/gdec_slice/clock_report.log) \
	  | grep -A200 '^figure'
clock-report-top:
	CLOCK_LEVEL=gdec $(call RUN_STAGE,scripts/report_clock.tcl,$(BUILD)/gdec/clock_report.log) \
	  | grep -A200 '^figure'

# ------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------

# The top with its four slices linked from the routed netlists and
# parasitics, at SS and FF. A run that ends without a verdict fails.
FLAT_REPORT ?= $(BUILD)/gdec/flat_timing.rpt
FLAT_LOG    ?= $(BUILD)/gdec/flat_timing.log

.PHONY: flat-timing
flat-timing:
	rm -f $(FLAT_REPORT)
	FLAT_REPORT=$(FLAT_REPORT) $(call RUN_STAGE,scripts/flat_timing.tcl,$(FLAT_LOG)) > /dev/null || true
	tail -1 $(FLAT_REPORT) 2>/dev/null | grep -q '^FLAT TIMING' \
	  || echo 'FLAT TIMING FAIL: the run ended without a verdict, see $(FLAT_LOG)' >> $(FLAT_REPORT)
	cat $(FLAT_REPORT)
	tail -1 $(FLAT_REPORT) | grep -qx 'FLAT TIMING PASS'
