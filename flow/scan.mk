# =============================================================================
# scan.mk : scan shift simulation of both levels
# =============================================================================

# Each target flushes every chain of the level's database, then makes a copy
# with a broken chain and requires the simulation to fail on it. The
# databases can be given on the command line, for example the routed ones.
SCAN_BUILD   = $(BUILD_ROOT)/scan
SCAN_RANK_DB ?= $(RANK_BUILD)/place.odb
SCAN_TOP_DB  ?= $(TOP_BUILD)/place.odb

# $(1) database, $(2) fault, $(3) copy
scan_break = SCAN_DB=$(1) SCAN_FAULT=$(2) SCAN_BROKEN=$(3) openroad -no_init -threads 1 -exit tests/cases/scan_break.tcl

.PHONY: rank-scan top-scan top-scan-latch

# A tied scan input breaks the chain in the netlist, and a scan enable held
# low breaks it only in simulation
# The pass run and the two fault runs are independent targets, so that
# make -j3 rank-scan runs them side by side
.PHONY: rank-scan-pass rank-scan-tie rank-scan-enable
rank-scan: rank-scan-pass rank-scan-tie rank-scan-enable rank-scan-select

rank-scan-pass: $(SCAN_RANK_DB)
	scripts/scan_shift.sh mrs_rank $(SCAN_RANK_DB) $(SCAN_BUILD)/mrs_rank

rank-scan-tie rank-scan-enable: rank-scan-%: $(SCAN_RANK_DB)
	mkdir -p $(SCAN_BUILD)
	$(call scan_break,$(SCAN_RANK_DB),$*,$(SCAN_BUILD)/mrs_rank_$*.odb) > $(SCAN_BUILD)/mrs_rank_$*.log 2>&1
	! scripts/scan_shift.sh mrs_rank $(SCAN_BUILD)/mrs_rank_$*.odb $(SCAN_BUILD)/mrs_rank_$* \
	  >> $(SCAN_BUILD)/mrs_rank_$*.log 2>&1
	grep -q '^SCAN FAIL' $(SCAN_BUILD)/mrs_rank_$*/simulation.log
	@echo "scan: mrs_rank with fault $* fails as it must"

# Every chain input reaches only scan inputs that scan_en deselects: the
# proof behind the top's func false paths from the partitions' chain inputs.
# A copy with one scan cell's SE moved to its chain's input must fail.
# $(1) level, $(2) database
define scan_select
	mkdir -p $(SCAN_BUILD)
	SCAN_SELECT_DB=$(2) openroad -no_init -threads 1 -exit scripts/check_scan_select.tcl \
	  > $(SCAN_BUILD)/$(1)_select.log 2>&1
	grep -q '^SCAN SELECT PASS' $(SCAN_BUILD)/$(1)_select.log
	! SCAN_SELECT_DB=$(2) SCAN_SELECT_FAULT=1 openroad -no_init -threads 1 -exit scripts/check_scan_select.tcl \
	  > $(SCAN_BUILD)/$(1)_select_fault.log 2>&1
	grep -q '^SCAN SELECT FAIL' $(SCAN_BUILD)/$(1)_select_fault.log
	@echo "scan: $(1) chain inputs are deselected by scan_en, and the fault copy fails as it must"
endef

.PHONY: rank-scan-select top-scan-select
rank-scan-select: $(SCAN_RANK_DB)
	$(call scan_select,mrs_rank,$(SCAN_RANK_DB))

top-scan-select: $(SCAN_TOP_DB)
	$(call scan_select,mrs_top,$(SCAN_TOP_DB))

# Two chains of the top's own cells swap halves
top-scan: $(SCAN_TOP_DB) $(SCAN_RANK_DB) top-scan-select
	scripts/scan_shift.sh mrs_top $(SCAN_TOP_DB) $(SCAN_BUILD)/mrs_top $(SCAN_RANK_DB)
	$(call scan_break,$(SCAN_TOP_DB),swap,$(SCAN_BUILD)/mrs_top_swap.odb) > $(SCAN_BUILD)/mrs_top_swap.log 2>&1
	! scripts/scan_shift.sh mrs_top $(SCAN_BUILD)/mrs_top_swap.odb $(SCAN_BUILD)/mrs_top_swap $(SCAN_RANK_DB) \
	  >> $(SCAN_BUILD)/mrs_top_swap.log 2>&1
	grep -q '^SCAN FAIL' $(SCAN_BUILD)/mrs_top_swap/simulation.log
	@echo "scan: mrs_top with fault swap fails as it must"

# A lock-up latch whose clock is held high breaks its chain in simulation
# only. The placed database has no latches yet, so this runs on the top's
# databases from the clock-tree stage on.
top-scan-latch: $(SCAN_TOP_DB) $(SCAN_RANK_DB)
	$(call scan_break,$(SCAN_TOP_DB),latch,$(SCAN_BUILD)/mrs_top_latch.odb) > $(SCAN_BUILD)/mrs_top_latch.log 2>&1
	! scripts/scan_shift.sh mrs_top $(SCAN_BUILD)/mrs_top_latch.odb $(SCAN_BUILD)/mrs_top_latch $(SCAN_RANK_DB) \
	  >> $(SCAN_BUILD)/mrs_top_latch.log 2>&1
	grep -q '^SCAN FAIL' $(SCAN_BUILD)/mrs_top_latch/simulation.log
	@echo "scan: mrs_top with fault latch fails as it must"
