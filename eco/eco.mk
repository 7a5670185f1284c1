# ECO 2 of release 1.6: CTRL.CLEAR also clears STATUS.STREAMS_DONE, and STATUS bit 5 becomes the sticky flag
# OVERREAD, made from the spare cells of release 1.5 in the metal and via layers alone.
#
# The locked RTL and testbench stay as release 1.5 has them. eco/rtl.patch and eco/tb.patch are applied to a
# copy in build/eco2/src, which designs/edec_eco2.json and designs/edec_eco2_1500.json name.

ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco2-sources eco2-sources-base

# The patched copy of the RTL and the testbench
eco2-sources:
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || { echo "ECO 2: $$patch does not apply"; exit 1; }; \
	done
	@echo "ECO 2: $(ECO2_PATCHES) applied to a copy in $(ECO2_SRC)"

# The patched testbench on the unpatched RTL, so that each new test is seen to fail on release 1.5's RTL
eco2-sources-base:
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r rtl tb $(ECO2_SRC)/
	@patch -s -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < eco/tb.patch || { echo "ECO 2: eco/tb.patch does not apply"; exit 1; }
	@echo "ECO 2: eco/tb.patch alone applied to a copy in $(ECO2_SRC)"

# Synthesis of the patched RTL, with the script and settings of the base, which sign-off's equivalence
# compares with the ECO's routed netlist
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_SYNTH := $(ECO2)/synth

ECO2_SYNTH_COMMAND = $(subst SYNTH_INCLUDES="$(RTL_INCLUDES)",SYNTH_INCLUDES="$(ECO2_SRC)/rtl",$(subst \
  SYNTH_SOURCES="$(RTL_FILES)",SYNTH_SOURCES="$(ECO2_RTL_FILES)",$(subst SYNTH_RESULTS=$(RESULTS),SYNTH_RESULTS=$(ECO2_SYNTH),$(SYNTH_COMMAND))))

.PHONY: eco2-synth
eco2-synth: eco2-sources
	@rm -rf $(ECO2_SYNTH) && mkdir -p $(ECO2_SYNTH)
	@echo "Synthesis of the patched RTL, log in $(ECO2_SYNTH)/synth.log"
	@$(ECO2_SYNTH_COMMAND) > $(ECO2_SYNTH)/synth.log 2>&1
	@tail -n 6 $(ECO2_SYNTH)/synth.log

# The ECO stage on release 1.5's routed database, in a flow variant of its own
ECO2_START_SHA256 := bd0f2df52bb21a967e8673f8e0a1dee2f970d7d91ee249da77258b5487b516eb
ECO2_RESULTS := $(BUILD)/results/asap7/$(TOP)/eco2
ECO2_REPORTS := $(BUILD)/reports/asap7/$(TOP)/eco2
ECO2_SCRIPTS := eco/eco2.tcl eco/chains.tcl $(FINAL_SCRIPTS)
ECO2_FLOW = ECO_CHAIN_SCRIPT=$(CURDIR)/eco/chains.tcl $(ORFS) FLOW_VARIANT=eco2
ECO2_NETLIST := $(ECO2_RESULTS)/6_final_netlist.v

# Stop unless a routed DEF is release 1.5's, byte for byte
eco2_check_start = sha=$$(sha256sum $(1) | cut -d' ' -f1); \
  if [ "$$sha" != "$(ECO2_START_SHA256)" ]; then \
    echo "ECO 2 START FAIL: $(1) has sha256 $$sha, not release 1.5's $(ECO2_START_SHA256)"; exit 1; fi; \
  echo "ECO 2: the start $(1) is release 1.5's routed DEF ($(ECO2_START_SHA256))"

.PHONY: eco2 eco2-netlist eco2-start-fault

$(HASHES)/eco2.hash: $(RESULTS)/6_final.gds FORCE
	$(call update_hash,cat $(HASHES)/final.hash; sha256sum $(ECO2_SCRIPTS))

eco2: $(ECO2_RESULTS)/6_final.gds

eco2 eco2-netlist: private THREADS := 8

define eco2_stage
	@$(call eco2_check_start,$(RESULTS)/6_final.def)
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS) $(BUILD)/logs/asap7/$(TOP)/eco2 $(BUILD)/objects/asap7/$(TOP)/eco2
	mkdir -p $(ECO2_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO2_RESULTS)/5_2_eco2_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO2_RESULTS)/5_2_eco2_start.sdc
	$(ECO2_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=5_2_eco2
	cp $(ECO2_RESULTS)/5_2_eco2_start.sdc $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_FLOW) do-finish
	$(ECO2_FLOW) do-gds
	@head -n 3 $(ECO2_REPORTS)/5_2_eco2.rpt
	ODB=$(ECO2_RESULTS)/6_final.odb NETLIST=$(ECO2_NETLIST) FUNCTIONAL_NETLIST=$(ECO2_RESULTS)/6_final_functional.v \
	  $(PNR_SCRIPT) flow/write_netlist.tcl
endef

$(ECO2_RESULTS)/6_final.gds: $(HASHES)/eco2.hash
	$(eco2_stage)

# The stage again on the base's results as they stand, with no rule to remake them. Sign-off's fault check copies
# the build with only the files that it is told of, so a copy cannot remake the base.
.PHONY: eco2-rerun
eco2-rerun: private THREADS := 8
eco2-rerun:
	$(eco2_stage)

# Netlist of the ECO's routed design
eco2-netlist: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_RESULTS)/6_final.gds

# The stage must stop on a start that is not release 1.5's: a copy of the DEF with one placed cell fixed
eco2-start-fault: $(RESULTS)/6_final.gds
	@mkdir -p $(ECO2)/faults
	sed '0,/ + PLACED /s/ + PLACED / + FIXED /' $(RESULTS)/6_final.def > $(ECO2)/faults/start.def
	@if ($(call eco2_check_start,$(ECO2)/faults/start.def)) > $(ECO2)/faults/start.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the ECO stage took a start that is not release 1.5's"; exit 1; fi
	@cat $(ECO2)/faults/start.log
	@grep -q "^ECO 2 START FAIL" $(ECO2)/faults/start.log && echo "Fault caught: a start other than release 1.5's"

# Setup and hold through every net that the ECO changed, at both grades (slow corner) and at the fast corner
ECO2_REPORT_DIR := $(ECO2)/reports
.PHONY: eco2-timing
eco2-timing: private THREADS := 3
eco2-timing: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_REPORT_DIR)
	@nets="$$(sed -n '/^net .*wire (um)$$/,/^total/p' $(ECO2_REPORTS)/5_2_eco2.rpt | sed '1d;$$d' | cut -d' ' -f1)"; \
	for run in start:$(RESULTS)/6_final.odb eco:$(ECO2_RESULTS)/6_final.odb; do \
	  label=$${run%%:*}; odb=$${run#*:}; \
	  for grade in slow:$(SPEC_PERIOD_PS) slow:$(FAST_PERIOD_PS) fast:$(FAST_PERIOD_PS); do \
	    corner=$${grade%%:*}; period=$${grade#*:}; \
	    existing=""; for net in $$nets; do case $$net in eco2_*) [ $$label = start ] || existing="$$existing $$net";; *) existing="$$existing $$net";; esac; done; \
	    CORNER=$$corner EDEC_CLK_PERIOD_PS=$$period ODB=$$odb SDC=$(FUNC_SDC) NETS="$$existing" PLATFORM_DIR=$(PLATFORM_DIR) \
	      REPORT=$(ECO2_REPORT_DIR)/timing_$${label}_$${corner}_$$period.rpt $(PNR_SCRIPT) eco/report_eco2.tcl \
	      > $(ECO2_REPORT_DIR)/timing_$${label}_$${corner}_$$period.log 2>&1 || exit 1; \
	    tail -n 2 $(ECO2_REPORT_DIR)/timing_$${label}_$${corner}_$$period.rpt | sed "s/^/$$label $$corner $$period ps: /"; \
	  done; \
	done

# Hand-off views of the ECO at both grades, kept apart from release 1.5's, and their committed copies
ECO2_VIEW_DIR := build/eco2-views
ECO2_VIEW_DIR_1500 := build/eco2-views-1500
ECO2_VIEW_RELEASE_DIR := views/eco2

.PHONY: eco2-views eco2-views-release eco2-views-check
eco2-views eco2-views-check: private THREADS := 4

eco2-views: $(ECO2_NETLIST)
	$(call write_views,$(ECO2_RESULTS),$(ECO2_VIEW_DIR),$(SPEC_PERIOD_PS))
	$(call write_views,$(ECO2_RESULTS),$(ECO2_VIEW_DIR_1500),$(FAST_PERIOD_PS))
	@if cmp -s $(ECO2_VIEW_DIR)/edec.lef views/edec.lef; then echo "edec.lef: equal to release 1.5's"; \
	  else echo "ECO 2 VIEWS FAIL: edec.lef differs from release 1.5's"; exit 1; fi

eco2-views-release: eco2-views
	@mkdir -p $(ECO2_VIEW_RELEASE_DIR)
	cp $(addprefix $(ECO2_VIEW_DIR)/,$(VIEW_RELEASE)) $(ECO2_VIEW_RELEASE_DIR)/
	@for mode in $(VIEW_MODES); do cp $(ECO2_VIEW_DIR_1500)/edec_$$mode.sdc $(ECO2_VIEW_RELEASE_DIR)/edec_1500_$$mode.sdc; done

eco2-views-check:
	@$(call VIEW_CHECK,$(ECO2_VIEW_DIR),$(ECO2_VIEW_CHECK_DIR),$(ECO2_RESULTS)/6_final.odb)
	@$(call VIEW_CHECK,$(ECO2_VIEW_DIR_1500),$(ECO2_VIEW_CHECK_DIR)-1500,$(ECO2_RESULTS)/6_final.odb,$(FAST_PERIOD_PS))
ECO2_VIEW_CHECK_DIR := build/eco2-views-check

# Scan shift through every chain of the ECO's netlist, the flag's flop on chain 12, and the four-state reset
# simulation of the patched RTL and of the ECO's netlist, whose STATUS read after the reset must give 0xE with
# STREAMS_DONE and OVERREAD known
.PHONY: eco2-scan-shift eco2-reset-sim
eco2-scan-shift eco2-reset-sim: private RTL_FILES := $(ECO2_RTL_FILES)
eco2-scan-shift eco2-reset-sim: private RTL_INCLUDES := $(ECO2_SRC)/rtl

eco2-scan-shift: $(ECO2_NETLIST)
	@$(SCAN_SIM) shift $(ECO2_NETLIST) $(ECO2)/scan-sim/shift

eco2-reset-sim: $(ECO2_NETLIST) eco2-sources
	@$(SCAN_SIM) reset rtl $(ECO2)/scan-sim/reset-rtl
	@$(SCAN_SIM) reset $(ECO2_NETLIST) $(ECO2)/scan-sim/reset-netlist

# Picture of the change: the used spares labelled by island, the new nets in the first colour and the rerouted ones
# in the second
.PHONY: eco2-picture
eco2-picture: $(ECO2_RESULTS)/6_final.gds
	PLATFORM_DIR=$(PLATFORM_DIR) ROUTED_DEF=$(ECO2_RESULTS)/6_final.def USED_SPARES=$(ECO2_RESULTS)/eco2_used_spares.txt \
	  NETS="$$(sed -n '/^net .*wire (um)$$/,/^total/p' $(ECO2_REPORTS)/5_2_eco2.rpt | sed '1d;$$d' | cut -d' ' -f1 | grep -v tie_lo)" \
	  PICTURE=runs/edec_eco2.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui scripts/eco_picture.tcl

# Merged shapes of every drawing layer of the ECO's GDS against release 1.5's: the base layers, V0, M1 and V7 to V9
# must not change
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)
ECO2_FROZEN_MASKS := well,fin,Gate,Dummy,GCut,Active,Nselect,Pselect,LIG,LISD,SDT,SLVT,LVT,SRAMVT,V0,M1,V7,M8,V8,M9,V9
.PHONY: eco2-masks eco2-masks-fault
eco2-masks: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2_REPORT_DIR)
	$(KLAYOUT_PYTHON) scripts/compare_masks.py $(RESULTS)/6_final.gds $(ECO2_RESULTS)/6_final.gds \
	  --frozen $(ECO2_FROZEN_MASKS) --report $(ECO2_REPORT_DIR)/masks.rpt

# The compare must fail on the ECO's GDS with one M1 shape added, compared on V0 to V1 alone
eco2-masks-fault: $(ECO2_RESULTS)/6_final.gds
	@mkdir -p $(ECO2)/faults
	$(KLAYOUT_PYTHON) tests/cases/masks_add_m1.py $(ECO2_RESULTS)/6_final.gds $(ECO2)/faults/added_m1.gds
	@if $(KLAYOUT_PYTHON) scripts/compare_masks.py $(RESULTS)/6_final.gds $(ECO2)/faults/added_m1.gds \
	    --frozen $(ECO2_FROZEN_MASKS) --layers V0,M1,V1 --report $(ECO2)/faults/masks.rpt > $(ECO2)/faults/masks.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the mask compare passed an added M1 shape"; exit 1; fi
	@grep -E "^FAIL |MASK COMPARE" $(ECO2)/faults/masks.log
	@grep -q "^FAIL  M1 changed in " $(ECO2)/faults/masks.log && echo "Fault caught: an added M1 shape"

# The patched testbench on the patched RTL, and on release 1.5's RTL, where each new test must fail
.PHONY: eco2-bench eco2-bench-fault
eco2-bench eco2-bench-fault: private THREADS := 4

eco2-bench: eco2-sources
	$(SIGNOFF) run signoff/edec_eco2.toml -j $(THREADS) --only lock,design,bench --out build/signoff/eco2-bench

eco2-bench-fault: eco2-sources-base
	@if $(SIGNOFF) run signoff/edec_eco2.toml -j $(THREADS) --only design,bench --out build/signoff/eco2-bench-base \
	    > $(ECO2)/bench-base.log 2>&1; then \
	  echo "FAULT NOT CAUGHT: the patched bench passed release 1.5's RTL"; exit 1; fi
	@grep -E "^ *fail run/" $(ECO2)/bench-base.log | cut -c1-160
	@grep -q "fail run/" $(ECO2)/bench-base.log && echo "Fault caught: release 1.5's RTL fails the patched bench"
	@$(MAKE) --no-print-directory eco2-sources

# Sign-off's gate-level runs of the patched bench on the ECO's netlists, on their own and spread over the threads:
# the command of the ECO's own fault, which the faults check runs in a copy with the fault planted and in a clean
# copy. Planted under the gatesim check itself, the fault's runs go one after another on one core (about an hour
# for each copy)
.PHONY: eco2-gatesim
ECO2_GATESIM_CONFIG ?= signoff/edec_eco2.toml
eco2-gatesim: private THREADS := 8
eco2-gatesim: eco2-sources
	$(SIGNOFF) run $(ECO2_GATESIM_CONFIG) -j $(THREADS) --only gatesim --out build/signoff/eco2-gatesim

# Sign-off's checks on the ECO that CI runs at the faster grade: the frozen start, the proof of the routed netlist
# against the resynthesized patched RTL, routing and slack
.PHONY: eco2-layout-checks
eco2-layout-checks: private THREADS := 8
eco2-layout-checks: $(ECO2_RESULTS)/6_final.gds eco2-synth
	$(SIGNOFF) run signoff/edec_eco2_1500.toml -j $(THREADS) --only lock,frozen,equiv,routing,slack \
	  --out build/signoff/eco2-layout
