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
