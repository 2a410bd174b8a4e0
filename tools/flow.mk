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

.PHONY: routed-images-gdec4
routed-images-gdec4: $(BUILD)/gdec4_slice/route.done $(BUILD)/gdec4/route.done
	IMAGE_VIEW=routing IMAGE_DEF=$(BUILD)/gdec4_slice/5_route.def IMAGE_LEFS= \
	  IMAGE_PNG=doc/images/gdec4_slice_routed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	IMAGE_VIEW=routing IMAGE_DEF=$(BUILD)/gdec4/5_route.def IMAGE_LEFS=$(BUILD)/gdec4_slice/gdec4_slice.lef \
	  IMAGE_PNG=doc/images/gdec4_routed.png \
	  QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit scripts/layout_image.tcl
	ls -l doc/images/gdec4_slice_routed.png doc/images/gdec4_routed.png

# ------------------------------------------------------------
# Routed slice views
# ------------------------------------------------------------

# The routed slice's LEF and timing models replace those of the
# placement, one corner a session. The stamp keeps the views' sums, so
# the top's floorplan redoes its work when they change.
# $(1) slice level
define routed_slice_views
$(BUILD)/$(1)/route_views.done: $(BUILD)/$(1)/route.done flow/slice_route_views.tcl
	for corner in slow typical fast; do \
	  $(LEVEL_ENV_$(1)) VIEW_CORNER=$$$$corner $$(call RUN_STAGE,flow/slice_route_views.tcl,$(BUILD)/$(1)/route_views_$$$$corner.log) \
	    > /dev/null || { tail -20 $(BUILD)/$(1)/route_views_$$$$corner.log; exit 1; }; \
	done
	sha1sum $(addprefix $(BUILD)/$(1)/,$(1).lef $(foreach corner,slow typical fast,$(1)_$(corner).lib clock_latency_$(corner).txt)) > $$@
endef

$(eval $(call routed_slice_views,gdec_slice))
$(eval $(call routed_slice_views,gdec4_slice))

.PHONY: route-views-slice route-views-gdec4-slice
route-views-slice: $(BUILD)/gdec_slice/route_views.done
route-views-gdec4-slice: $(BUILD)/gdec4_slice/route_views.done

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
# abstracts in the slice's GDS. $(1) slice level, $(2) top level
define level_gds
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/route.done flow/gds_merge.py
	$$(GDS_MERGE) --def $(BUILD)/$(1)/5_route.def \
	  $$(addprefix --lef ,$$(CELL_LEFS) $$(MEMORY_LEFS)) $$(addprefix --gds ,$$(CELL_GDS)) \
	  --allow-empty 'fakeregfile_.*' --out $$@ > $(BUILD)/$(1)/gds.log
	tail -1 $(BUILD)/$(1)/gds.log

$(BUILD)/$(2)/final.gds: $(BUILD)/$(2)/route.done $(BUILD)/$(1)/final.gds flow/gds_merge.py
	$$(GDS_MERGE) --def $(BUILD)/$(2)/5_route.def \
	  $$(addprefix --lef ,$$(CELL_LEFS) $$(MEMORY_LEFS) $(BUILD)/$(1)/$(1).lef) \
	  $$(addprefix --gds ,$$(CELL_GDS) $(BUILD)/$(1)/final.gds) \
	  --allow-empty 'fakeregfile_.*' --out $$@ > $(BUILD)/$(2)/gds.log
	tail -1 $(BUILD)/$(2)/gds.log
endef

$(eval $(call level_gds,gdec_slice,gdec))
$(eval $(call level_gds,gdec4_slice,gdec4))

.PHONY: gds-slice gds-top gds-gdec4-slice gds-gdec4-top
gds-slice: $(BUILD)/gdec_slice/final.gds
gds-top: $(BUILD)/gdec/final.gds
gds-gdec4-slice: $(BUILD)/gdec4_slice/final.gds
gds-gdec4-top: $(BUILD)/gdec4/final.gds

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
# parasitics, one session a mode, each at SS and FF, then the worst path
# across each slice boundary in both modes. A mode or corner that ends
# without a verdict fails, as does a boundary report that is missing.
FLAT_MODES   := func shift
FLAT_CORNERS := SS FF

# FLAT_LEVEL names the top level that is timed, gdec or gdec_eco1.
# A fault put into a copy of the top's parasitics, as NET:OHMS added at
# the net's driver, shows that the reports fail on a slowed boundary net.
# Its reports go to a folder of their own.
FLAT_LEVEL      ?= gdec
FLAT_SPEF_FAULT ?=
FLAT_DIR      := $(BUILD)/$(FLAT_LEVEL)$(if $(FLAT_SPEF_FAULT),/flat_fault)
FLAT_TOP_SPEF := $(if $(FLAT_SPEF_FAULT),$(FLAT_DIR)/5_route.spef,$(BUILD)/$(FLAT_LEVEL)/5_route.spef)
FLAT_ROWS     := $(foreach mode,$(FLAT_MODES),$(FLAT_DIR)/flat_timing_$(mode)_boundaries.tsv)

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(if $(FLAT_SPEF_FAULT),python3 scripts/spef_fault.py --spef $(BUILD)/$(FLAT_LEVEL)/5_route.spef \
	  --fault '$(FLAT_SPEF_FAULT)' --out $(FLAT_TOP_SPEF))
	for mode in $(FLAT_MODES); do \
	  rm -f $(FLAT_DIR)/flat_timing_$$mode.rpt $(FLAT_DIR)/flat_timing_$${mode}_paths.rpt \
	    $(FLAT_DIR)/flat_timing_$${mode}_boundaries.tsv; \
	  FLAT_LEVEL=$(FLAT_LEVEL) FLAT_MODE=$$mode FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_REPORT=$(FLAT_DIR)/flat_timing_$$mode.rpt \
	    $(call RUN_STAGE,scripts/flat_timing.tcl,$(FLAT_DIR)/flat_timing_$$mode.log) > /dev/null || true; \
	done
	rm -f $(FLAT_DIR)/flat_boundaries.rpt
	FLAT_LEVEL=$(FLAT_LEVEL) tclsh scripts/flat_boundaries.tcl $(FLAT_DIR)/flat_boundaries.rpt $(FLAT_ROWS) > /dev/null || true
	status=0; \
	for mode in $(FLAT_MODES); do \
	  cat $(FLAT_DIR)/flat_timing_$$mode.rpt 2>/dev/null || echo "$(FLAT_DIR)/flat_timing_$$mode.rpt missing"; \
	  echo; \
	done; \
	cat $(FLAT_DIR)/flat_boundaries.rpt 2>/dev/null || echo "$(FLAT_DIR)/flat_boundaries.rpt missing"; \
	echo; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    verdict=$$(grep -E "^FLAT TIMING $$mode $$corner (PASS|FAIL)$$" $(FLAT_DIR)/flat_timing_$$mode.rpt 2>/dev/null | tail -1); \
	    if [ -z "$$verdict" ]; then \
	      echo "FLAT TIMING $$mode $$corner FAIL: no verdict, see $(FLAT_DIR)/flat_timing_$$mode.log"; status=1; \
	    else \
	      echo "$$verdict"; [ "$$verdict" = "FLAT TIMING $$mode $$corner PASS" ] || status=1; \
	    fi; \
	  done; \
	done; \
	verdict=$$(tail -1 $(FLAT_DIR)/flat_boundaries.rpt 2>/dev/null); \
	if [ "$$verdict" = "BOUNDARY TIMING PASS" ]; then echo "$$verdict"; \
	elif [ "$$verdict" = "BOUNDARY TIMING FAIL" ]; then echo "$$verdict"; status=1; \
	else echo "BOUNDARY TIMING FAIL: no verdict in $(FLAT_DIR)/flat_boundaries.rpt"; status=1; fi; \
	exit $$status
