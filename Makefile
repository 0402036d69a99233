# hjp: RTL to GDS

SHELL := /bin/bash
TOP := hjp
BUILD ?= build/$(TOP)
THREADS ?= 8
PLACE_DENSITY ?= 0.65
FAST_PLACE ?= 0

# ECO rounds at most, each a repair and a detailed route of the nets that the
# repair touched; the ECO takes up to two
ECO_ROUNDS ?= 2
# 1: the global route stage sizes the clock tree's last buffers and early-sink
# buffers (flow/grt.tcl); 0 keeps release 1.1's tree
CLOCK_SIZING ?= 0

# Combinational target: the core period less clock-to-output, setup and uncertainty
ABC_DELAY_PS ?= 820

# Smallest register group that gets its own clock gate
CLOCK_GATE_MIN ?= 8

export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES := rtl/hjp_pkg.sv $(filter-out rtl/hjp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC := constraints/hjp_func.sdc
SDC_FLOW := constraints/hjp_flow.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
# The flow's constraints with the files that they source
SDC_FLOW_FILES := $(SDC_FLOW) constraints/hjp_func.sdc constraints/hjp_common.sdc
VIEWS := flow/platform.tcl flow/views.tcl flow/design.tcl
BACKEND := $(VIEWS) flow/backend.tcl

YOSYS ?= yosys
OPENROAD ?= openroad -exit -no_init
STAGE_ENV = BUILD_DIR=$(BUILD) TOP=$(TOP) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) SDC_FLOW=$(SDC_FLOW) \
  PLACE_DENSITY=$(PLACE_DENSITY) FAST_PLACE=$(FAST_PLACE) ECO_ROUNDS=$(ECO_ROUNDS) CLOCK_SIZING=$(CLOCK_SIZING)

.PHONY: all synth floorplan scan pdn place cts grt route eco vt hold final gds gds-picture signoff bumps check-bumps count ci ci-flow check-floorplan clean-flow stitch scan-shift reset-x reset-x-synth picture FORCE clock-power clock-report clock-picture tap-status
.DELETE_ON_ERROR:

all: gds

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb
cts: $(BUILD)/5_1_cts.odb
grt: $(BUILD)/5_2_grt.odb
route: $(BUILD)/5_3_route.odb
eco: $(BUILD)/5_4_eco.odb
vt: $(BUILD)/5_5_vt.odb
hold: $(BUILD)/5_6_hold.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

# Each stage has a stamp holding a hash of what it reads (files and settings).
# The stamp is rewritten only when the hash changes, so a stage reruns only when
# its inputs' contents changed.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/1_synth.hash: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/platform.tcl,$(ABC_DELAY_PS) $(CLOCK_GATE_MIN))

$(BUILD)/2_floorplan.hash: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(VIEWS),)

$(BUILD)/2_scan.hash: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/scan.tcl $(VIEWS),)

$(BUILD)/3_pdn.hash: $(BUILD)/2_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(VIEWS),)

$(BUILD)/4_place.hash: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(VIEWS) $(SDC_FILES),$(PLACE_DENSITY) $(FAST_PLACE))

$(BUILD)/5_1_cts.hash: $(BUILD)/4_stitch.odb FORCE
	$(call stamp,$< $(BUILD)/scan_chains.txt flow/cts.tcl flow/clock_tree.tcl flow/scan_lockup.tcl flow/stage.tcl $(BACKEND) $(SDC_FILES),)

$(BUILD)/5_2_grt.hash: $(BUILD)/5_1_cts.odb FORCE
	$(call stamp,$< flow/grt.tcl flow/clock_tree.tcl flow/stage.tcl $(BACKEND) $(SDC_FILES),$(CLOCK_SIZING))

$(BUILD)/5_3_route.hash: $(BUILD)/5_2_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(BACKEND),)

$(BUILD)/5_4_eco.hash: $(BUILD)/5_3_route.odb FORCE
	$(call stamp,$< $(BUILD)/5_2_route.guide flow/eco.sh flow/eco.tcl flow/eco_procs.tcl flow/eco_slacks.tcl flow/eco_route.sh flow/eco_route.tcl flow/clock_wires.tcl scripts/clock_wires.py flow/extract.tcl flow/eco_report.tcl scripts/eco_vs_extract.py flow/stage.tcl $(BACKEND) $(SDC_FLOW_FILES),$(ECO_ROUNDS))

$(BUILD)/5_5_vt.hash: $(BUILD)/5_4_eco.odb FORCE
	$(call stamp,$< $(BUILD)/5_4_eco.spef flow/vt_swap.tcl flow/stage.tcl $(BACKEND) $(SDC_FLOW_FILES),)

$(BUILD)/5_6_hold.hash: $(BUILD)/5_5_vt.odb FORCE
	$(call stamp,$< $(BUILD)/5_4_eco.spef $(BUILD)/5_4_eco.guide $(BUILD)/5_3_route.odb flow/hold_fix.sh flow/hold_fix.tcl flow/eco_procs.tcl flow/eco_route.sh flow/eco_route.tcl flow/clock_wires.tcl scripts/clock_wires.py flow/stage.tcl $(BACKEND) $(SDC_FLOW_FILES),)

$(BUILD)/6_final.hash: $(BUILD)/5_6_hold.odb FORCE
	$(call stamp,$< flow/final.tcl $(BACKEND),)

$(BUILD)/6_gds.hash: $(BUILD)/6_final.odb FORCE
	$(call stamp,$(BUILD)/6_final.def scripts/stream_gds.sh,)

# Stages
$(BUILD)/1_synth.v: $(BUILD)/1_synth.hash
	BUILD_DIR=$(BUILD) TOP=$(TOP) THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" \
	  ABC_DELAY_PS=$(ABC_DELAY_PS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/1_synth.log 2>&1 || (tail -20 $(BUILD)/logs/1_synth.log; false)
	@grep -E "cells$$|Chip area" $(BUILD)/reports/synth_stat.txt

$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.hash
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/logs/2_floorplan.log; false)
	@cat $(BUILD)/reports/floorplan.txt

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.hash
	$(STAGE_ENV) $(OPENROAD) flow/scan.tcl > $(BUILD)/logs/2_scan.log 2>&1 || (tail -20 $(BUILD)/logs/2_scan.log; false)
	@head -3 $(BUILD)/reports/scan.txt

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.hash
	$(STAGE_ENV) $(OPENROAD) flow/pdn.tcl > $(BUILD)/logs/3_pdn.log 2>&1 || (tail -20 $(BUILD)/logs/3_pdn.log; false)
	@cat $(BUILD)/reports/pdn.txt

$(BUILD)/4_place.odb: $(BUILD)/4_place.hash
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl > $(BUILD)/logs/4_place.log 2>&1 || (tail -20 $(BUILD)/logs/4_place.log; false)
	@head -12 $(BUILD)/reports/place.txt

$(BUILD)/5_1_cts.odb: $(BUILD)/5_1_cts.hash
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl > $(BUILD)/logs/5_1_cts.log 2>&1 || (tail -20 $(BUILD)/logs/5_1_cts.log; false)
	@head -12 $(BUILD)/reports/5_1_cts.txt

$(BUILD)/5_2_grt.odb: $(BUILD)/5_2_grt.hash
	$(STAGE_ENV) $(OPENROAD) flow/grt.tcl > $(BUILD)/logs/5_2_grt.log 2>&1 || (tail -20 $(BUILD)/logs/5_2_grt.log; false)
	@cat $(BUILD)/reports/5_2_grt_tree.txt
	@head -12 $(BUILD)/reports/5_2_grt.txt

$(BUILD)/5_3_route.odb: $(BUILD)/5_3_route.hash
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl > $(BUILD)/logs/5_3_route.log 2>&1 || (tail -20 $(BUILD)/logs/5_3_route.log; false)
	@grep -E "Total wire length|Total number of vias|violations" $(BUILD)/logs/5_3_route.log | tail -4

$(BUILD)/5_4_eco.odb: $(BUILD)/5_4_eco.hash
	$(STAGE_ENV) flow/eco.sh > $(BUILD)/logs/5_4_eco.log 2>&1 || (tail -20 $(BUILD)/logs/5_4_eco.log; false)
	@grep -E "^round|^  the|Number of violations|^nets compared" $(BUILD)/logs/5_4_eco.log || echo "no ECO round ran"

$(BUILD)/5_5_vt.odb: $(BUILD)/5_5_vt.hash
	$(STAGE_ENV) $(OPENROAD) flow/vt_swap.tcl > $(BUILD)/logs/5_5_vt.log 2>&1 || (tail -20 $(BUILD)/logs/5_5_vt.log; false)
	@grep -E "^pass|^cells swapped" $(BUILD)/logs/5_5_vt.log

$(BUILD)/5_6_hold.odb: $(BUILD)/5_6_hold.hash
	$(STAGE_ENV) flow/hold_fix.sh > $(BUILD)/logs/5_6_hold.log 2>&1 || (tail -20 $(BUILD)/logs/5_6_hold.log; false)
	@grep -E "^before|^after|^nets touched|^clock nets|^nets compared|Number of violations" $(BUILD)/logs/5_6_hold.log | tail -6

$(BUILD)/6_final.odb: $(BUILD)/6_final.hash
	$(STAGE_ENV) $(OPENROAD) flow/final.tcl > $(BUILD)/logs/6_final.log 2>&1 || (tail -20 $(BUILD)/logs/6_final.log; false)
	@grep -E "^fill cells" $(BUILD)/logs/6_final.log

$(BUILD)/6_final.gds: $(BUILD)/6_gds.hash
	scripts/stream_gds.sh $(BUILD) > $(BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(BUILD)/logs/6_gds.log; false)

# Trial synthesis with another lane count (make count LANES=1): a copy of the
# package with LANES changed, in a folder of its own
count:
	@test -n "$(LANES)" || (echo "count: give LANES=1 or LANES=2"; false)
	@mkdir -p $(BUILD)/lanes$(LANES)/logs $(BUILD)/lanes$(LANES)/reports
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$(LANES);/' rtl/hjp_pkg.sv > $(BUILD)/lanes$(LANES)/hjp_pkg.sv
	grep -q "parameter int LANES = $(LANES);" $(BUILD)/lanes$(LANES)/hjp_pkg.sv
	BUILD_DIR=$(BUILD)/lanes$(LANES) TOP=$(TOP) THREADS=$(THREADS) \
	  RTL_FILES="$(BUILD)/lanes$(LANES)/hjp_pkg.sv $(filter-out rtl/hjp_pkg.sv,$(RTL_FILES))" \
	  ABC_DELAY_PS=$(ABC_DELAY_PS) CLOCK_GATE_MIN=$(CLOCK_GATE_MIN) \
	  $(YOSYS) -c flow/synth.tcl > $(BUILD)/lanes$(LANES)/logs/1_synth.log 2>&1
	@grep -E "cells$$|Chip area|sequential" $(BUILD)/lanes$(LANES)/reports/synth_stat.txt

# Floorplan targets on the placed design
check-floorplan: $(BUILD)/4_place.odb
	BUILD_DIR=$(BUILD) FLOORPLAN_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/4_place.odb \
	  $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/logs/check_floorplan.log; \
	  test $${PIPESTATUS[0]} -eq 0

# CI: the flow through a fast placement (global placement and legalization, no
# repair) in a folder of its own, then its checks
CI_BUILD := $(BUILD)/ci

MODES := func shift capture mbist

ci-flow:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) FAST_PLACE=1 $(CI_BUILD)/4_place.odb
	@status=0; \
	for mode in $(MODES); do \
	  BUILD_DIR=$(CI_BUILD) MODE=$$mode THREADS=2 FAST_PLACE=1 \
	    $(OPENROAD) flow/ci_checks.tcl > $(CI_BUILD)/logs/ci_checks_$$mode.log 2>&1 & \
	done; \
	for mode in $(MODES); do \
	  wait -n || status=1; \
	done; \
	for mode in $(MODES); do \
	  grep -hE "^(FAIL|ci checks|Error)|^Warning: There" $(CI_BUILD)/logs/ci_checks_$$mode.log; \
	done; \
	exit $$status
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) FAST_PLACE=1 check-floorplan

ci:
	bash scripts/ci_steps.sh

# Scan chains on the placed database, and the shift simulation through every chain
stitch: $(BUILD)/4_stitch.odb

$(BUILD)/4_stitch.hash: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/design.tcl,)

$(BUILD)/4_stitch.odb: $(BUILD)/4_stitch.hash
	$(STAGE_ENV) STITCH_INPUT=$(BUILD)/4_place.odb STITCH_OUTPUT=$@ SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  $(OPENROAD) flow/scan_stitch.tcl > $(BUILD)/logs/4_stitch.log 2>&1 || (tail -20 $(BUILD)/logs/4_stitch.log; false)
	@grep -E "^(scan|longest|shortest|lockup|imbalance)" $(BUILD)/logs/4_stitch.log

scan-shift: $(BUILD)/4_stitch.odb
	python3 scripts/scan_shift_sim.py $(BUILD)/4_stitch.odb $(BUILD)/scan_chains.txt --build $(BUILD)/scan_shift

# Four-state simulation: no control output unknown after reset
reset-x:
	RTL_FILES="$(RTL_FILES)" RESET_X_BUILD=$(BUILD)/reset_x scripts/reset_x_sim.sh

reset-x-synth: $(BUILD)/1_synth.v
	RESET_X_BUILD=$(BUILD)/reset_x_synth scripts/reset_x_sim.sh $(BUILD)/1_synth.v

# Unit test of the TAP's MBIST status crossing (Verilator)
TAP_STATUS_BUILD := $(BUILD)/tap_status

tap-status:
	@mkdir -p $(TAP_STATUS_BUILD)
	verilator --binary --timing --timescale 1ns/1ps --sched-zero-delay -j 4 --top-module hjp_tap_status_tb \
	  --Mdir $(TAP_STATUS_BUILD)/obj -o tap_status rtl/hjp_pkg.sv rtl/hjp_sync.sv rtl/hjp_tap.sv \
	  tests/tap_status/hjp_tap_status_tb.sv > $(TAP_STATUS_BUILD)/build.log 2>&1 || (tail -20 $(TAP_STATUS_BUILD)/build.log; false)
	$(TAP_STATUS_BUILD)/obj/tap_status | tee $(TAP_STATUS_BUILD)/run.log; test $${PIPESTATUS[0]} -eq 0

# Layout picture of a database
PICTURE_DB ?= $(BUILD)/4_place.odb
PICTURE_PNG ?= runs/layout_place.png

picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD)/picture_boxes.txt \
	  $(OPENROAD) scripts/write_boxes.tcl > $(BUILD)/logs/picture.log 2>&1
	$${PYTHON_EXE:-python3} scripts/layout_png.py $(BUILD)/picture_boxes.txt $(PICTURE_PNG)

# Feed points of the bump array for the sign-off configuration
bumps: $(BUILD)/3_pdn.odb
	{ echo "# Feed points of the bump array under the M9 straps, written by flow/pdn.tcl"; \
	  echo "# (make bumps copies them here; make check-bumps compares)"; \
	  cat $(BUILD)/bump_sources.toml; } > signoff/hjp.bumps.toml

check-bumps: $(BUILD)/3_pdn.odb
	@tail -n +3 signoff/hjp.bumps.toml | cmp -s - $(BUILD)/bump_sources.toml \
	  && echo "check-bumps PASS" || { echo "check-bumps FAIL: signoff/hjp.bumps.toml differs from the grid's bumps"; false; }

# RTL to GDS, the full sign-off run and the project's own checks. Every part
# runs; the target fails if any fails.
SIGNOFF_OUT ?= build/signoff/hjp
SIGNOFF_JOBS ?= 8
OWN_CHECKS := check-bumps own-checks scan-shift-final mbist-tap-final reset-x-final views check-views

# The run is recorded (runs/signoff.csv), so that the figures quoted in the
# README come from the run that wrote them
signoff: gds
	@mkdir -p $(BUILD)/reports
	@status=0; \
	signoff run signoff/hjp.toml --record --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	  -D synth=$(BUILD)/1_synth.v -D odb=$(BUILD)/6_final.odb -D gds=$(BUILD)/6_final.gds > $(BUILD)/logs/signoff.log 2>&1 & \
	signoff_job=$$!; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(BUILD)/logs/$$check.log 2>&1 && result=PASS || { result=FAIL; status=1; }; \
	  echo "$$check $$result"; \
	done; \
	wait $$signoff_job || status=1; \
	grep -E "^(PASS|FAIL|OPEN|NOTE) |^SIGNOFF" $(BUILD)/logs/signoff.log; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/*.hash $(BUILD)/logs $(BUILD)/reports

-include model/model.mk
-include flow/checks.mk
-include flow/gls.mk
-include flow/handoff.mk

# Picture of the GDS, every layer
GDS_PNG ?= runs/layout_gds.png

gds-picture: $(BUILD)/6_final.gds
	$${PYTHON_EXE:-python3} scripts/gds_png.py $(BUILD)/6_final.gds $(GDS_PNG) 1400

# Clock network power of a stage database at TT, placement-estimated wires,
# under a sign-off run's workload activity, broken down by tree level and kind
# (scripts/stage_power.tcl, scripts/clock_power_breakdown.tcl)
CLOCK_POWER_DB ?= $(BUILD)/5_2_grt.odb
CLOCK_POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
CLOCK_POWER_OUT ?= $(BUILD)/clock_power

clock-power:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	ODB=$(CLOCK_POWER_DB) ACTIVITY=$(CLOCK_POWER_ACTIVITY) OUT=$(CLOCK_POWER_OUT) \
	  $(OPENROAD) -threads 1 scripts/stage_power.tcl > $(BUILD)/logs/clock_power.log 2>&1
	SIGNOFF_DIR=$(CLOCK_POWER_OUT) REPORT=$(BUILD)/reports/clock_power.txt \
	  $(OPENROAD) scripts/clock_power_breakdown.tcl > $(BUILD)/logs/clock_power_breakdown.log 2>&1
	@cat $(BUILD)/reports/clock_power.txt

# The same breakdown of a sign-off run's own power table, and the clock
# network's cells, wire length and sinks on the final layout
clock-report:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	SIGNOFF_DIR=$(SIGNOFF_OUT) REPORT=$(BUILD)/reports/clock_power_signoff.txt \
	  $(OPENROAD) scripts/clock_power_breakdown.tcl > $(BUILD)/logs/clock_power_signoff.log 2>&1
	$(OPENROAD) -python scripts/clock_stats.py $(BUILD)/6_final.odb $(BUILD)/reports/clock_stats.txt \
	  > $(BUILD)/logs/clock_stats.log 2>&1
	@cat $(BUILD)/reports/clock_power_signoff.txt $(BUILD)/reports/clock_stats.txt

# Picture of the clk tree on the final layout: each driver-to-load connection,
# coloured by depth from the clk pin
CLOCK_PNG ?= runs/clock_tree.png

clock-picture: $(BUILD)/6_final.odb
	$(OPENROAD) -python scripts/clock_tree_lines.py $(BUILD)/6_final.odb $(BUILD)/clock_tree_lines.txt \
	  > $(BUILD)/logs/clock_tree_lines.log 2>&1
	$${PYTHON_EXE:-python3} scripts/clock_tree_png.py $(BUILD)/clock_tree_lines.txt $(CLOCK_PNG)
