# Spare reports of ECO 2

ECO2_SPARES_RESULTS := $(BUILD)/results/asap7/$(TOP)/eco2
ECO2_SPARES_ODB := $(ECO2_SPARES_RESULTS)/6_final.odb
ECO2_USED_SPARES := $(ECO2_SPARES_RESULTS)/eco2_used_spares.txt
ECO2_SPARES_REPORTS := build/eco2/reports
ECO2_SPARES_FAULTS := $(ECO2_SPARES_REPORTS)/faults

.PHONY: eco2-report-spares eco2-report-spares-fault eco2-report-spare-reach
eco2-report-spares eco2-report-spares-fault eco2-report-spare-reach: private THREADS := 4

# Spares of the ECO's routed database against release 1.5's floorplan, each used spare as the ECO's list has it
eco2-report-spares:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb ODB=$(ECO2_SPARES_ODB) USED_SPARES=$(ECO2_USED_SPARES) \
	  REPORT=$(ECO2_SPARES_REPORTS)/spares.rpt $(PNR_SCRIPT) scripts/report_spares.tcl

# The report must fail on the list with a used spare left out, and on the list with a spare added that the ECO
# left tied
ECO2_SPARE_UNLISTED := spare_middle_2_buf_0
ECO2_SPARE_UNUSED := spare_column3_0_nand_0

eco2-report-spares-fault:
	@mkdir -p $(ECO2_SPARES_FAULTS)
	$(PYTHON) tests/cases/spares_used_list.py drop $(ECO2_USED_SPARES) $(ECO2_SPARES_FAULTS)/spares_unlisted.txt \
	  $(ECO2_SPARE_UNLISTED)
	@if FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb ODB=$(ECO2_SPARES_ODB) USED_SPARES=$(ECO2_SPARES_FAULTS)/spares_unlisted.txt \
	    REPORT=$(ECO2_SPARES_FAULTS)/spares_unlisted.rpt $(PNR_SCRIPT) scripts/report_spares.tcl \
	    > $(ECO2_SPARES_FAULTS)/spares_unlisted.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the spare report passed a list without $(ECO2_SPARE_UNLISTED)"; exit 1; fi
	@grep -E "^FAIL |SPARES REPORT" $(ECO2_SPARES_FAULTS)/spares_unlisted.log
	@if grep -qx "FAIL  $(ECO2_SPARE_UNLISTED) is used but not on the list" $(ECO2_SPARES_FAULTS)/spares_unlisted.log; then \
	  echo "Fault caught: $(ECO2_SPARE_UNLISTED) used but not on the list"; \
	else echo "FAULT NOT CAUGHT: no FAIL line for $(ECO2_SPARE_UNLISTED) used but not on the list"; exit 1; fi
	$(PYTHON) tests/cases/spares_used_list.py add $(ECO2_USED_SPARES) $(ECO2_SPARES_FAULTS)/spares_tied.txt \
	  $(ECO2_SPARE_UNUSED)
	@if FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb ODB=$(ECO2_SPARES_ODB) USED_SPARES=$(ECO2_SPARES_FAULTS)/spares_tied.txt \
	    REPORT=$(ECO2_SPARES_FAULTS)/spares_tied.rpt $(PNR_SCRIPT) scripts/report_spares.tcl \
	    > $(ECO2_SPARES_FAULTS)/spares_tied.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the spare report passed a list with $(ECO2_SPARE_UNUSED), which the ECO left tied"; exit 1; fi
	@grep -E "^FAIL |SPARES REPORT" $(ECO2_SPARES_FAULTS)/spares_tied.log
	@if grep -qx "FAIL  $(ECO2_SPARE_UNUSED) is listed as used but left tied" $(ECO2_SPARES_FAULTS)/spares_tied.log; then \
	  echo "Fault caught: $(ECO2_SPARE_UNUSED) listed as used but left tied"; \
	else echo "FAULT NOT CAUGHT: no FAIL line for $(ECO2_SPARE_UNUSED) listed as used but left tied"; exit 1; fi

# Reach of the spare gates that the ECO left free, by the rule of make report-spare-reach
eco2-report-spare-reach: $(SLOPES)
	ODB=$(ECO2_SPARES_ODB) SPEF=$(basename $(ECO2_SPARES_ODB)).spef SDC=$(basename $(ECO2_SPARES_ODB)).sdc \
	  SLOPES=$(SLOPES) SLOW_PERIOD_PS=$(SPEC_PERIOD_PS) PLATFORM_DIR=$(PLATFORM_DIR) USED_SPARES=$(ECO2_USED_SPARES) \
	  REPORT=$(ECO2_SPARES_REPORTS)/spare_reach.rpt $(PNR_SCRIPT) scripts/report_spare_reach.tcl

# The project's reports on the ECO's routed database: core skew, clock latency, the hold-enable and broadcast
# endpoints at both grades, the threshold mix, the starting utilization, scan_en settling, and the latency from
# the patched bench
.PHONY: eco2-reports
eco2-reports: $(ECO2_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory report-skew report-latency report-endpoints report-vt report-utilization \
	  report-scan-enable check-latency REPORT_ODB=$(ECO2_SPARES_ODB) REPORT_DIR=$(ECO2_SPARES_REPORTS) \
	  BENCH_REPORT=$(or $(filter-out build/signoff/bench/report.json,$(BENCH_REPORT)),build/signoff/eco2-bench/report.json)
