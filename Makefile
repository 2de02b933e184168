NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
SDC ?= constraints/func.sdc
PAD_ORDER ?= flow/pad_order.tcl
FLOW_BUILD ?= build/flow
CLOCK_GATE_MODULES ?= beam_lane correlator mbist beam_tx
PYTHON ?= python3

export NUM_THREADS DESIGN_JSON SDC PAD_ORDER FLOW_BUILD CLOCK_GATE_MODULES
export SYNTH_DIR = $(FLOW_BUILD)/synth
export REPORT_DIR = $(FLOW_BUILD)/reports
# Yosys's ABC hangs when TMPDIR is long
export TMPDIR = /tmp

RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
# A part whose SDC folder sources the base's files names them in SDC_SOURCES.
SDC_SOURCES ?=
CONSTRAINT_FILES = $(SDC) $(filter-out $(SDC),$(wildcard $(dir $(SDC))*.sdc)) /opt/signoff/sdc.tcl $(SDC_SOURCES)
# A derivative's make rules name its block setup and the block files that
# it reads; the base has none.
BLOCK_SETUP ?=
BLOCK_FILES ?=
export BLOCK_SETUP
LIBRARY_SCRIPTS = flow/kit.tcl flow/setup.tcl $(BLOCK_FILES)
STAGE = $(PYTHON) scripts/stage
OPENROAD = openroad -no_init -exit
STAGE_ENV = NUM_THREADS SDC PAD_ORDER CLOCK_GATE_MODULES BLOCK_SETUP
# The beam outputs' hold is repaired with one corner loaded at a time.
beam_port = BEAM_STAGE=$(1) BEAM_CORNER=$(2) $(OPENROAD) flow/beam_port.tcl
# Hold in scan capture, where every tree carries core_clk, is repaired with
# capture.sdc in a session of its own.
capture_hold = CAPTURE_STAGE=cts SDC=$(dir $(SDC))capture.sdc $(OPENROAD) flow/capture_hold.tcl
# The routed chip is repaired in every mode, one corner a session, each on
# an extraction of the database it reads, with the corner's capacitance
# scale as sign-off applies it (capacitance_scale in flow/handoff.mk).
# A last guard round at the slow corner repairs only what its extraction
# shows over a limit.
post_route = EXTRACT_STAGE=$(1) EXTRACT_SPEF=$(FLOW_BUILD)/post_route/$(3)_nominal.spef $(OPENROAD) flow/extract.tcl && \
  $(PYTHON) flow/handoff/corner_spef.py $(FLOW_BUILD)/post_route/$(3)_nominal.spef $(capacitance_scale.$(2)) $(FLOW_BUILD)/post_route/$(3).spef && \
  POST_ROUTE_FROM=$(1) POST_ROUTE_CORNER=$(2) POST_ROUTE_ROUND=$(3) POST_ROUTE_SPEF=$(FLOW_BUILD)/post_route/$(3).spef $(OPENROAD) flow/post_route.tcl

SYNTH_NETLIST = $(SYNTH_DIR)/chaffinch_synth.v
FLOORPLAN_DB = $(FLOW_BUILD)/floorplan/chaffinch.odb
PLACE_DB = $(FLOW_BUILD)/place/chaffinch.odb
CTS_DB = $(FLOW_BUILD)/cts/chaffinch.odb
GLOBAL_ROUTE_DB = $(FLOW_BUILD)/global_route/chaffinch.odb
ROUTE_DB = $(FLOW_BUILD)/route/chaffinch.odb
POST_ROUTE_DB = $(FLOW_BUILD)/post_route/chaffinch.odb
FINAL_DB = $(FLOW_BUILD)/final/chaffinch.odb
FINAL_DEF = $(FLOW_BUILD)/final/chaffinch.def
FINAL_GDS = $(FLOW_BUILD)/final/chaffinch.gds
LAYOUT_PICTURE = $(REPORT_DIR)/chaffinch.png
PYTHON_KLAYOUT ?= $(PYTHON_EXE)

.PHONY: synth floorplan place cts global_route route post_route beam_hold final ci-flow check-floorplan test-check-floorplan test-check-floorplan-gap test-gap-fill-pinch clean-flow

# STAGES
synth:
	$(STAGE) synth --dir $(FLOW_BUILD)/synth --env $(STAGE_ENV) \
	  --inputs $(DESIGN_JSON) $(RTL_FILES) flow/kit.tcl flow/synth.tcl \
	  --outputs $(SYNTH_NETLIST) \
	  -- yosys -c flow/synth.tcl

floorplan: synth
	$(STAGE) floorplan --dir $(FLOW_BUILD)/floorplan --env $(STAGE_ENV) \
	  --inputs $(SYNTH_NETLIST) $(LIBRARY_SCRIPTS) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl \
	    $(PAD_ORDER) $(CONSTRAINT_FILES) \
	  --outputs $(FLOORPLAN_DB) \
	  -- $(OPENROAD) flow/floorplan.tcl

place: floorplan
	$(STAGE) place --dir $(FLOW_BUILD)/place --env $(STAGE_ENV) \
	  --inputs $(FLOORPLAN_DB) $(LIBRARY_SCRIPTS) flow/place.tcl flow/scan.tcl flow/bank_fanout.tcl $(CONSTRAINT_FILES) \
	  --outputs $(PLACE_DB) \
	  -- $(OPENROAD) flow/place.tcl

cts: place
	$(STAGE) cts --dir $(FLOW_BUILD)/cts --env $(STAGE_ENV) \
	  --inputs $(PLACE_DB) $(LIBRARY_SCRIPTS) flow/cts.tcl flow/scan.tcl flow/bank_fanout.tcl flow/beam_port.tcl flow/capture_hold.tcl $(CONSTRAINT_FILES) \
	  --outputs $(CTS_DB) \
	  -- sh -c '$(OPENROAD) flow/cts.tcl && $(capture_hold) && $(call beam_port,cts,fast) && $(call beam_port,cts,slow)'

global_route: cts
	$(STAGE) global_route --dir $(FLOW_BUILD)/global_route --env $(STAGE_ENV) \
	  --inputs $(CTS_DB) $(LIBRARY_SCRIPTS) flow/global_route.tcl flow/scan.tcl flow/bank_fanout.tcl $(CONSTRAINT_FILES) \
	  --outputs $(GLOBAL_ROUTE_DB) \
	  -- $(OPENROAD) flow/global_route.tcl

route: global_route
	$(STAGE) route --dir $(FLOW_BUILD)/route --env $(STAGE_ENV) \
	  --inputs $(GLOBAL_ROUTE_DB) $(LIBRARY_SCRIPTS) flow/route.tcl $(CONSTRAINT_FILES) \
	  --outputs $(ROUTE_DB) \
	  -- $(OPENROAD) flow/route.tcl

post_route: route
	$(STAGE) post_route --dir $(FLOW_BUILD)/post_route --env $(STAGE_ENV) \
	  --inputs $(ROUTE_DB) $(LIBRARY_SCRIPTS) flow/extract.tcl flow/post_route.tcl flow/handoff/corner_spef.py $(CONSTRAINT_FILES) \
	  --outputs $(POST_ROUTE_DB) \
	  -- sh -c '$(call post_route,route,fast,fast) && $(call post_route,post_route,slow,slow) && $(call post_route,post_route,slow,guard)'

# A part's rules may name a stage after post_route in FINAL_FROM.
FINAL_FROM ?= post_route
export FINAL_FROM
beam_hold: post_route
	$(STAGE) beam_hold --dir $(FLOW_BUILD)/beam_hold --env $(STAGE_ENV) \
	  --inputs $(POST_ROUTE_DB) $(LIBRARY_SCRIPTS) flow/extract.tcl flow/handoff/corner_spef.py flow/beam_hold.tcl $(CONSTRAINT_FILES) \
	  --outputs $(FLOW_BUILD)/beam_hold/chaffinch.odb \
	  -- sh -c 'EXTRACT_STAGE=post_route EXTRACT_SPEF=$(FLOW_BUILD)/beam_hold/fast_nominal.spef $(OPENROAD) flow/extract.tcl && \
	    $(PYTHON) flow/handoff/corner_spef.py $(FLOW_BUILD)/beam_hold/fast_nominal.spef $(capacitance_scale.fast) $(FLOW_BUILD)/beam_hold/fast.spef && \
	    BEAM_HOLD_SPEF=$(FLOW_BUILD)/beam_hold/fast.spef $(OPENROAD) flow/beam_hold.tcl'

final: $(FINAL_FROM)
	$(STAGE) final --dir $(FLOW_BUILD)/final --env $(STAGE_ENV) FINAL_FROM \
	  --inputs $(FLOW_BUILD)/$(FINAL_FROM)/chaffinch.odb $(LIBRARY_SCRIPTS) flow/final.tcl $(CONSTRAINT_FILES) \
	  --outputs $(FINAL_DB) $(FINAL_DEF) \
	  -- $(OPENROAD) flow/final.tcl
	$(STAGE) gds --dir $(FLOW_BUILD)/final \
	  --inputs $(FINAL_DEF) flow/kit.tcl flow/stream.py flow/picture.py \
	  --outputs $(FINAL_GDS) $(LAYOUT_PICTURE) \
	  -- $(PYTHON_KLAYOUT) flow/stream.py $(FINAL_DEF) $(FLOW_BUILD)/final/klayout $(FINAL_GDS) $(LAYOUT_PICTURE)

# CI
# Synthesis through placement, then the flow's own checks on the placed
# database and the floorplan and scan targets.
ci-flow: place
	@status=0; \
	CHECK_STAGE=place $(OPENROAD) flow/ci_checks.tcl || status=1; \
	$(PYTHON) scripts/check_floorplan $(REPORT_DIR)/floorplan.json flow/setup.tcl || status=1; \
	exit $$status

check-floorplan:
	$(PYTHON) scripts/check_floorplan $(REPORT_DIR)/floorplan.json flow/setup.tcl

# The check must reject a placed design that misses the targets.
test-check-floorplan:
	@if $(PYTHON) scripts/check_floorplan tests/cases/floorplan_bad.json tests/cases/setup_bad.tcl; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	else \
	  echo "check_floorplan rejected the bad floorplan, as it must"; \
	fi

# The check must reject pinless gaps under the plan's 40 um: bank pair 1
# of a placed floorplan moved down to leave 30 um above pair 0.
test-check-floorplan-gap:
	@mkdir -p build/floorplan_gap
	$(PYTHON) tests/cases/floorplan_gap.py $(REPORT_DIR)/floorplan.json build/floorplan_gap/floorplan.json
	@if $(PYTHON) scripts/check_floorplan build/floorplan_gap/floorplan.json flow/setup.tcl > build/floorplan_gap/result.log; then \
	  cat build/floorplan_gap/result.log; echo "check_floorplan passed a pinless gap under 40 um"; exit 1; \
	elif grep -q "^FAIL: pinless gap above pair 0 is .* um, under 40.0$$" build/floorplan_gap/result.log; then \
	  grep "pinless gap" build/floorplan_gap/result.log; echo "check_floorplan rejected the narrow gap, as it must"; \
	else \
	  cat build/floorplan_gap/result.log; echo "check_floorplan failed for another reason than the gap"; exit 1; \
	fi

# The fill check must reject two fill pieces that touch at a corner, and the
# gap fill must drop them.
test-gap-fill-pinch:
	$(PYTHON_KLAYOUT) tests/cases/gap_fill_pinch.py

clean-flow:
	rm -rf $(FLOW_BUILD)

# MODEL AND CHECKS
.PHONY: cases model-test xcheck signoff own-checks own-checks-bad

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest model/test_model.py

# The four-state run must pass on the RTL and fail on a planted fault.
XCHECK_RTL ?= rtl
XCHECK_TB ?= tb
xcheck:
	scripts/xcheck $(XCHECK_RTL) $(XCHECK_TB)
	rm -rf $(FLOW_BUILD)/xcheck_bad && mkdir -p $(FLOW_BUILD)/xcheck_bad
	cp -r $(XCHECK_RTL) $(FLOW_BUILD)/xcheck_bad/rtl
	patch -s -d $(FLOW_BUILD)/xcheck_bad -p1 < tests/cases/xcheck_unreset.patch
	@if scripts/xcheck $(FLOW_BUILD)/xcheck_bad/rtl $(XCHECK_TB) > $(FLOW_BUILD)/xcheck_bad/result.log 2>&1; then \
	  echo "xcheck passed a design whose beam_valid has no reset"; exit 1; \
	else \
	  echo "xcheck rejected the planted fault, as it must"; \
	fi

# Sign-off is the command's verdict followed by the project's own checks on
# the same final database; the own checks run whatever the verdict. make
# signoff builds and signs off the two parts that are handed off, revision 2
# (flow/rev2.mk) and the four-lane derivative (flow/lanes4.mk), in two
# chains side by side: revision 2 at REV2_THREADS (8) and the derivative at
# LANES4_THREADS (7), builds and sign-offs alike. Each level's output goes
# to a log in SIGNOFF_LOGS; the verdict lines and own-check summaries are
# printed at the end. Revision 1 (release 1.2's database) and ECO 1 keep
# their own targets, signoff-base and signoff-eco, outside it.
SIGNOFF_CONFIG ?= signoff/chaffinch.toml
SIGNOFF_JOBS ?= $(NUM_THREADS)
SIGNOFF_LOGS = build/signoff_logs
.PHONY: signoff signoff-rev2-chain signoff-lanes4-chain signoff-base signoff-eco base-def-check base-def-check-bad
signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); status=0; \
	$(MAKE) -k -j2 --no-print-directory signoff-rev2-chain signoff-lanes4-chain || status=1; \
	for level in rev2 lanes4; do \
	  log=$(SIGNOFF_LOGS)/$$level.log; \
	  echo; echo "== $$level ($$log)"; \
	  grep -h "^SIGNOFF " $$log || { echo "no verdict in $$log"; status=1; }; \
	  grep -q "^OWN CHECKS on" $$log || { echo "no own-check summary in $$log"; status=1; }; \
	  sed -n "/^OWN CHECKS on/,/^OWN CHECKS \(PASS\|FAIL\)/p" $$log; \
	  grep -h "^STRICT ANTENNA" $$log; \
	  grep -h "^WIDE SPACE" $$log || { echo "no wide space verdict in $$log"; status=1; }; \
	done; \
	echo; echo "make signoff: $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status

signoff-rev2-chain:
	@$(MAKE) --no-print-directory signoff-rev2 NUM_THREADS=$(REV2_THREADS) SIGNOFF_JOBS=$(REV2_THREADS) \
	  CHECK_THREADS=$(REV2_THREADS) > $(SIGNOFF_LOGS)/rev2.log 2>&1

signoff-lanes4-chain:
	@$(MAKE) --no-print-directory signoff-lanes4 NUM_THREADS=$(LANES4_THREADS) SIGNOFF_JOBS=$(LANES4_THREADS) \
	  > $(SIGNOFF_LOGS)/lanes4.log 2>&1

signoff-base: final
	@status=0; \
	scripts/check_base_def $(FINAL_DEF) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	scripts/own_checks $(FINAL_DB) $(IR_DIR) $(CHECK_THREADS) || status=1; \
	exit $$status

signoff-eco: eco-final
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	XCHECK_RTL=$(ECO_SRC)/rtl XCHECK_TB=$(ECO_SRC)/tb scripts/own_checks $(ECO_FINAL_DB) $(ECO_IR_DIR) $(CHECK_THREADS) || status=1; \
	exit $$status

base-def-check:
	scripts/check_base_def $(FINAL_DEF)

# The comparison must fail on a DEF that is not release 1.2's.
base-def-check-bad:
	@mkdir -p build/base_def_bad
	@printf 'VERSION 5.8 ;\nDESIGN chaffinch ;\nEND DESIGN\n' > build/base_def_bad/chaffinch.def
	@if scripts/check_base_def build/base_def_bad/chaffinch.def > build/base_def_bad/result.log 2>&1; then \
	  cat build/base_def_bad/result.log; echo "check_base_def passed a DEF that is not release 1.2's"; exit 1; \
	elif grep -q "^BASE DEF FAIL: build/base_def_bad/chaffinch.def has SHA-256 " build/base_def_bad/result.log; then \
	  cat build/base_def_bad/result.log; echo "check_base_def rejected the changed DEF, as it must"; \
	else \
	  cat build/base_def_bad/result.log; echo "check_base_def failed for another reason than the DEF's content"; exit 1; \
	fi

own-checks:
	scripts/own_checks $(FINAL_DB) $(IR_DIR) $(CHECK_THREADS)

# The summary must fail when the ir folder of the run is missing.
own-checks-bad:
	@mkdir -p build/own_checks_bad
	@if scripts/own_checks $(FINAL_DB) build/own_checks_bad/no_ir_folder $(CHECK_THREADS) > build/own_checks_bad/summary.log 2>&1; then \
	  tail -8 build/own_checks_bad/summary.log; echo "own_checks passed without the ir folder"; exit 1; \
	elif grep -q "^current-density  *FAIL  missing build/own_checks_bad/no_ir_folder" build/own_checks_bad/summary.log; then \
	  sed -n '/^OWN CHECKS/,$$p' build/own_checks_bad/summary.log; echo "own_checks rejected the missing ir folder, as it must"; \
	else \
	  tail -8 build/own_checks_bad/summary.log; echo "own_checks failed for another reason than the ir folder"; exit 1; \
	fi

# The flow's checks must reject a constraint that matches nothing.
test-ci-checks:
	@if CHECK_STAGE=place SDC=tests/cases/unmatched.sdc $(OPENROAD) flow/ci_checks.tcl > $(REPORT_DIR)/ci_checks_bad.log 2>&1; then \
	  echo "ci_checks passed a constraint that matches nothing"; exit 1; \
	else \
	  grep -m1 "FAIL: sdc" $(REPORT_DIR)/ci_checks_bad.log; echo "ci_checks rejected the bad constraint, as it must"; \
	fi

# SCAN AND CLOCK CHECKS
.PHONY: scan-check scan-check-bad clock-report clock-report-bad current-density current-density-bad

CHECK_THREADS ?= 4
SCAN_DB ?= build/ci/place/chaffinch.odb
CLOCK_DB ?= build/flow/cts/chaffinch.odb

scan-check:
	scripts/scan_flush --threads $(CHECK_THREADS) $(SCAN_DB)

# The flush must fail on a netlist whose chain 1 is cut after its first
# lockup latch.
scan-check-bad:
	@mkdir -p build/scan
	@if scripts/scan_flush --threads $(CHECK_THREADS) --edit tests/cases/scan_cut.sed $(SCAN_DB) \
	    > build/scan/scan_check_bad.log 2>&1; then \
	  cat build/scan/scan_check_bad.log; echo "scan_flush passed a netlist with a cut chain"; exit 1; \
	elif grep -q "^chain 1: .*: fail$$" build/scan/scan_check_bad.log; then \
	  grep "^chain" build/scan/scan_check_bad.log; echo "scan_flush rejected the cut chain, as it must"; \
	else \
	  cat build/scan/scan_check_bad.log; echo "scan_flush failed before it reached the cut chain"; exit 1; \
	fi

# DC current density of the supply grid, from the segment currents that
# signoff's ir check writes; it must fail when every current is a thousand
# times larger.
IR_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/ir
current-density:
	openroad -python -no_init -exit scripts/current_density $(FINAL_DB) $(IR_DIR)

current-density-bad:
	@mkdir -p build/current_density
	@if openroad -python -no_init -exit scripts/current_density $(FINAL_DB) $(IR_DIR) 1000 \
	    > build/current_density/current_density_bad.log 2>&1; then \
	  tail -5 build/current_density/current_density_bad.log; echo "current_density passed currents a thousand times too large"; exit 1; \
	elif grep -q "segments over the limit" build/current_density/current_density_bad.log; then \
	  grep "^FAIL" build/current_density/current_density_bad.log; echo "current_density rejected the scaled currents, as it must"; \
	else \
	  tail -5 build/current_density/current_density_bad.log; echo "current_density failed for another reason than the currents"; exit 1; \
	fi

clock-report:
	NUM_THREADS=$(CHECK_THREADS) CLOCK_DB=$(CLOCK_DB) $(OPENROAD) scripts/clock_report

# The report must reject a placed database, which has no clock tree yet.
clock-report-bad:
	@mkdir -p build/clock_report
	@rm -f build/clock_report/clock_report_bad.txt
	@if NUM_THREADS=$(CHECK_THREADS) CLOCK_DB=build/ci/place/chaffinch.odb \
	    CLOCK_REPORT=build/clock_report/clock_report_bad.txt $(OPENROAD) scripts/clock_report \
	    > build/clock_report/clock_report_bad.log 2>&1; then \
	  cat build/clock_report/clock_report_bad.log; echo "clock_report passed a database without clock trees"; exit 1; \
	elif grep -q "hang on no clock tree buffer" build/clock_report/clock_report_bad.txt; then \
	  grep "^FAIL" build/clock_report/clock_report_bad.txt; echo "clock_report rejected the database without clock trees, as it must"; \
	else \
	  cat build/clock_report/clock_report_bad.log; echo "clock_report failed for another reason than the missing trees"; exit 1; \
	fi

# STRICT ANTENNA DECK
# A record of the macro gates' antennas outside sign-off: the kit's deck,
# changed at run time so that a diode counts only on the layers that join it,
# on the whole GDS. It fails on any gate over 220 and lists those from 200.
.PHONY: strict-antenna strict-antenna-bad
STRICT_GDS ?= $(FINAL_GDS)
STRICT_DEF ?= $(FINAL_DEF)
STRICT_OUT ?= build/strict_antenna

strict-antenna:
	$(PYTHON_KLAYOUT) scripts/strict_antenna $(STRICT_GDS) $(STRICT_DEF) $(STRICT_OUT) --threads $(CHECK_THREADS)

# It must fail on an inverter whose input hangs on 300 um of Metal2.
strict-antenna-bad:
	@mkdir -p build/strict_antenna_bad
	$(PYTHON_KLAYOUT) tests/cases/antenna_case.py build/strict_antenna_bad/case.gds build/strict_antenna_bad/case.def
	@if $(PYTHON_KLAYOUT) scripts/strict_antenna build/strict_antenna_bad/case.gds build/strict_antenna_bad/case.def \
	    build/strict_antenna_bad --top antenna_case --threads 2 > build/strict_antenna_bad/result.log 2>&1; then \
	  cat build/strict_antenna_bad/result.log; echo "strict_antenna passed a 300 um antenna"; exit 1; \
	elif grep -q "^ *24[0-9]\.[0-9] Metal2 *inv_long *A *inv_long_in" build/strict_antenna_bad/result.log \
	    && grep -q "^STRICT ANTENNA FAIL: 1 pins over 220" build/strict_antenna_bad/result.log \
	    && ! grep -q "inv_short" build/strict_antenna_bad/result.log; then \
	  grep "inv_long\|^STRICT" build/strict_antenna_bad/result.log; echo "strict_antenna rejected the 300 um antenna, as it must"; \
	else \
	  cat build/strict_antenna_bad/result.log; echo "strict_antenna failed for another reason than the antenna"; exit 1; \
	fi

# WIDE SPACE ON TOPMETAL2
# The kit's recommended rule TM2.bR, which the sign-off deck does not report,
# on the whole GDS (scripts/wide_space): no TopMetal2 space under 5.0 um
# beside a line wider than 5.0 um over a parallel run of more than 50 um.
.PHONY: wide-space wide-space-bad
WIDE_GDS ?= $(FINAL_GDS)
WIDE_OUT ?= build/wide_space

wide-space:
	$(PYTHON_KLAYOUT) scripts/wide_space $(WIDE_GDS) $(WIDE_OUT)

# It must mark the two pairs of tests/cases/wide_space_case.py that break the
# rule, and only those.
wide-space-bad:
	@mkdir -p build/wide_space_bad
	$(PYTHON_KLAYOUT) tests/cases/wide_space_case.py build/wide_space_bad/case.gds
	@if $(PYTHON_KLAYOUT) scripts/wide_space build/wide_space_bad/case.gds build/wide_space_bad \
	    --top wide_space_case > build/wide_space_bad/result.log 2>&1; then \
	  cat build/wide_space_bad/result.log; echo "wide_space passed 10 um lines 3 um apart"; exit 1; \
	elif grep -q "^  space 3.000 um over 100.00 um at (50.00, 11.50)$$" build/wide_space_bad/result.log \
	    && grep -q "^  space 3.000 um over 100.00 um at (50.00, 311.50)$$" build/wide_space_bad/result.log \
	    && grep -q "^WIDE SPACE FAIL: 2 TopMetal2 spaces" build/wide_space_bad/result.log; then \
	  grep "space\|^WIDE" build/wide_space_bad/result.log; echo "wide_space marked the two pairs that break TM2.bR, as it must"; \
	else \
	  cat build/wide_space_bad/result.log; echo "wide_space failed for another reason than the two pairs"; exit 1; \
	fi

# HAND-OFF
include flow/handoff.mk
include flow/eco.mk
include flow/lanes4.mk
include flow/rev2.mk
