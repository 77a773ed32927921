# The project's own checks beside sign-off, and the bad case of each

# Every check reads the furthest database that exists and never builds one,
# so a check whose inputs are missing fails.
CHECKS_DIR := $(BUILD)/checks
newest_database = $(or $(firstword $(wildcard $(foreach stage,6_final 5_route 4_cts 3_place,$(BUILD)/$(1)/$(stage).odb))),$(BUILD)/$(1)/3_place.odb)
openroad_check = openroad -exit -no_splash -threads 4

.PHONY: checks scan-lane scan-hub vt-mix utilization clock-report flat-timing checks-bad

checks: scan-lane scan-hub shift-enable xcheck-lane xcheck-hub vt-mix utilization clock-report flat-timing

# Scan shift through every chain
scan-lane:
	tests/scan/run.sh roi_lane

scan-hub:
	tests/scan/run.sh roi_hub

# SLVT share of the standard cells, level by level
vt-mix:
	DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) $(openroad_check) tests/physical/vt_mix.tcl
	DESIGN=roi_hub DATABASE=$(call newest_database,roi_hub) $(openroad_check) tests/physical/vt_mix.tcl

# Partition utilization and the channels between partitions
utilization:
	DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) $(openroad_check) tests/physical/utilization.tcl
	DESIGN=roi_hub DATABASE=$(call newest_database,roi_hub) $(openroad_check) tests/physical/utilization.tcl

# Insertion, skew and Gray-bus spread per clock, in both modes. The
# partition runs first and keeps its arrivals for the top, and the table
# of every figure goes to clock_report.txt.
clock_run = DESIGN=$(1) DATABASE=$(call newest_database,$(1)) MODE=$(2) $(3) \
  openroad -exit -no_splash -threads 2 tests/physical/clock_report.tcl > $(CHECKS_DIR)/clock/$(1)_$(2).log 2>&1 || status=1;

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@rm -f $(CHECKS_DIR)/clock/roi_lane_func.txt $(CHECKS_DIR)/clock/roi_lane_shift.txt $(CHECKS_DIR)/clock/clock_report.txt
	@status=0; \
	$(call clock_run,roi_lane,func,TABLE=$(CHECKS_DIR)/clock/roi_lane_func.txt) \
	$(call clock_run,roi_lane,shift,TABLE=$(CHECKS_DIR)/clock/roi_lane_shift.txt) \
	$(call clock_run,roi_hub,func,PARTITION_TABLE=$(CHECKS_DIR)/clock/roi_lane_func.txt) \
	$(call clock_run,roi_hub,shift,PARTITION_TABLE=$(CHECKS_DIR)/clock/roi_lane_shift.txt) \
	grep -hv '^\[\(INFO\|WARNING\)' $(foreach level,roi_lane roi_hub,$(foreach mode,func shift,$(CHECKS_DIR)/clock/$(level)_$(mode).log)) \
	  | tee $(CHECKS_DIR)/clock/clock_report.txt; \
	exit $$status

# Both levels linked, at SS and FF, in both modes, every driver annotated
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat
	@status=0; \
	for mode in func shift; do for corner in ss ff; do \
	  log=$(CHECKS_DIR)/flat/$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner sta -no_splash -exit -threads 4 tests/physical/flat_timing.tcl > $$log 2>&1 || status=1; \
	  grep -E '^(flat_spef|flat_reference|parasitics|flat_timing|corner|ss|ff|FLAT TIMING)' $$log || status=1; \
	  if grep -q '^FLAT TIMING ERROR' $$log; then status=1; fi; \
	done; done; \
	exit $$status

# scan_en on every scan flop, clock gate and partition, through buffers only
.PHONY: shift-enable shift-enable-lane shift-enable-hub shift-enable-bad
shift-enable: shift-enable-lane shift-enable-hub

shift-enable-lane:
	DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) $(openroad_check) tests/scan/enable_trace.tcl

shift-enable-hub:
	DESIGN=roi_hub DATABASE=$(call newest_database,roi_hub) $(openroad_check) tests/scan/enable_trace.tcl

# Bad cases: each check must fail on its own bad input
check_bad = if $(1) > $(CHECKS_DIR)/bad/$(2).log 2>&1; then echo "$(2): passed a bad input"; status=1; \
  elif grep -q '$(3)' $(CHECKS_DIR)/bad/$(2).log; then echo "$(2): failed on its bad input, as it must"; \
  else echo "$(2): did not run, see $(CHECKS_DIR)/bad/$(2).log"; status=1; fi

checks-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@status=0; \
	if tests/scan/run.sh --bad > $(CHECKS_DIR)/bad/scan.log 2>&1; then echo "scan: failed on its bad input, as it must"; \
	  else echo "scan: bad case not caught, see $(CHECKS_DIR)/bad/scan.log"; status=1; fi; \
	$(call check_bad,DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) CHECK_CASE=tests/cases/vt_mix_all_slvt.tcl \
	  $(openroad_check) tests/physical/vt_mix.tcl,vt-mix,^VT MIX FAIL); \
	$(call check_bad,DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) CHECK_CASE=tests/cases/utilization_sparse_lane.tcl \
	  $(openroad_check) tests/physical/utilization.tcl,utilization-lane,^UTILIZATION FAIL); \
	$(call check_bad,DESIGN=roi_hub DATABASE=$(call newest_database,roi_hub) CHECK_CASE=tests/cases/utilization_wide_channel.tcl \
	  $(openroad_check) tests/physical/utilization.tcl,utilization-hub,^UTILIZATION FAIL); \
	$(call check_bad,DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) FUNC_SDC=flow/constraints/roi_lane_func.sdc \
	  TABLE=$(CHECKS_DIR)/bad/clock.txt CHECK_CASE=tests/cases/clock_report_late_leaf.tcl \
	  $(openroad_check) tests/physical/clock_report.tcl,clock-report,^CLOCK REPORT FAIL); \
	$(call check_bad,MODE=func CORNER=ss CHECK_CASE=tests/cases/flat_timing_uncertainty.tcl \
	  sta -no_splash -exit -threads 4 tests/physical/flat_timing.tcl,flat-timing,^FLAT TIMING FAIL); \
	$(call check_bad,MODE=shift CORNER=ss REFERENCE_SDC=tests/cases/flat_timing_lane_reference.sdc \
	  sta -no_splash -exit -threads 4 tests/physical/flat_timing.tcl,flat-timing-reference,^FLAT TIMING FAIL); \
	$(call check_bad,MODE=func CORNER=ff CHECK_CASE=tests/cases/flat_timing_lane_parasitics_left_out.tcl \
	  sta -no_splash -exit -threads 4 tests/physical/flat_timing.tcl,flat-timing-parasitics,^FLAT TIMING ERROR: parasitics ff:); \
	$(call check_bad,DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) CHECK_CASE=tests/cases/scan_enable_bad.tcl \
	  $(openroad_check) tests/scan/enable_trace.tcl,shift-enable,^SHIFT ENABLE FAIL); \
	exit $$status

shift-enable-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@status=0; \
	$(call check_bad,DESIGN=roi_lane DATABASE=$(call newest_database,roi_lane) CHECK_CASE=tests/cases/scan_enable_bad.tcl \
	  $(openroad_check) tests/scan/enable_trace.tcl,shift-enable,^SHIFT ENABLE FAIL); \
	exit $$status

.PHONY: flat-timing-bad
flat-timing-bad:
	@mkdir -p $(CHECKS_DIR)/bad
	@status=0; \
	$(call check_bad,MODE=func CORNER=ff CHECK_CASE=tests/cases/flat_timing_lane_parasitics_left_out.tcl \
	  sta -no_splash -exit -threads 4 tests/physical/flat_timing.tcl,flat-timing-parasitics,^FLAT TIMING ERROR: parasitics ff:); \
	exit $$status
