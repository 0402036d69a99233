# Targets that sign-off does not measure: clock insertion and skew, SLVT share,
# utilization by stage and the scan chains

CHECK_DB ?= $(BUILD)/6_final.odb
CHECK_STAGES ?= 2_floorplan 2_scan 3_pdn 4_place 4_stitch 5_1_cts 5_2_grt 5_3_route 5_4_eco 5_5_vt 5_6_hold 6_final
# The chains as the tree stage left them, with its lockup latches
CHAIN_FILE ?= $(BUILD)/scan_chains_cts.txt
CHECK_THREADS ?= 2
CHECK_REPORTS = $(BUILD)/reports

CLOCK_DB = $(CHECK_DB)
SLVT_DB = $(CHECK_DB)
CHAIN_DB = $(CHECK_DB)

CHECKS := check-clock check-slvt check-util check-chains

.PHONY: own-checks $(CHECKS)

# Both corners run even when the first fails
check-clock:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for corner in slow fast; do \
	  CHECK_DB=$(CLOCK_DB) CORNER=$$corner SDC=$(SDC_FUNC) THREADS=$(CHECK_THREADS) SPEF_DIR=$(CHECK_REPORTS) \
	    $(OPENROAD) scripts/check_clock.tcl > $(CHECK_REPORTS)/check_clock_$$corner.txt 2>&1 || status=1; \
	  grep -vE "^(OpenROAD|Features|This program|Components|\[INFO)" $(CHECK_REPORTS)/check_clock_$$corner.txt; \
	done; \
	exit $$status

check-slvt:
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(SLVT_DB) $(OPENROAD) scripts/check_slvt.tcl 2>&1 | tee $(CHECK_REPORTS)/check_slvt.txt; \
	  test $${PIPESTATUS[0]} -eq 0

check-util:
	@mkdir -p $(CHECK_REPORTS)
	BUILD_DIR=$(BUILD) STAGES="$(CHECK_STAGES)" UTIL_REPORT=$(CHECK_REPORTS)/utilization.txt \
	  $(OPENROAD) scripts/check_util.tcl 2>&1 | tee $(CHECK_REPORTS)/check_util.txt; \
	  test $${PIPESTATUS[0]} -eq 0

check-chains:
	@mkdir -p $(CHECK_REPORTS)
	CHECK_DB=$(CHAIN_DB) SCAN_CHAINS=$(CHAIN_FILE) \
	  $(OPENROAD) scripts/check_chains.tcl 2>&1 | tee $(CHECK_REPORTS)/check_chains.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# Every check runs; the first failure does not hide the others
own-checks:
	@mkdir -p $(CHECK_REPORTS)
	@status=0; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(CHECK_REPORTS)/$$check.log 2>&1 && result=PASS || { result=FAIL; status=1; }; \
	  echo "$$check $$result"; \
	done; \
	exit $$status
