# =============================================================================
# targets.mk : target checks beyond sign-off, and their fault runs
# =============================================================================

TARGETS_BUILD    = $(BUILD_ROOT)/targets
FAULT_BUILD      = $(TARGETS_BUILD)/faults
TARGET_THREADS  ?= 4
RANK_TARGET_ODB ?= $(RANK_BUILD)/final.odb
TOP_TARGET_ODB  ?= $(TOP_BUILD)/final.odb
FAULT_RANK_ODB  ?= $(RANK_TARGET_ODB)
FAULT_TOP_ODB   ?= $(TOP_TARGET_ODB)

# Parasitics come from the level's SPEF where it exists, and are estimated
# from placement otherwise. The check prints which.
RANK_TARGET_SPEF ?= $(wildcard $(RANK_BUILD)/final.spef)
TOP_TARGET_SPEF  ?= $(wildcard $(TOP_BUILD)/final.spef)

.PHONY: rank-targets top-targets flat-timing targets-fault offsets-fault

# $(1) level, $(2) database, $(3) parasitics, $(4) offset list, $(5) mode
target_check = MRS_LEVEL=$(1) MRS_ROOT=$(MRS_ROOT) MRS_BUILD=$(abspath $(TARGETS_BUILD)) \
  MRS_THREADS=$(TARGET_THREADS) MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) SIGNOFF_MODE=$(5) \
  TARGET_ODB=$(2) TARGET_SPEF=$(3) TARGET_OFFSETS=$(4) openroad -no_init -threads $(TARGET_THREADS) -exit

# $(1) level, $(2) checks, each as script:mode, $(3) database, $(4)
# parasitics. Every check runs, and the target fails after them if any
# failed.
define run_targets
	@mkdir -p $(TARGETS_BUILD)
	@status=0; \
	for item in $(2); do \
	  check=$${item%:*}; \
	  mode=$${item#*:}; \
	  $(call target_check,$(1),$(3),$(4),constraints/$(1).offsets.tsv,$$mode) scripts/targets/$$check.tcl \
	    > $(TARGETS_BUILD)/$(1)_$${check}_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  )' $(TARGETS_BUILD)/$(1)_$${check}_$$mode.log; \
	done; \
	exit $$status
endef

# The clock-tree targets name no clock or mode, so scan_clk is measured in
# shift, where it clocks every register, as the functional clocks are in
# func
rank-targets:
	$(call run_targets,mrs_rank,cells:func clock_tree:func clock_tree:shift,$(RANK_TARGET_ODB),$(RANK_TARGET_SPEF))

top-targets:
	$(call run_targets,mrs_top,cells:func channels:func clock_tree:func clock_tree:shift,$(TOP_TARGET_ODB),$(TOP_TARGET_SPEF))

# The top's offset list, written from the final layout and committed.
# OFFSET_RUN names the run in the file's header.
OFFSET_RUN ?= the final layout
.PHONY: offset-list
offset-list:
	@mkdir -p $(TARGETS_BUILD)
	MRS_LEVEL=mrs_top MRS_ROOT=$(MRS_ROOT) MRS_BUILD=$(abspath $(TARGETS_BUILD)) MRS_THREADS=$(TARGET_THREADS) \
	  MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) SIGNOFF_MODE=func OFFSET_ODB=$(TOP_TARGET_ODB) OFFSET_SPEF=$(TOP_TARGET_SPEF) \
	  OFFSET_LIST=$(MRS_ROOT)/constraints/mrs_top.offsets.tsv OFFSET_RUN="$(OFFSET_RUN)" \
	  openroad -no_init -threads $(TARGET_THREADS) -exit scripts/offset_list.tcl > $(TARGETS_BUILD)/offset_list.log 2>&1
	grep '^offset_list:' $(TARGETS_BUILD)/offset_list.log

# Hold misses of the top after its clock trees and before any hold repair,
# by the port group or unit that starts them: a report of what the hold
# buffers are for, not a check
HOLD_DB ?= $(TOP_BUILD)/cts_tree.odb
.PHONY: top-hold-groups
top-hold-groups: $(HOLD_DB)
	@mkdir -p $(TARGETS_BUILD)
	MRS_LEVEL=mrs_top MRS_ROOT=$(MRS_ROOT) MRS_BUILD=$(abspath $(TARGETS_BUILD)) MRS_THREADS=$(TARGET_THREADS) \
	  MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) HOLD_DB=$(abspath $(HOLD_DB)) HOLD_MARGIN_PS=0 \
	  openroad -no_init -threads $(TARGET_THREADS) -exit scripts/hold_groups.tcl > $(TARGETS_BUILD)/hold_groups.log 2>&1
	grep '^hold_groups:' $(TARGETS_BUILD)/hold_groups.log

# =============================================================================
# Flat timing
# =============================================================================

RANK_NETLIST ?= $(RANK_BUILD)/final.v
TOP_NETLIST  ?= $(TOP_BUILD)/final.v
RANK_SPEF    ?= $(RANK_BUILD)/final.spef
TOP_SPEF     ?= $(TOP_BUILD)/final.spef
# FLAT_SPEF=0 times the netlists without parasitics, before SPEFs exist
FLAT_SPEF    ?= 1

# $(1) corner, $(2) partition netlist, $(3) report folder
flat_sta = MRS_LEVEL=mrs_top MRS_ROOT=$(MRS_ROOT) MRS_BUILD=$(abspath $(TARGETS_BUILD)) MRS_THREADS=$(TARGET_THREADS) \
  MRS_RANK_VIEWS=$(abspath $(RANK_VIEWS)) SIGNOFF_MODE=func FLAT_CORNER=$(1) FLAT_OUT=$(3) FLAT_SPEF=$(FLAT_SPEF) \
  FLAT_RANK_NETLIST=$(2) FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_RANK_SPEF=$(RANK_SPEF) FLAT_TOP_SPEF=$(TOP_SPEF) \
  sta -no_init -no_splash -threads $(TARGET_THREADS) -exit scripts/flat_sta.tcl

# Setup and hold at the slow corner with the clock trees, hold at the fast
flat-timing:
	@mkdir -p $(TARGETS_BUILD)/flat
	@status=0; \
	for corner in slow fast; do \
	  $(call flat_sta,$$corner,$(RANK_NETLIST),$(TARGETS_BUILD)/flat) > $(TARGETS_BUILD)/flat/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|  )' $(TARGETS_BUILD)/flat/$$corner.log; \
	done; \
	exit $$status

# =============================================================================
# Fault runs
# =============================================================================

# Each check runs on a copy of the level's database, or on an offset list,
# that breaks its target, and must fail on exactly that item

# $(1) level, $(2) database, $(3) fault
make_fault = MRS_LEVEL=$(1) TARGET_ODB=$(2) FAULT_DIR=$(FAULT_BUILD)/$(1) FAULT_KIND=$(3) \
  openroad -no_init -exit tests/cases/target_faults.tcl >> $(FAULT_BUILD)/$(1)_faults.log 2>&1

# $(1) level, $(2) check, $(3) database, $(4) offset list, $(5) log, $(6)
# items that must fail, $(7) mode (func unless given)
define expect_failure
	! $(call target_check,$(1),$(3),,$(4),$(or $(7),func)) scripts/targets/$(2).tcl > $(FAULT_BUILD)/$(1)_$(5).log 2>&1
	for item in $(6); do grep "^FAIL $$item " $(FAULT_BUILD)/$(1)_$(5).log || exit 1; done
endef

# The design misses scan_clk's targets in shift already, so a shift run on
# the damaged database must also name its damaged register as scan_clk's
# latest sink. $(1) level, $(2) log
define expect_latest
	sink=$$(sed -n 's/^fault: 30 buffers ahead of //p' $(FAULT_BUILD)/$(1)_faults.log); \
	awk -v sink="$$sink" '/^  scan_clk: / && $$NF == sink { found = 1 } END { exit !found }' $(FAULT_BUILD)/$(1)_$(2).log
endef

targets-fault:
	rm -rf $(FAULT_BUILD)
	mkdir -p $(FAULT_BUILD)
	for fault in slvt hold utilization clock offsets; do $(call make_fault,mrs_rank,$(FAULT_RANK_ODB),$$fault) || exit 1; done
	$(call expect_failure,mrs_rank,cells,$(FAULT_BUILD)/mrs_rank/slvt.odb,,slvt,slvt_cells_pct)
	$(call expect_failure,mrs_rank,cells,$(FAULT_BUILD)/mrs_rank/hold.odb,,hold,hold_buffer_area_pct)
	$(call expect_failure,mrs_rank,cells,$(FAULT_BUILD)/mrs_rank/utilization.odb,,utilization,utilization_pct)
	$(call expect_failure,mrs_rank,clock_tree,$(FAULT_BUILD)/mrs_rank/clock.odb,constraints/mrs_rank.offsets.tsv,clock,rd_clk_skew_ps rd_clk_insertion_ps)
	$(call expect_failure,mrs_rank,clock_tree,$(FAULT_BUILD)/mrs_rank/clock.odb,constraints/mrs_rank.offsets.tsv,clock_shift,scan_clk_skew_ps scan_clk_insertion_ps,shift)
	$(call expect_latest,mrs_rank,clock_shift)
	$(call expect_failure,mrs_rank,clock_tree,$(FAULT_RANK_ODB),$(FAULT_BUILD)/mrs_rank/offsets.tsv,offsets,offset_bound_ps offset_reasons)
	! $(call flat_sta,slow,$(FAULT_BUILD)/mrs_rank/clock.v,$(FAULT_BUILD)/flat) > $(FAULT_BUILD)/flat_clock.log 2>&1
	for item in rd_clk0_skew_ps rd_clk0_insertion_ps; do grep "^FAIL $$item " $(FAULT_BUILD)/flat_clock.log || exit 1; done
	for fault in slvt hold utilization clock offsets channel; do $(call make_fault,mrs_top,$(FAULT_TOP_ODB),$$fault) || exit 1; done
	$(call expect_failure,mrs_top,cells,$(FAULT_BUILD)/mrs_top/slvt.odb,,slvt,slvt_cells_pct)
	$(call expect_failure,mrs_top,cells,$(FAULT_BUILD)/mrs_top/hold.odb,,hold,hold_buffer_area_pct)
	$(call expect_failure,mrs_top,cells,$(FAULT_BUILD)/mrs_top/utilization.odb,,utilization,utilization_pct)
	$(call expect_failure,mrs_top,channels,$(FAULT_BUILD)/mrs_top/channel.odb,,channel,plain_channel_um)
	$(call expect_failure,mrs_top,clock_tree,$(FAULT_BUILD)/mrs_top/clock.odb,constraints/mrs_top.offsets.tsv,clock,core_clk_skew_ps core_clk_insertion_ps)
	$(call expect_failure,mrs_top,clock_tree,$(FAULT_BUILD)/mrs_top/clock.odb,constraints/mrs_top.offsets.tsv,clock_shift,scan_clk_skew_ps scan_clk_insertion_ps,shift)
	$(call expect_latest,mrs_top,clock_shift)
	$(call expect_failure,mrs_top,clock_tree,$(FAULT_TOP_ODB),$(FAULT_BUILD)/mrs_top/offsets.tsv,offsets,offset_bound_ps offset_reasons)

# The top's own offset list with one SRAM clock pin listed 150 ps early
# must fail the offset bound
offsets-fault:
	mkdir -p $(FAULT_BUILD)
	cp constraints/mrs_top.offsets.tsv $(FAULT_BUILD)/mrs_top_offsets_bound.tsv
	printf 'core_clk\tu_read_fifo0.u_slice0.u_macro/rclk\t-150\tSRAM read to the host read register\tread path time\n' \
	  >> $(FAULT_BUILD)/mrs_top_offsets_bound.tsv
	$(call expect_failure,mrs_top,clock_tree,$(TOP_TARGET_ODB),$(FAULT_BUILD)/mrs_top_offsets_bound.tsv,offsets_bound,offset_bound_ps)
