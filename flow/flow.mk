# =============================================================================
# flow.mk : synthesis, floorplan and placement of both levels
# =============================================================================

# Each stage starts from the saved result of the one before. A stage runs
# again only when the content of one of its inputs changes: its digest file
# is rewritten only then, and the stage depends on the digest.

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
MRS_ROOT     := $(abspath .)
BUILD_ROOT   ?= build
RTL_DIR      ?= rtl
# Thread counts are pinned, since openroad's multi-threaded stages are
# only known to repeat a layout at a fixed count. openroad takes no more
# threads than the machine has processors, whatever -threads asks, so
# every stage of both levels is pinned to 8 threads, synthesis included,
# and each stage's session starts through scripts/openroad_threads.sh,
# which stops the stage where openroad grants fewer: the build needs a
# machine with at least 8 processors.
FLOW_THREADS ?= 8
RANK_THREADS ?= $(FLOW_THREADS)
TOP_THREADS  ?= $(FLOW_THREADS)
TOP_ROUTE_THREADS ?= $(FLOW_THREADS)

RTL_FILES    = $(RTL_DIR)/mrs_pkg.sv $(filter-out $(RTL_DIR)/mrs_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
# The partition's own modules; a change to the top's alone leaves it be
RANK_RTL_FILES = $(filter-out $(RTL_DIR)/mrs_top% $(RTL_DIR)/mrs_sram_64x64.sv,$(RTL_FILES))
RANK_BUILD   = $(BUILD_ROOT)/mrs_rank
TOP_BUILD    = $(BUILD_ROOT)/mrs_top
RANK_VIEWS   = $(RANK_BUILD)/views
RANK_EARLY_VIEWS = $(RANK_BUILD)/views_cts

# DFFHQx4 has no scan twin, and the platform's config overwrites this list
# unless it comes from the command line
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

COMMON_TCL   = flow/common.tcl
FLOORPLAN_TCL = flow/floorplan.tcl flow/scan_swap.tcl
PLACE_TCL    = flow/place.tcl flow/scan_stitch.tcl

# A stage that fails leaves no result behind, or its digest would pass it
.DELETE_ON_ERROR:

.PHONY: FORCE rank-synth rank-floorplan rank-place rank-cts rank-global-route rank-route rank-eco rank-final rank-views \
        top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-eco-cross top-eco-hold top-eco-clock top-eco-hold-last top-final flow-clean
FORCE:

# $(1) digest file, $(2) inputs
define digest
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) build folder, $(3) threads. The top is built on the
# views of the routed partition, which sign-off reads: the views after the
# partition's clock tree differ from them by up to 130 ps in an arc's
# setup or hold at the slow corner, and the top's trees are balanced to the
# partition's insertion that the views give.
openroad_stage = MRS_LEVEL=$(1) MRS_ROOT=$(MRS_ROOT) MRS_BUILD=$(2) MRS_THREADS=$(3) \
  MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) scripts/openroad_threads.sh $(3) -exit

# =============================================================================
# mrs_rank
# =============================================================================

# Synthesis takes only the period from the SDC, and that is set in the
# config. The flow stops at ORFS's netlist: its own database step would need
# the partition's abstract at the top.
$(eval $(call digest,$(RANK_BUILD)/synth.digest,$(RANK_RTL_FILES) flow/orfs_mrs_rank.mk))
$(RANK_BUILD)/synth.v: $(RANK_BUILD)/synth.digest
	rm -rf $(RANK_BUILD)/orfs
	mkdir -p $(RANK_BUILD)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(MRS_ROOT)/flow/orfs_mrs_rank.mk \
	  WORK_HOME=$(abspath $(RANK_BUILD))/orfs MRS_ROOT=$(MRS_ROOT) MRS_RTL_FILES="$(abspath $(RTL_FILES))" \
	  NUM_CORES=$(RANK_THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(abspath $(RANK_BUILD))/orfs/results/asap7/mrs_rank/base/1_2_yosys.v > $(RANK_BUILD)/logs/synth.log 2>&1
	cp $(RANK_BUILD)/orfs/results/asap7/mrs_rank/base/1_2_yosys.v $@
	cp $(RANK_BUILD)/orfs/reports/asap7/mrs_rank/base/synth_stat.txt $(RANK_BUILD)/synth_stat.txt

$(eval $(call digest,$(RANK_BUILD)/floorplan.digest,$(RANK_BUILD)/synth.v $(COMMON_TCL) $(FLOORPLAN_TCL) \
  flow/outline_mrs_rank.tcl flow/pins_mrs_rank.tcl flow/pdn_mrs_rank.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/floorplan.odb: $(RANK_BUILD)/floorplan.digest
	mkdir -p $(RANK_BUILD)/logs
	@# Asked here too, so that a refusal shows outside the stage's log
	scripts/openroad_threads.sh $(RANK_THREADS) -exit scripts/thread_count.tcl
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/floorplan.tcl > $(RANK_BUILD)/logs/floorplan.log 2>&1

$(eval $(call digest,$(RANK_BUILD)/place.digest,$(RANK_BUILD)/floorplan.odb $(COMMON_TCL) $(PLACE_TCL) constraints/mrs_rank.sdc))
$(RANK_BUILD)/place.odb: $(RANK_BUILD)/place.digest
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/place.tcl > $(RANK_BUILD)/logs/place.log 2>&1
	MRS_STAGE=place SIGNOFF_MODE=func $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/report.tcl > $(RANK_BUILD)/logs/report_place.log 2>&1

# Clock trees, global and detailed routing, each from the stage before
$(eval $(call digest,$(RANK_BUILD)/cts.digest,$(RANK_BUILD)/place.odb $(COMMON_TCL) flow/cts.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/cts.odb: $(RANK_BUILD)/cts.digest
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/cts.tcl > $(RANK_BUILD)/logs/cts.log 2>&1

$(eval $(call digest,$(RANK_BUILD)/global_route.digest,$(RANK_BUILD)/cts.odb $(COMMON_TCL) flow/global_route.tcl \
  flow/repair_design_mrs_rank.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/global_route.odb: $(RANK_BUILD)/global_route.digest
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/global_route.tcl > $(RANK_BUILD)/logs/global_route.log 2>&1

$(eval $(call digest,$(RANK_BUILD)/route.digest,$(RANK_BUILD)/global_route.odb $(COMMON_TCL) flow/detail_route.tcl))
$(RANK_BUILD)/route.odb: $(RANK_BUILD)/route.digest
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/detail_route.tcl > $(RANK_BUILD)/logs/detail_route.log 2>&1

# Setup repair on the routed database by threshold swaps alone, which
# leave every wire valid
$(eval $(call digest,$(RANK_BUILD)/eco.digest,$(RANK_BUILD)/route.odb $(COMMON_TCL) flow/extract.tcl flow/eco.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/eco.odb: $(RANK_BUILD)/eco.digest
	MRS_SOURCE=route $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/extract.tcl > $(RANK_BUILD)/logs/extract_route.log 2>&1
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/eco.tcl > $(RANK_BUILD)/logs/eco.log 2>&1
	MRS_ECO_MODE=shift SIGNOFF_MODE=shift $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/eco.tcl > $(RANK_BUILD)/logs/eco_shift.log 2>&1

# Final database, netlist, DEF, parasitics and GDS
# Drivers of the nets that the routed wires take over a slew or
# capacitance limit become their strongest variant, with an incremental route
$(eval $(call digest,$(RANK_BUILD)/eco_slew.digest,$(RANK_BUILD)/eco.odb $(COMMON_TCL) flow/eco_slew.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/eco_slew.odb: $(RANK_BUILD)/eco_slew.digest
	rm -f $(RANK_BUILD)/eco_slew_clear.txt
	for attempt in 1 2 3 4; do \
	  $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/eco_slew.tcl > $(RANK_BUILD)/logs/eco_slew_$$attempt.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  grep -q 'recorded for the next session' $(RANK_BUILD)/logs/eco_slew_$$attempt.log || exit 1; \
	done; exit 1

# The slew ECO's new wires can take a close path over setup again, which
# threshold swaps alone then repair
$(eval $(call digest,$(RANK_BUILD)/eco_setup.digest,$(RANK_BUILD)/eco_slew.odb $(COMMON_TCL) flow/eco_setup.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/eco_setup.odb: $(RANK_BUILD)/eco_setup.digest
	$(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/eco_setup.tcl > $(RANK_BUILD)/logs/eco_setup.log 2>&1

$(eval $(call digest,$(RANK_BUILD)/final.digest,$(RANK_BUILD)/eco_setup.odb $(COMMON_TCL) flow/final.tcl constraints/mrs_rank.sdc))
$(RANK_BUILD)/final.odb: $(RANK_BUILD)/final.digest
	MRS_SOURCE=eco_setup $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/final.tcl > $(RANK_BUILD)/logs/final.log 2>&1
$(RANK_BUILD)/final.def $(RANK_BUILD)/final.v $(RANK_BUILD)/final.spef: $(RANK_BUILD)/final.odb

$(RANK_BUILD)/final.gds: $(RANK_BUILD)/final.odb flow/gds.sh
	flow/gds.sh mrs_rank $(RANK_BUILD) > $(RANK_BUILD)/logs/gds.log 2>&1

# The ECO's guard must stop a run in which one cell also changes its drive
.PHONY: eco-fault
eco-fault: $(RANK_BUILD)/eco.odb
	! MRS_ECO_FAULT=1 $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/eco.tcl > $(RANK_BUILD)/logs/eco_fault.log 2>&1
	grep -q 'cells or nets changed more than a flavour' $(RANK_BUILD)/logs/eco_fault.log

# Abstract and one Liberty view a corner, each corner in its own session,
# from the clock-tree stage for the top's implementation and from the final
# stage for sign-off. Sign-off times the top at the typical corner too.
# $(1) stage, $(2) folder
define rank_views
$(eval $(call digest,$(2).digest,$(RANK_BUILD)/$(1).odb $(COMMON_TCL) flow/views.tcl constraints/mrs_rank.sdc))
$(2)/mrs_rank.lef: $(2).digest
	for corner in slow fast typical; do \
	  MRS_CORNER=$$$$corner MRS_VIEW_STAGE=$(1) MRS_VIEW_DIR=$(abspath $(2)) \
	    $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/views.tcl \
	    > $(RANK_BUILD)/logs/views_$(1)_$$$$corner.log 2>&1 || exit 1; \
	done
$(2)/mrs_rank_slow.lib $(2)/mrs_rank_fast.lib $(2)/mrs_rank_typical.lib: $(2)/mrs_rank.lef
endef
$(eval $(call rank_views,cts,$(RANK_EARLY_VIEWS)))
$(eval $(call rank_views,final,$(RANK_VIEWS)))

# The partition's mean register clock arrival and register count at each
# port slew, beside its views, from which the top balances its own
# registers. $(1) stage, $(2) folder
define rank_clock_mean
$(eval $(call digest,$(2)_clock.digest,$(RANK_BUILD)/$(1).odb $(COMMON_TCL) flow/clock_mean.tcl constraints/mrs_rank.sdc))
$(2)/mrs_rank_clock_slow.tsv: $(2)_clock.digest
	for corner in slow fast; do \
	  MRS_CORNER=$$$$corner MRS_VIEW_STAGE=$(1) MRS_VIEW_DIR=$(abspath $(2)) \
	    $(call openroad_stage,mrs_rank,$(RANK_BUILD),$(RANK_THREADS)) flow/clock_mean.tcl \
	    > $(RANK_BUILD)/logs/clock_mean_$(1)_$$$$corner.log 2>&1 || exit 1; \
	done
$(2)/mrs_rank_clock_fast.tsv: $(2)/mrs_rank_clock_slow.tsv
endef
$(eval $(call rank_clock_mean,cts,$(RANK_EARLY_VIEWS)))
$(eval $(call rank_clock_mean,final,$(RANK_VIEWS)))

rank-synth:     $(RANK_BUILD)/synth.v
rank-floorplan: $(RANK_BUILD)/floorplan.odb
rank-place:     $(RANK_BUILD)/place.odb
rank-cts:       $(RANK_BUILD)/cts.odb
rank-global-route: $(RANK_BUILD)/global_route.odb
rank-route:     $(RANK_BUILD)/route.odb
rank-eco:       $(RANK_BUILD)/eco.odb
rank-final:     $(RANK_BUILD)/final.odb $(RANK_BUILD)/final.gds
rank-views:     $(RANK_VIEWS)/mrs_rank.lef $(RANK_VIEWS)/mrs_rank_clock_slow.tsv
rank-early-views: $(RANK_EARLY_VIEWS)/mrs_rank.lef $(RANK_EARLY_VIEWS)/mrs_rank_clock_slow.tsv

# =============================================================================
# mrs_top
# =============================================================================

# The partition is a black box from its RTL, so its views are not needed yet
$(eval $(call digest,$(TOP_BUILD)/synth.digest,$(RTL_FILES) flow/orfs_mrs_top.mk flow/synth_blackbox.tcl))
$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.digest
	rm -rf $(TOP_BUILD)/orfs
	mkdir -p $(TOP_BUILD)/logs
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(MRS_ROOT)/flow/orfs_mrs_top.mk \
	  WORK_HOME=$(abspath $(TOP_BUILD))/orfs MRS_ROOT=$(MRS_ROOT) MRS_RTL_FILES="$(abspath $(RTL_FILES))" \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(abspath $(TOP_BUILD))/orfs/results/asap7/mrs_top/base/1_2_yosys.v > $(TOP_BUILD)/logs/synth.log 2>&1
	cp $(TOP_BUILD)/orfs/results/asap7/mrs_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/mrs_top/base/synth_stat.txt $(TOP_BUILD)/synth_stat.txt

$(eval $(call digest,$(TOP_BUILD)/floorplan.digest,$(TOP_BUILD)/synth.v $(COMMON_TCL) $(FLOORPLAN_TCL) \
  flow/outline_mrs_top.tcl flow/macros_mrs_top.tcl flow/pins_mrs_top.tcl flow/pdn_mrs_top.tcl flow/crossing_tracks.tcl \
  constraints/mrs_top.sdc $(RANK_VIEWS)/mrs_rank.lef $(RANK_VIEWS)/mrs_rank_slow.lib $(RANK_VIEWS)/mrs_rank_fast.lib))
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.digest
	mkdir -p $(TOP_BUILD)/logs
	@# Asked here too, so that a refusal shows outside the stage's log
	scripts/openroad_threads.sh $(TOP_ROUTE_THREADS) -exit scripts/thread_count.tcl
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/floorplan.tcl > $(TOP_BUILD)/logs/floorplan.log 2>&1

$(eval $(call digest,$(TOP_BUILD)/place.digest,$(TOP_BUILD)/floorplan.odb $(COMMON_TCL) $(PLACE_TCL) constraints/mrs_top.sdc))
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.digest
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/place.tcl > $(TOP_BUILD)/logs/place.log 2>&1
	MRS_STAGE=place SIGNOFF_MODE=func $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/report.tcl > $(TOP_BUILD)/logs/report_place.log 2>&1

# The top builds its own trunks and reads the partition's insertion from
# its views
$(eval $(call digest,$(TOP_BUILD)/cts.digest,$(TOP_BUILD)/place.odb $(COMMON_TCL) flow/cts_mrs_top.tcl \
  flow/scan_order_mrs_top.tcl scripts/targets/clock_sinks.tcl constraints/mrs_top.sdc \
  $(RANK_VIEWS)/mrs_rank_clock_slow.tsv $(RANK_VIEWS)/mrs_rank_clock_fast.tsv))
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.digest
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/cts_mrs_top.tcl > $(TOP_BUILD)/logs/cts.log 2>&1

$(eval $(call digest,$(TOP_BUILD)/global_route.digest,$(TOP_BUILD)/cts.odb $(COMMON_TCL) flow/global_route.tcl \
  flow/first_routes.tcl flow/repair_design_mrs_top.tcl constraints/mrs_top.sdc))
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/global_route.digest
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/global_route.tcl > $(TOP_BUILD)/logs/global_route.log 2>&1

$(eval $(call digest,$(TOP_BUILD)/route.digest,$(TOP_BUILD)/global_route.odb $(COMMON_TCL) flow/detail_route.tcl))
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.digest
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_ROUTE_THREADS)) flow/detail_route.tcl > $(TOP_BUILD)/logs/detail_route.log 2>&1

# Setup repair on the routed database by threshold swaps
$(eval $(call digest,$(TOP_BUILD)/eco.digest,$(TOP_BUILD)/route.odb $(COMMON_TCL) flow/extract.tcl flow/eco.tcl constraints/mrs_top.sdc))
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/eco.digest
	MRS_SOURCE=route $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/extract.tcl > $(TOP_BUILD)/logs/extract_route.log 2>&1
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/eco.tcl > $(TOP_BUILD)/logs/eco.log 2>&1
	MRS_ECO_MODE=shift SIGNOFF_MODE=shift $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/eco.tcl > $(TOP_BUILD)/logs/eco_shift.log 2>&1

# Drivers of the nets that the routed wires take over a slew or
# capacitance limit become their strongest variant, with an incremental route
$(eval $(call digest,$(TOP_BUILD)/eco_slew.digest,$(TOP_BUILD)/eco.odb $(COMMON_TCL) flow/eco_slew.tcl constraints/mrs_top.sdc))
$(TOP_BUILD)/eco_slew.odb: $(TOP_BUILD)/eco_slew.digest
	rm -f $(TOP_BUILD)/eco_slew_clear.txt
	for attempt in 1 2 3 4; do \
	  $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/eco_slew.tcl > $(TOP_BUILD)/logs/eco_slew_$$attempt.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  grep -q 'recorded for the next session' $(TOP_BUILD)/logs/eco_slew_$$attempt.log || exit 1; \
	done; exit 1

# Repeaters at the partition stack's faces on the nets that cross it, with
# an incremental route that keeps their crossings on M6
$(eval $(call digest,$(TOP_BUILD)/eco_cross.digest,$(TOP_BUILD)/eco_slew.odb $(COMMON_TCL) flow/eco_cross_mrs_top.tcl constraints/mrs_top.sdc))
$(TOP_BUILD)/eco_cross.odb: $(TOP_BUILD)/eco_cross.digest
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_ROUTE_THREADS)) flow/eco_cross_mrs_top.tcl > $(TOP_BUILD)/logs/eco_cross.log 2>&1

# Hold margin in each mode at each corner, a session each as sign-off
# times them, and a delay cell on each path short of it. $(1) database
# read, with its parasitics, $(2) database written, $(3) delay cells'
# prefix, $(4) further recipe lines ahead of the round
define hold_round
$(eval $(call digest,$(TOP_BUILD)/$(2).digest,$(TOP_BUILD)/$(1).odb $(COMMON_TCL) flow/extract.tcl flow/eco_hold_mrs_top.tcl \
  constraints/mrs_top.sdc))
$(TOP_BUILD)/$(2).odb: $(TOP_BUILD)/$(2).digest
	$(4)
	rm -f $(TOP_BUILD)/$(2)_pins.txt
	for mode in func shift; do \
	  for corner in slow typical fast; do \
	    MRS_HOLD_FIND=1 SIGNOFF_MODE=$$$$mode MRS_CORNER=$$$$corner MRS_HOLD_FROM=$(1) MRS_HOLD_TO=$(2) MRS_HOLD_PREFIX=$(3) \
	      $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/eco_hold_mrs_top.tcl \
	      > $(TOP_BUILD)/logs/$(2)_$$$${mode}_$$$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	MRS_HOLD_FROM=$(1) MRS_HOLD_TO=$(2) MRS_HOLD_PREFIX=$(3) $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_ROUTE_THREADS)) \
	  flow/eco_hold_mrs_top.tcl > $(TOP_BUILD)/logs/$(2).log 2>&1
	@# A round with nothing to repair copies the database with its date,
	@# which is older than the digest
	touch $$@
endef
$(eval $(call hold_round,eco_cross,eco_hold,hold_delay,true))

# The leaf clock buffers of registers more than 45 ps after the top's mean
# take their SLVT twins, which change no wire
$(eval $(call digest,$(TOP_BUILD)/eco_clock.digest,$(TOP_BUILD)/eco_hold.odb $(COMMON_TCL) flow/eco_clock_mrs_top.tcl \
  constraints/mrs_top.sdc))
$(TOP_BUILD)/eco_clock.odb: $(TOP_BUILD)/eco_clock.digest
	$(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/eco_clock_mrs_top.tcl > $(TOP_BUILD)/logs/eco_clock.log 2>&1

# The last hold round, on the database after the clock ECO: its swaps move
# registers' clock arrivals and the mean arrival from which the port
# budgets count. It is the last stage that changes the layout, and it
# copies the database unchanged where no path is short of the margin.
$(eval $(call hold_round,eco_clock,eco_hold_last,hold_last_delay,\
  MRS_SOURCE=eco_clock $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/extract.tcl > $(TOP_BUILD)/logs/extract_eco_clock.log 2>&1))

$(eval $(call digest,$(TOP_BUILD)/final.digest,$(TOP_BUILD)/eco_hold_last.odb $(COMMON_TCL) flow/final.tcl constraints/mrs_top.sdc))
$(TOP_BUILD)/final.odb: $(TOP_BUILD)/final.digest
	MRS_SOURCE=eco_hold_last $(call openroad_stage,mrs_top,$(TOP_BUILD),$(TOP_THREADS)) flow/final.tcl > $(TOP_BUILD)/logs/final.log 2>&1
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(RANK_BUILD)/final.gds $(RANK_VIEWS)/mrs_rank.lef flow/gds.sh
	flow/gds.sh mrs_top $(TOP_BUILD) $(RANK_BUILD)/final.gds > $(TOP_BUILD)/logs/gds.log 2>&1

top-synth:        $(TOP_BUILD)/synth.v
top-floorplan:    $(TOP_BUILD)/floorplan.odb
top-place:        $(TOP_BUILD)/place.odb
top-cts:          $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route:        $(TOP_BUILD)/route.odb
top-eco:          $(TOP_BUILD)/eco.odb
top-eco-cross:    $(TOP_BUILD)/eco_cross.odb
top-eco-hold:     $(TOP_BUILD)/eco_hold.odb
top-eco-clock:    $(TOP_BUILD)/eco_clock.odb
top-eco-hold-last: $(TOP_BUILD)/eco_hold_last.odb
top-final:        $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds

flow-clean:
	rm -rf $(RANK_BUILD) $(TOP_BUILD)

# The stages' thread guard asked for one thread more than the machine has
# processors: it must refuse, naming the counts
.PHONY: threads-fault
threads-fault:
	mkdir -p $(BUILD_ROOT)
	! scripts/openroad_threads.sh $$(( $$(getconf _NPROCESSORS_ONLN) + 1 )) -exit scripts/thread_count.tcl \
	  > $(BUILD_ROOT)/threads_fault.log 2>&1
	grep 'openroad grants' $(BUILD_ROOT)/threads_fault.log

# =============================================================================
# Pictures of the levels for the run records
# =============================================================================

.PHONY: pictures
pictures: $(RANK_BUILD)/place.odb $(TOP_BUILD)/place.odb
	openroad -python flow/picture.py $(RANK_BUILD)/place.odb runs/mrs_rank_place.png
	openroad -python flow/picture.py $(TOP_BUILD)/place.odb runs/mrs_top_place.png

# =============================================================================
# Floorplan and scan check of the placed levels
# =============================================================================

.PHONY: rank-check top-check
check_floorplan = MRS_LEVEL=$(1) MRS_ODB=$(2) MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) \
  openroad -no_init -threads $(3) -exit scripts/check_floorplan.tcl

# The placed databases by default; make signoff names the final ones
RANK_CHECK_DB ?= $(RANK_BUILD)/place.odb
TOP_CHECK_DB  ?= $(TOP_BUILD)/place.odb
CHECK_BUILD   ?= $(BUILD_ROOT)/check

# $(1) level, $(2) database, $(3) threads, $(4) rules that must fail. The
# check runs on the database, then on a copy with a DFI pin on the wrong
# edge and a scan cell off its chain (at the top also a mirrored SRAM of
# the east column, a row across the partition stack and a host pin in the
# other subchannel's half), where those rules must fail.
define check_with_faults
	$(call check_floorplan,$(1),$(2),$(3))
	mkdir -p $(CHECK_BUILD)
	MRS_ODB=$(2) MRS_FAULTY=$(CHECK_BUILD)/$(1)_faulty.odb openroad -no_init -exit tests/cases/floorplan_faults.tcl \
	  > $(CHECK_BUILD)/$(1)_faults.log 2>&1
	! $(call check_floorplan,$(1),$(CHECK_BUILD)/$(1)_faulty.odb,$(3)) > $(CHECK_BUILD)/$(1)_faulty.log 2>&1
	for rule in $(4); do grep "^FAIL $$rule:" $(CHECK_BUILD)/$(1)_faulty.log || exit 1; done
endef

rank-check: $(RANK_CHECK_DB)
	$(call check_with_faults,mrs_rank,$<,$(RANK_THREADS),pin_sides scan_chains)

top-check: $(TOP_CHECK_DB)
	$(call check_with_faults,mrs_top,$<,$(TOP_THREADS),pin_sides scan_chains sram_orientation stack_rows host_halves)
