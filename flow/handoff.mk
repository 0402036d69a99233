# Hand-off views of the final database, and a consumer check for each

VIEWS_DIR ?= $(BUILD)/views

# The flow's results, by absolute path so that the views never rebuild them
# (make gds first)
FINAL_DIR = $(abspath $(BUILD))
HANDOFF_WORK ?= $(BUILD)/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= $(MODES)
HANDOFF_THREADS ?= 2
STA ?= sta -no_init -exit
HANDOFF_PYTHON ?= $${PYTHON_EXE:-python3}
KLAYOUT_TECH ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

VIEW_FILES := $(VIEWS_DIR)/hjp.gds $(VIEWS_DIR)/hjp.lef $(VIEWS_DIR)/hjp.spef $(VIEWS_DIR)/hjp.v $(VIEWS_DIR)/hjp_pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/hjp_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(VIEWS_DIR)/hjp_$(mode).sdc) \
  $(VIEWS_DIR)/hjp.stil $(VIEWS_DIR)/hjp_scan.def
HANDOFF_ENV = BUILD_DIR=$(BUILD) VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(HANDOFF_WORK) THREADS=$(HANDOFF_THREADS)

.PHONY: views check-views check-view-gds check-view-lef check-view-liberty check-view-sdc check-view-scan

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# GDS: the streamed layout that sign-off reads, with its checksum
$(VIEWS_DIR)/hjp.gds: $(FINAL_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@
	cd $(@D) && sha256sum hjp.gds > hjp.gds.sha256
	@cmp -s $< $@

# SPEF and the simulation netlist: one extraction, as the kit has one rules file
$(VIEWS_DIR)/hjp.spef: $(FINAL_DIR)/6_final.odb flow/handoff_parasitics.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff_parasitics.tcl > $(HANDOFF_WORK)/parasitics.log 2>&1 || (tail -20 $(HANDOFF_WORK)/parasitics.log; false)

$(VIEWS_DIR)/hjp.v: $(VIEWS_DIR)/hjp.spef
	@test -s $@

# LVS netlist: the flow's, with supply pins and every physical cell
$(VIEWS_DIR)/hjp_pg.v: $(FINAL_DIR)/6_final_pg.v
	@mkdir -p $(@D)
	{ echo "// LVS netlist of hjp with supply pins, $< copied by flow/handoff.mk"; cat $<; } > $@

$(VIEWS_DIR)/hjp.lef: $(FINAL_DIR)/6_final.odb flow/handoff_abstract.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || (tail -20 $(HANDOFF_WORK)/abstract.log; false)

$(VIEWS_DIR)/hjp_%.sdc: $(FINAL_DIR)/6_final.odb $(VIEWS_DIR)/hjp.spef flow/handoff_sdc.tcl $(SDC_FILES)
	$(HANDOFF_ENV) MODE=$* $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$*.log; false)

# Timing models: one session per corner, that corner's libraries only
$(VIEWS_DIR)/hjp_%.lib: $(FINAL_DIR)/6_final.odb $(VIEWS_DIR)/hjp.spef $(VIEWS_DIR)/hjp_func.sdc flow/handoff_timing.tcl
	$(HANDOFF_ENV) CORNER=$* $(OPENROAD) flow/handoff_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/timing_$*.log; false)

$(VIEWS_DIR)/hjp.stil: $(FINAL_DIR)/scan_chains_cts.txt scripts/handoff_stil.tcl
	@mkdir -p $(@D)
	tclsh scripts/handoff_stil.tcl $< $@ $(VIEWS_DIR)/hjp_scan.def

$(VIEWS_DIR)/hjp_scan.def: $(VIEWS_DIR)/hjp.stil
	@test -s $@

# Consumer checks: every one runs, the target fails if any fails
HANDOFF_CHECKS := check-view-gds check-view-lef check-view-liberty check-view-sdc check-view-scan

check-views:
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-view-gds:
	@cd $(VIEWS_DIR) && sha256sum --quiet -c hjp.gds.sha256 && echo "PASS gds: hjp.gds matches hjp.gds.sha256" \
	  || { echo "FAIL gds: hjp.gds does not match its checksum"; false; }
	@cmp -s $(VIEWS_DIR)/hjp.gds $(FINAL_DIR)/6_final.gds && echo "PASS gds: hjp.gds is $(FINAL_DIR)/6_final.gds" \
	  || { echo "FAIL gds: hjp.gds differs from $(FINAL_DIR)/6_final.gds"; false; }

check-view-lef:
	@$(HANDOFF_PYTHON) scripts/handoff_check_lef.py $(VIEWS_DIR)/hjp.lef $(VIEWS_DIR)/hjp.gds $(FINAL_DIR)/6_final.def $(KLAYOUT_TECH) \
	  $(VIEWS_DIR)/hjp_pg.v 2>&1 | tee $(HANDOFF_WORK)/check_lef.log; test $${PIPESTATUS[0]} -eq 0

check-view-liberty:
	@status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR) WORK_DIR=$(HANDOFF_WORK) CORNER=$$corner \
	    $(STA) -threads $(HANDOFF_THREADS) scripts/handoff_check_liberty.tcl > $(HANDOFF_WORK)/check_liberty_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|model|flat|compared|tolerance|Error)" $(HANDOFF_WORK)/check_liberty_$$corner.log; \
	done; \
	exit $$status

check-view-sdc:
	@status=0; \
	for mode in $(HANDOFF_MODES); do \
	  VIEWS_DIR=$(VIEWS_DIR) MODE=$$mode \
	    $(STA) -threads $(HANDOFF_THREADS) scripts/handoff_check_sdc.tcl > $(HANDOFF_WORK)/check_sdc_$$mode.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|  |Error)" $(HANDOFF_WORK)/check_sdc_$$mode.log; \
	done; \
	exit $$status

check-view-scan:
	@VIEWS_DIR=$(VIEWS_DIR) $(STA) -threads $(HANDOFF_THREADS) scripts/handoff_check_scan.tcl > $(HANDOFF_WORK)/check_scan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|stil|traced|Error)" $(HANDOFF_WORK)/check_scan.log; exit $$status
