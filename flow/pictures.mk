# =============================================================================
# pictures.mk : unit and congestion pictures of both levels
# =============================================================================

# The unit pictures are drawn from the final databases and the congestion
# from the global routes. PICTURE_DIR and the databases can be given on the
# command line, for example to draw a finished run kept elsewhere, and
# PICTURE_RUN names the run in each picture.
BUILD_ROOT            ?= build
RANK_BUILD            ?= $(BUILD_ROOT)/mrs_rank
TOP_BUILD             ?= $(BUILD_ROOT)/mrs_top
PICTURE_DIR           ?= runs
PICTURE_RANK_DB       ?= $(RANK_BUILD)/final.odb
PICTURE_TOP_DB        ?= $(TOP_BUILD)/final.odb
PICTURE_RANK_ROUTE_DB ?= $(RANK_BUILD)/global_route.odb
PICTURE_TOP_ROUTE_DB  ?= $(TOP_BUILD)/global_route.odb
PICTURE_RUN           ?=

layout_picture = openroad -no_init -threads 1 -python flow/layout_picture.py

.PHONY: layout-pictures
layout-pictures: $(PICTURE_DIR)/mrs_rank_units.png $(PICTURE_DIR)/mrs_top_units.png $(PICTURE_DIR)/mrs_top_small.png \
  $(PICTURE_DIR)/mrs_rank_congestion.png $(PICTURE_DIR)/mrs_top_congestion.png $(PICTURE_DIR)/mrs_top_overflow.png

# Die widths in pixels; the small top opens the README
$(PICTURE_DIR)/mrs_rank_units.png: $(PICTURE_RANK_DB) flow/layout_picture.py
	$(layout_picture) units $< $@ 1600 "$(PICTURE_RUN)"

$(PICTURE_DIR)/mrs_top_units.png: $(PICTURE_TOP_DB) flow/layout_picture.py
	$(layout_picture) units $< $@ 1000 "$(PICTURE_RUN)"

$(PICTURE_DIR)/mrs_top_small.png: $(PICTURE_TOP_DB) flow/layout_picture.py
	$(layout_picture) units $< $@ 300 "$(PICTURE_RUN)"

# Congestion of each level's global route, in panels of horizontal and
# vertical layers
$(PICTURE_DIR)/mrs_rank_congestion.png: $(PICTURE_RANK_ROUTE_DB) flow/layout_picture.py
	$(layout_picture) congestion $< $@ 700 "$(PICTURE_RUN)"

$(PICTURE_DIR)/mrs_top_congestion.png: $(PICTURE_TOP_ROUTE_DB) flow/layout_picture.py
	$(layout_picture) congestion $< $@ 500 "$(PICTURE_RUN)"

# The top reads its global route back from segments, which leaves no gcell
# usage in its database, so its overflow is drawn from the router's report
PICTURE_TOP_ROUTE_REPORT ?= $(TOP_BUILD)/reports/global_route_congestion.rpt
$(PICTURE_DIR)/mrs_top_overflow.png: $(PICTURE_TOP_ROUTE_DB) $(PICTURE_TOP_ROUTE_REPORT) flow/layout_picture.py
	$(layout_picture) overflow $< $@ 500 "$(PICTURE_RUN)" $(PICTURE_TOP_ROUTE_REPORT)
