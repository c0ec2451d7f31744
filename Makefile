# ==============================================================================
# Makefile    Cuillin-ICAL implementation flow
# ==============================================================================

# A run repeats exactly for a given thread count
DESIGN        ?= cuillin_ical
THREADS       ?= 8
BUILD         ?= build/flow
VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))

export DESIGN THREADS BUILD VERILOG_FILES
export TMPDIR := /tmp

# Magic, which sign-off's LVS runs, stops with a segmentation fault at its
# start when HOME is not set at all (run 010); an empty HOME serves
ifeq ($(origin HOME),undefined)
export HOME :=
endif

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
LOGS     := $(BUILD)/logs

FLOW_COMMON := flow/setup.tcl flow/open.tcl
SDC_FILES   := constraints/func.sdc constraints/shift.sdc

# A stage is redone when the content of one of its inputs changes, not its
# date: a fresh checkout over a kept build folder redoes nothing that it does
# not need. Each input file has a stamp holding its checksum, rewritten only
# when the checksum differs, and the stages depend on the stamps.
STAMPS := $(BUILD)/.inputs
in = $(addprefix $(STAMPS)/,$(addsuffix .sha256,$(1)))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: FORCE
FORCE:
.PRECIOUS: $(STAMPS)/%.sha256

.PHONY: synth scan floorplan place check-floorplan check-floorplan-case clean-flow
.PHONY: cts global-route route eco final gds views
.PHONY: check test test-model test-cases test-function early signoff
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v
scan: $(BUILD)/2_scan.odb
floorplan: $(BUILD)/3_floorplan.odb
place: $(BUILD)/4_gate.ok

$(BUILD)/1_synth.v: $(call in,flow/synth.tcl flow/setup.tcl $(VERILOG_FILES))
	@mkdir -p $(LOGS)
	yosys -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

$(BUILD)/2_scan.odb: $(call in,flow/scan.tcl $(FLOW_COMMON)) $(BUILD)/1_synth.v
	$(OPENROAD) -log $(LOGS)/2_scan.log flow/scan.tcl

$(BUILD)/3_floorplan.odb: $(call in,flow/floorplan.tcl flow/replicate.tcl flow/pdn.tcl flow/pin_access.tcl $(FLOW_COMMON)) $(BUILD)/2_scan.odb
	$(OPENROAD) -log $(LOGS)/3_floorplan.log flow/floorplan.tcl
	$(OPENROAD) -log $(LOGS)/3_pin_access.log flow/pin_access.tcl

$(BUILD)/4_place.odb: $(call in,flow/place.tcl flow/scan_stitch.tcl flow/ties.tcl $(FLOW_COMMON) constraints/func.sdc) $(BUILD)/3_floorplan.odb
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl

# The gate holds the placed design to its constraints in both modes
$(BUILD)/4_gate.ok: $(call in,flow/gate.tcl flow/gate_layout.tcl $(FLOW_COMMON) $(SDC_FILES)) $(BUILD)/4_place.odb
	rm -f $@
	MODE=func $(OPENROAD) -log $(LOGS)/4_gate_func.log flow/gate.tcl
	MODE=shift $(OPENROAD) -log $(LOGS)/4_gate_shift.log flow/gate.tcl
	touch $@

cts: $(BUILD)/5_cts.odb
global-route: $(BUILD)/6_1_global_route.odb
route: $(BUILD)/6_2_route.odb
eco: $(BUILD)/6_4_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/5_cts.odb: $(call in,flow/cts.tcl flow/shift_hold.tcl flow/report.tcl $(FLOW_COMMON) $(SDC_FILES)) $(BUILD)/4_gate.ok
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl
	SHIFT_IN=$(BUILD)/5_2_cts_func.odb SHIFT_OUT=$@ SHIFT_TAG=5_cts \
	  $(OPENROAD) -log $(LOGS)/5_cts_shift.log flow/shift_hold.tcl

$(BUILD)/6_1_global_route.odb: $(call in,flow/global_route.tcl flow/macro_diodes.tcl flow/report.tcl $(FLOW_COMMON) constraints/func.sdc) $(BUILD)/5_cts.odb
	$(OPENROAD) -log $(LOGS)/6_1_global_route.log flow/global_route.tcl

$(BUILD)/6_2_route.odb: $(call in,flow/detail_route.tcl flow/route_common.tcl $(FLOW_COMMON)) $(BUILD)/6_1_global_route.odb
	$(OPENROAD) -log $(LOGS)/6_2_route.log flow/detail_route.tcl

# Timing repair on the routed database: a functional round, then shift hold
ECO_SCRIPTS := flow/eco.tcl flow/macro_diodes.tcl flow/extract.tcl flow/extract_stage.tcl flow/route_common.tcl flow/report.tcl

$(BUILD)/6_3_eco.odb: $(call in,$(ECO_SCRIPTS) $(FLOW_COMMON) $(SDC_FILES)) $(BUILD)/6_2_route.odb
	EXTRACT_IN=$(BUILD)/6_2_route.odb EXTRACT_PREFIX=$(BUILD)/6_3_eco_input \
	  $(OPENROAD) -log $(LOGS)/6_3_eco_extract.log flow/extract_stage.tcl
	ECO_IN=$(BUILD)/6_2_route.odb ECO_OUT=$@ ECO_MODE=func ECO_TAG=6_3_eco \
	  $(OPENROAD) -log $(LOGS)/6_3_eco.log flow/eco.tcl

$(BUILD)/6_4_eco.odb: $(call in,$(ECO_SCRIPTS) $(FLOW_COMMON) $(SDC_FILES)) $(BUILD)/6_3_eco.odb
	EXTRACT_IN=$(BUILD)/6_3_eco.odb EXTRACT_PREFIX=$(BUILD)/6_4_eco_input \
	  $(OPENROAD) -log $(LOGS)/6_4_eco_extract.log flow/extract_stage.tcl
	ECO_IN=$(BUILD)/6_3_eco.odb ECO_OUT=$@ ECO_MODE=shift ECO_TAG=6_4_eco \
	  $(OPENROAD) -log $(LOGS)/6_4_eco.log flow/eco.tcl

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb
$(BUILD)/6_final.odb: $(call in,flow/finish.tcl flow/extract.tcl flow/report.tcl $(FLOW_COMMON) constraints/func.sdc) $(BUILD)/6_4_eco.odb
	$(OPENROAD) -log $(LOGS)/6_final.log flow/finish.tcl

# Hand-off views: abstract, timing model of each mode at each corner,
# netlist, parasitics and constraints, under $(BUILD)/views. Each model takes
# a probe and a model session of its own; the four run side by side at a
# fixed thread count.
TIMING_VIEWS  := func_slow func_fast shift_slow shift_fast
VIEWS_THREADS := 4
VIEWS_OPENROAD := openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

views: $(BUILD)/views/$(DESIGN).lef

$(BUILD)/views/$(DESIGN).lef: $(call in,flow/views.tcl $(FLOW_COMMON) flow/extract.tcl $(SDC_FILES)) $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/views
	@pids=; for view in $(TIMING_VIEWS); do \
	  ( VIEW=$$view STEP=probe $(VIEWS_OPENROAD) -log $(LOGS)/views_$${view}_probe.log flow/views.tcl > /dev/null && \
	    VIEW=$$view STEP=model $(VIEWS_OPENROAD) -log $(LOGS)/views_$$view.log flow/views.tcl > /dev/null ) & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for view in $(TIMING_VIEWS); do tail -n 1 $(LOGS)/views_$$view.log; done; \
	exit $$status
	cp $(BUILD)/6_final.v $(BUILD)/views/$(DESIGN).v
	cp $(BUILD)/6_final_slow.spef $(BUILD)/views/$(DESIGN)_slow.spef
	cp $(BUILD)/6_final_fast.spef $(BUILD)/views/$(DESIGN)_fast.spef
	cp constraints/func.sdc $(BUILD)/views/$(DESIGN)_func.sdc
	cp constraints/shift.sdc $(BUILD)/views/$(DESIGN)_shift.sdc
	VIEW=lef $(OPENROAD) -log $(LOGS)/views_lef.log flow/views.tcl

# ------------------------------------------------------------------------------
# Layout stream
# ------------------------------------------------------------------------------

# KLayout finds the LEF files relative to the DEF's folder, so the technology
# file is written beside the DEF. The SRAM views hold empty placeholder cells.
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES   := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
STREAM_LEFS  := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/lef/$(sram).lef)
STREAM_GDS   := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
                $(foreach sram,$(SRAM_NAMES),$(SRAM_VIEWS)/gds/$(sram).gds)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD) \
	  --map-files $(KIT_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd layer_map="" \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

check-floorplan: $(BUILD)/4_gate.ok
	CHECK_DB=$(BUILD)/4_place.odb CHECK_START_DB=$(BUILD)/3_floorplan.odb \
	  $(OPENROAD) -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl

# The kernel SRAM turned with its pins to the die edge must be refused
check-floorplan-case: $(BUILD)/4_gate.ok
	! CHECK_DB=$(BUILD)/4_place.odb CHECK_START_DB=$(BUILD)/3_floorplan.odb \
	  CHECK_OVERLAY=tests/cases/kernel_sram_facing_west.def \
	  $(OPENROAD) -log $(LOGS)/check_floorplan_case.log scripts/check_floorplan.tcl
	grep -q "^FAIL kernel pins" $(LOGS)/check_floorplan_case.log

clean-flow:
	rm -rf $(BUILD)

# ------------------------------------------------------------------------------
# Verification and continuous integration
# ------------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_CORES  ?= 6
SIGNOFF_OUT    ?= build/signoff/full

test-model:
	python3 model/test_model.py

# The committed cases must be what the generator and model give today. The
# layout cases (*.def, *.gds) and the cut report (*.rpt) are not the generator's;
# the antenna case is tests/gen_antenna_case.py's (measure-antennas-case).
test-cases:
	rm -rf build/cases
	python3 tests/gen_cases.py --folder build/cases
	diff -r -q build/cases tests/cases --exclude='*.def' --exclude='*.rpt' --exclude='*.gds'

test-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(SIGNOFF_CORES) --out build/signoff/function

test: test-model test-cases test-function test-idle-gate

# The input gate must be closed through the idle stretch ahead of each column
# that ends one, and must be seen to fail when that idle is cut short
.PHONY: test-idle-gate

test-idle-gate:
	@mkdir -p build/scripts
	python3 scripts/check_idle_gate.py --stim tests/cases/long_idle.stim --out build/scripts/idle_gate
	! python3 scripts/check_idle_gate.py --stim tests/cases/short_idle.stim --out build/scripts/idle_gate_short \
	  > build/scripts/idle_gate_short.log
	grep -q "^FAIL idle gate: .* shortest closed time [0-9]* cycles (at least 1000)" build/scripts/idle_gate_short.log

# Constraints and taps of the placed database in every mode and corner
early: $(BUILD)/4_gate.ok
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/4_place.odb --out build/signoff/early

check: test place check-floorplan check-floorplan-case early measure-antennas-case

# The whole build to GDS, the project's scripts on the final layout, each
# seen to fail on its bad input, and the sign-off run with its record
SIGNOFF_MEASURE := FANOUT_DB=$(BUILD)/6_final.odb SCAN_DB=$(BUILD)/6_final.odb

# The layout antenna check takes over half an hour on one core, so it runs
# beside the sign-off run, and the target fails if either does.
signoff: $(BUILD)/6_final.gds $(BUILD)/views/$(DESIGN).lef
	$(MAKE) $(SIGNOFF_MEASURE) measure measure-cases measure-antennas-case
	$(MAKE) measure-antennas > $(ANTENNA)/measure.log 2>&1 & antennas=$$!; \
	  signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT); status=$$?; \
	  wait $$antennas || { cat $(ANTENNA)/measure.log; exit 1; }; tail -n 2 $(ANTENNA)/measure.log; exit $$status
	$(MAKE) $(SIGNOFF_MEASURE) measure-clock-power measure-clock-power-case
	$(MAKE) read-views read-views-case read-views-derate-case read-views-flat-case table-linearity

# ------------------------------------------------------------------------------
# Target measurements
# ------------------------------------------------------------------------------

MEASURE_THREADS := 4
MEASURE_LOGS    := build/scripts
MEASURE         := THREADS=$(MEASURE_THREADS) openroad -no_init -no_splash -exit -threads $(MEASURE_THREADS)

FANOUT_DB    ?= $(BUILD)/4_place.odb
UTIL_DB      ?= $(BUILD)/3_floorplan.odb
HOLD_PRE_DB  ?= $(BUILD)/5_1_clock_tree.odb
HOLD_POST_DB ?= $(BUILD)/6_final.odb
POWER_DB     ?= $(BUILD)/6_final.odb
SCAN_DB      ?= $(BUILD)/4_place.odb

.PHONY: measure measure-cases
.PHONY: measure-latency measure-unknown measure-fanout measure-hold measure-utilization
.PHONY: measure-idle-power measure-idle-power-closed measure-scan
.PHONY: measure-latency-case measure-unknown-case measure-fanout-case measure-hold-case
.PHONY: measure-utilization-case measure-idle-power-case measure-scan-case
.PHONY: measure-clock measure-clock-slow measure-clock-fast measure-clock-case measure-clock-skew-case
.PHONY: measure-clock-power measure-clock-power-case
.PHONY: read-views read-views-case read-views-derate-case read-views-flat-case table-linearity
.PHONY: $(addprefix read-views-,lef $(TIMING_VIEWS)) $(addprefix read-views-flat-,$(TIMING_VIEWS))

measure: measure-latency measure-unknown measure-fanout measure-hold measure-utilization \
  measure-idle-power measure-idle-power-closed measure-scan measure-clock

measure-cases: measure-latency-case measure-unknown-case measure-fanout-case measure-hold-case \
  measure-utilization-case measure-idle-power-case measure-scan-case measure-clock-case \
  measure-clock-skew-case

measure-latency:
	python3 scripts/measure_latency.py

measure-unknown:
	python3 scripts/check_unknown.py

measure-fanout: $(FANOUT_DB)
	@mkdir -p $(MEASURE_LOGS)
	FANOUT_DB=$(FANOUT_DB) $(MEASURE) -log $(MEASURE_LOGS)/fanout.log scripts/fanout.tcl

measure-hold: $(HOLD_PRE_DB) $(HOLD_POST_DB)
	@mkdir -p $(MEASURE_LOGS)
	HOLD_PRE_DB=$(HOLD_PRE_DB) HOLD_POST_DB=$(HOLD_POST_DB) \
	  $(MEASURE) -log $(MEASURE_LOGS)/hold_buffers.log scripts/hold_buffers.tcl

measure-utilization: $(UTIL_DB)
	@mkdir -p $(MEASURE_LOGS)
	UTIL_DB=$(UTIL_DB) $(MEASURE) -log $(MEASURE_LOGS)/utilization.log scripts/utilization.tcl

measure-idle-power: $(POWER_DB)
	python3 scripts/idle_power.py --db $(POWER_DB)

# The workload's idle stretch keeps two columns held for their flush, so the
# input gate stays open there. In the long_idle case the first column has
# flushed before the second arrives, and every root gate is closed then.
measure-idle-power-closed: $(POWER_DB)
	python3 scripts/idle_power.py --db $(POWER_DB) --case tests/cases/long_idle --idle-before-column \
	  --out build/scripts/power_closed

measure-scan: $(SCAN_DB)
	python3 scripts/scan_shift.py --db $(SCAN_DB) --chains $(BUILD)/reports/scan_chains.rpt

# Each script must refuse its bad input, and for the reason given

# REACH 3 is over the bound by the specification's own count
measure-latency-case:
	@mkdir -p $(MEASURE_LOGS)
	! python3 scripts/measure_latency.py --reach 3 --out build/scripts/latency_reach3 \
	  > $(MEASURE_LOGS)/latency_case.log
	grep -q "^FAIL latency 22 cycles" $(MEASURE_LOGS)/latency_case.log

# Without its table writes the workload reads unknown kernels and gains
measure-unknown-case:
	@mkdir -p $(MEASURE_LOGS)
	! python3 scripts/check_unknown.py --stim tests/cases/workload.stim --without-tables \
	  --out build/scripts/unknown_case > $(MEASURE_LOGS)/unknown_case.log
	grep -q "^FAIL four-state: [1-9][0-9]* unknown samples of out_data" $(MEASURE_LOGS)/unknown_case.log

measure-fanout-case:
	@mkdir -p $(MEASURE_LOGS)
	! FANOUT_DB=tests/cases/flop_fanout_tree.def \
	  $(MEASURE) -log $(MEASURE_LOGS)/fanout_case.log scripts/fanout.tcl
	grep -q "^FAIL fanout: worst flop output drives 20 loads" $(MEASURE_LOGS)/fanout_case.log

measure-hold-case:
	@mkdir -p $(MEASURE_LOGS)
	! HOLD_PRE_DB=tests/cases/hold_before.def HOLD_POST_DB=tests/cases/hold_after.def \
	  $(MEASURE) -log $(MEASURE_LOGS)/hold_buffers_case.log scripts/hold_buffers.tcl
	grep -q "^FAIL hold buffers: 15.72 %" $(MEASURE_LOGS)/hold_buffers_case.log

measure-utilization-case:
	@mkdir -p $(MEASURE_LOGS)
	! UTIL_DB=tests/cases/outline_small.def \
	  $(MEASURE) -log $(MEASURE_LOGS)/utilization_case.log scripts/utilization.tcl
	grep -q "^FAIL utilization: 76.1 %" $(MEASURE_LOGS)/utilization_case.log

# The same design with its root clock gates held open
measure-idle-power-case: $(POWER_DB)
	@mkdir -p $(MEASURE_LOGS)
	! python3 scripts/idle_power.py --db $(POWER_DB) --root-gates-open --out build/scripts/power_open \
	  > $(MEASURE_LOGS)/idle_power_case.log
	grep -q "^FAIL idle power: [0-9.]* % of full load" $(MEASURE_LOGS)/idle_power_case.log

# The floorplan database holds the flops before the chains are stitched
measure-scan-case: $(BUILD)/3_floorplan.odb $(BUILD)/4_place.odb
	@mkdir -p $(MEASURE_LOGS)
	! python3 scripts/scan_shift.py --db $(BUILD)/3_floorplan.odb \
	  --chains $(BUILD)/reports/scan_chains.rpt --out build/scripts/scan_case \
	  > $(MEASURE_LOGS)/scan_shift_case.log
	grep -q "^FAIL scan shift: 0 of 8 chains" $(MEASURE_LOGS)/scan_shift_case.log

# Antenna ratios of the final GDS with the SRAMs' layout in it, by the kit's
# deck changed to count a diode or driver only from the layer that joins it
# (scripts/strict_antenna_deck.sh). check_antennas, which sign-off runs, sees
# no metal or gate inside an SRAM. The bad input is one gate on a 100 um
# Metal3 wire, written by tests/gen_antenna_case.py.
ANTENNA         := build/antenna
ANTENNA_THREADS := 4
ANTENNA_RUN      = klayout -b -r $(ANTENNA)/strict.drc -rd threads=$(ANTENNA_THREADS)

.PHONY: measure-antennas measure-antennas-case

$(ANTENNA)/strict.drc: scripts/strict_antenna_deck.sh
	@mkdir -p $(ANTENNA)
	sh scripts/strict_antenna_deck.sh > $@

measure-antennas: $(BUILD)/6_final.gds $(ANTENNA)/strict.drc
	$(ANTENNA_RUN) -rd input=$(abspath $(BUILD))/6_final.gds -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(ANTENNA))/final.lyrdb > $(ANTENNA)/final.log 2>&1
	python3 scripts/antenna_layout.py --lyrdb $(ANTENNA)/final.lyrdb --log $(ANTENNA)/final.log \
	  --out $(ANTENNA)/final.rpt

measure-antennas-case: $(ANTENNA)/strict.drc
	python3 tests/gen_antenna_case.py --out $(ANTENNA)/case.gds
	cmp $(ANTENNA)/case.gds tests/cases/antenna_long_metal3.gds
	$(ANTENNA_RUN) -rd input=$(abspath tests/cases/antenna_long_metal3.gds) -rd topcell=antenna_long_metal3 \
	  -rd report=$(abspath $(ANTENNA))/case.lyrdb > $(ANTENNA)/case.log 2>&1
	! python3 scripts/antenna_layout.py --lyrdb $(ANTENNA)/case.lyrdb --log $(ANTENNA)/case.log \
	  > $(ANTENNA)/case_check.log
	grep -q "^FAIL antennas: 1 gates at or over the metal ratio of 200: 1 over 220" $(ANTENNA)/case_check.log

# Register clock arrival and skew by root-gate branch, each corner in a
# session of its own
CLOCK_DB     ?= $(BUILD)/6_final.odb
CLOCK_REPORT := build/clock_report

# The register skew of clk is held to its limit at the slow corner
CLOCK_SKEW_LIMIT := 0.40

measure-clock: measure-clock-slow measure-clock-fast

measure-clock-slow measure-clock-fast: measure-clock-%: $(CLOCK_DB)
	@mkdir -p $(CLOCK_REPORT)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(basename $(CLOCK_DB))_$*.spef CLOCK_CORNER=$* \
	  CLOCK_OUT=$(CLOCK_REPORT)/$*.rpt $(if $(filter slow,$*),CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SKEW_CLOCKS=clk) \
	  $(MEASURE) -log $(CLOCK_REPORT)/$*.log scripts/clock_report.tcl

# The tree as the tree builder leaves it, before its arrivals are balanced,
# must miss the skew limit
measure-clock-skew-case: $(BUILD)/5_cts.odb
	@mkdir -p $(CLOCK_REPORT)
	! CLOCK_DB=$(BUILD)/5_1_clock_tree.odb CLOCK_ESTIMATE=placement CLOCK_CORNER=slow \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SKEW_CLOCKS=clk CLOCK_OUT=$(CLOCK_REPORT)/skew_case.rpt \
	  $(MEASURE) -log $(CLOCK_REPORT)/skew_case.log scripts/clock_report.tcl
	grep -q "^FAIL clock report: register skew at slow clk [0-9.]* ns" $(CLOCK_REPORT)/skew_case.log

# The register port's clock tree ends in a buffer that drives nothing
measure-clock-case:
	@mkdir -p $(CLOCK_REPORT)
	! CLOCK_DB=tests/cases/cfg_clock_open_tree.def CLOCK_CORNER=slow CLOCK_OUT=$(CLOCK_REPORT)/case.rpt \
	  $(MEASURE) -log $(CLOCK_REPORT)/case.log scripts/clock_report.tcl
	grep -q "^FAIL clock report: cfg_clk reaches no register" $(CLOCK_REPORT)/case.log

# Clock network power by branch and level, over the sign-off workload, where
# its limit applies, and over the idle window that measure-idle-power
# simulates. The workload's activity comes from the sign-off run, so these
# follow it.
CLOCK_POWER       := build/clock_power
CLOCK_POWER_LIMIT := 5.5
CLOCK_POWER_SPEF  ?= $(basename $(POWER_DB)).spef
CLOCK_ACTIVITY    ?= $(SIGNOFF_OUT)/activity/activity.tcl
CLOCK_IDLE_VCD    ?= build/scripts/power/idle.vcd
CLOCK_POWER_RUN   := POWER_DB=$(POWER_DB) POWER_SPEF=$(CLOCK_POWER_SPEF)

measure-clock-power: $(POWER_DB)
	@mkdir -p $(CLOCK_POWER)
	$(CLOCK_POWER_RUN) ACTIVITY_TCL=$(CLOCK_ACTIVITY) POWER_LIMIT_MW=$(CLOCK_POWER_LIMIT) \
	  POWER_OUT=$(CLOCK_POWER)/workload.rpt \
	  $(MEASURE) -log $(CLOCK_POWER)/workload.log scripts/clock_network.tcl
	$(CLOCK_POWER_RUN) ACTIVITY_VCD=$(CLOCK_IDLE_VCD) ACTIVITY_SCOPE=stim_harness/dut \
	  POWER_OUT=$(CLOCK_POWER)/idle.rpt \
	  $(MEASURE) -log $(CLOCK_POWER)/idle.log scripts/clock_network.tcl

# The same workload with every clock buffer at sg13g2_buf_16, as release 1.1
# had them
measure-clock-power-case: $(POWER_DB)
	@mkdir -p $(CLOCK_POWER)
	! $(CLOCK_POWER_RUN) ACTIVITY_TCL=$(CLOCK_ACTIVITY) POWER_LIMIT_MW=$(CLOCK_POWER_LIMIT) \
	  CLOCK_POWER_CASE=buf16 POWER_OUT=$(CLOCK_POWER)/case.rpt \
	  $(MEASURE) -log $(CLOCK_POWER)/case.log scripts/clock_network.tcl
	grep -q "^FAIL clock network: [0-9.]* mW (limit $(CLOCK_POWER_LIMIT) mW)" $(CLOCK_POWER)/case.log

# ------------------------------------------------------------------------------
# Proofs of surviving mutants, outside CI (about 25 minutes)
# ------------------------------------------------------------------------------

.PHONY: prove-survivors prove-survivors-case

prove-survivors:
	formal/run_survivors.sh

# A mutant on an observable bit must fail, and so must the port's address
# hold when the configuration reset may be shorter than 12 core cycles
prove-survivors-case:
	! formal/run_survivors.sh mutant_18.sby:bad
	! formal/run_survivors.sh mutant_108.sby:bad
	! formal/run_survivors.sh mutant_108.sby:address_hold

# ------------------------------------------------------------------------------
# Hand-off views read back
# ------------------------------------------------------------------------------

READ_VIEWS_OUT := build/read_views

# The abstract and each timing model, as the SoC reads them. Each model's
# port slack is compared with the sign-off run's, so this follows the
# sign-off run.
read-views: $(addprefix read-views-,lef $(TIMING_VIEWS))

read-views-lef: $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(READ_VIEWS_OUT)
	VIEWS_DIR=$(BUILD)/views VIEW=lef OUT_DIR=$(READ_VIEWS_OUT) $(MEASURE) -log $(READ_VIEWS_OUT)/lef.log scripts/read_views.tcl

$(addprefix read-views-,$(TIMING_VIEWS)): read-views-%: $(BUILD)/views/$(DESIGN).lef read-views-flat-%
	VIEWS_DIR=$(BUILD)/views VIEW=$* SIGNOFF_DIR=$(SIGNOFF_OUT) OUT_DIR=$(READ_VIEWS_OUT) FLAT_FILE=$(READ_VIEWS_OUT)/flat/$*.tsv \
	  $(MEASURE) -log $(READ_VIEWS_OUT)/$*.log scripts/read_views.tcl

# Each port's worst path and its endpoint's, timed flat on the sign-off run's
# layout and parasitics, for a port that sign-off's endpoint table doesn't
# name (read_views compares the endpoints with that table first)
$(addprefix read-views-flat-,$(TIMING_VIEWS)): read-views-flat-%:
	@mkdir -p $(READ_VIEWS_OUT)/flat
	VIEW=$* SIGNOFF_DIR=$(SIGNOFF_OUT) FLAT_FILE=$(READ_VIEWS_OUT)/flat/$*.tsv \
	  $(MEASURE) -log $(READ_VIEWS_OUT)/flat/$*.log scripts/flat_ports.tcl

# A flat file whose first endpoint figure is 1 ps above sign-off's must be
# refused
read-views-flat-case: $(BUILD)/views/$(DESIGN).lef read-views-flat-func_slow
	@rm -rf $(READ_VIEWS_OUT)/flat_case
	@mkdir -p $(READ_VIEWS_OUT)/flat_case
	awk -F'\t' -v OFS='\t' '$$1 == "endpoint" && !done { $$4 = sprintf("%.6f", $$4 + 0.001); done = 1 } { print }' \
	  $(READ_VIEWS_OUT)/flat/func_slow.tsv > $(READ_VIEWS_OUT)/flat_case/func_slow.tsv
	! VIEWS_DIR=$(BUILD)/views VIEW=func_slow SIGNOFF_DIR=$(SIGNOFF_OUT) OUT_DIR=$(READ_VIEWS_OUT)/flat_case \
	  FLAT_FILE=$(READ_VIEWS_OUT)/flat_case/func_slow.tsv \
	  $(MEASURE) -log $(READ_VIEWS_OUT)/flat_case.log scripts/read_views.tcl
	grep -q "^FAIL flat session .*largest difference 0\.001000 ns" $(READ_VIEWS_OUT)/flat_case.log

# How far each output table departs from the line that an STA tool
# interpolates between its points
table-linearity: $(BUILD)/views/$(DESIGN).lef
	python3 scripts/table_linearity.py $(foreach view,$(TIMING_VIEWS),$(BUILD)/views/$(DESIGN)_$(view).lib)

# The model as write_timing_model leaves it, without the derates, must be
# refused as optimistic
read-views-derate-case: $(BUILD)/views/$(DESIGN).lef read-views-flat-func_slow
	@rm -rf $(READ_VIEWS_OUT)/no_derates
	@mkdir -p $(READ_VIEWS_OUT)/no_derates
	cp $(BUILD)/views/$(DESIGN).lef $(BUILD)/views/$(DESIGN)_func.sdc $(BUILD)/views/$(DESIGN)_func_slow.clocks \
	  $(BUILD)/views/nominal/$(DESIGN)_func_slow.lib $(READ_VIEWS_OUT)/no_derates
	! VIEW=func_slow VIEWS_DIR=$(READ_VIEWS_OUT)/no_derates OUT_DIR=$(READ_VIEWS_OUT)/no_derates SIGNOFF_DIR=$(SIGNOFF_OUT) \
	  FLAT_FILE=$(READ_VIEWS_OUT)/flat/func_slow.tsv \
	  $(MEASURE) -log $(READ_VIEWS_OUT)/derate_case.log scripts/read_views.tcl
	grep -q "^input_stream  *setup .* +0\.[0-9]* .*FAIL$$" $(READ_VIEWS_OUT)/derate_case.log

# A copy of the built abstract with in_valid moved to Metal4 must be refused
read-views-case: $(BUILD)/views/$(DESIGN).lef
	@mkdir -p $(READ_VIEWS_OUT)
	tclsh tests/gen_lef_case.tcl $(BUILD)/views/$(DESIGN).lef $(READ_VIEWS_OUT)/in_valid_on_metal4/$(DESIGN).lef
	! VIEW=lef VIEWS_DIR=$(READ_VIEWS_OUT)/in_valid_on_metal4 OUT_DIR=$(READ_VIEWS_OUT)/in_valid_on_metal4 \
	  $(MEASURE) -log $(READ_VIEWS_OUT)/case.log scripts/read_views.tcl
	grep -q "^FAIL pin layers .*in_valid on Metal4" $(READ_VIEWS_OUT)/case.log

# ------------------------------------------------------------------------------
# Release record
# ------------------------------------------------------------------------------

RECORD := build/record

.PHONY: record record-paths record-paths-case record-pictures

record: record-paths record-paths-case record-pictures

# The three worst setup paths at slow and hold paths at fast of each mode,
# from the sign-off run's own reports
record-paths:
	@mkdir -p $(RECORD)
	python3 scripts/path_excerpts.py --signoff $(SIGNOFF_OUT) --output $(RECORD)/worst_paths.rst

# The hold report's third path is cut off in mid-line
record-paths-case:
	@mkdir -p $(RECORD)
	! python3 scripts/path_excerpts.py --report tests/cases/hold_report_cut_short.rpt > $(RECORD)/paths_case.log
	grep -q "^FAIL path excerpts: tests/cases/hold_report_cut_short.rpt: line 204: cannot read" $(RECORD)/paths_case.log

record-pictures: $(BUILD)/6_final.def
	@mkdir -p $(RECORD)
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$(RECORD)/layout_floorplan.png -rd mode=floorplan
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$(RECORD)/layout_routed.png -rd mode=routing
