# REVISION 2, RESET AND READ-RETURN FIXES
# Revision 2 laid out anew from its RTL: the frozen rtl/ and tb/ with
# eco/rtl.patch and eco/tb.patch, then fixes/rtl.patch and fixes/tb.patch.
# Its stages are the base flow's with the base setup, run in build/rev2/flow,
# with the SDC folder constraints/parts, which times scan_en in capture.
REV2_SRC = build/rev2/src
REV2_FLOW ?= build/rev2/flow
REV2_DESIGN_JSON = fixes/design.json
REV2_SIGNOFF_CONFIG = signoff/chaffinch_rev2.toml
REV2_THREADS = 8
PARTS_SDC = constraints/parts/func.sdc
PARTS_SDC_SOURCES = $(wildcard constraints/*.sdc)
# The routed database gets the beam output hold ECO (flow/beam_hold.tcl)
# ahead of the final stage: the base's delay-cell rounds at the tree stage
# stop at zero slack, and routing left beam_data[7] 5.7 ps short at fast.
# Its tree stage takes the derivative's clock leaf rules (flow/rev2/setup.tcl).
REV2_SETUP = flow/rev2/setup.tcl
REV2_BLOCK_FILES = flow/rev2/setup.tcl flow/lanes4/clock.tcl
REV2_VARS = FLOW_BUILD=$(REV2_FLOW) DESIGN_JSON=$(REV2_DESIGN_JSON) SDC=$(PARTS_SDC) \
  SDC_SOURCES="$(PARTS_SDC_SOURCES)" NUM_THREADS=$(REV2_THREADS) FINAL_FROM=beam_hold \
  BLOCK_SETUP=$(REV2_SETUP) BLOCK_FILES="$(REV2_BLOCK_FILES)"
REV2_STAGES = synth floorplan place cts global_route route post_route beam_hold final

.PHONY: rev2-src $(addprefix rev2-,$(REV2_STAGES)) rev2-ci-flow rev2-check-floorplan

# The copy is laid anew each time; synthesis reruns only when its content
# differs.
rev2-src:
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	patch -s -d $(REV2_SRC) -p1 < eco/rtl.patch
	patch -s -d $(REV2_SRC) -p1 < eco/tb.patch
	patch -s -d $(REV2_SRC) -p1 < fixes/rtl.patch
	patch -s -d $(REV2_SRC) -p1 < fixes/tb.patch

$(addprefix rev2-,$(REV2_STAGES)): rev2-src
	$(MAKE) --no-print-directory $(patsubst rev2-%,%,$@) $(REV2_VARS)

rev2-ci-flow: rev2-src
	$(MAKE) --no-print-directory ci-flow $(REV2_VARS)

rev2-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan $(REV2_VARS)

# SIGN-OFF
REV2_FINAL_DB = $(REV2_FLOW)/final/chaffinch.odb
REV2_IR_DIR = build/signoff/$(basename $(notdir $(REV2_SIGNOFF_CONFIG)))/ir
.PHONY: signoff-rev2 own-checks-rev2 strict-antenna-rev2 wide-space-rev2

signoff-rev2: rev2-final
	@status=0; \
	signoff run $(REV2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-rev2 || status=1; \
	$(MAKE) --no-print-directory strict-antenna-rev2 CHECK_THREADS=$(CHECK_THREADS) || status=1; \
	$(MAKE) --no-print-directory wide-space-rev2 || status=1; \
	exit $$status

own-checks-rev2:
	SDC=$(PARTS_SDC) XCHECK_RTL=$(REV2_SRC)/rtl XCHECK_TB=$(REV2_SRC)/tb \
	  scripts/own_checks $(REV2_FINAL_DB) $(REV2_IR_DIR) $(CHECK_THREADS)

strict-antenna-rev2: $(REV2_FLOW)/final/chaffinch.gds $(REV2_FLOW)/final/chaffinch.def
	$(MAKE) --no-print-directory strict-antenna STRICT_GDS=$(REV2_FLOW)/final/chaffinch.gds \
	  STRICT_DEF=$(REV2_FLOW)/final/chaffinch.def STRICT_OUT=build/strict_antenna_rev2

wide-space-rev2: $(REV2_FLOW)/final/chaffinch.gds
	$(MAKE) --no-print-directory wide-space WIDE_GDS=$(REV2_FLOW)/final/chaffinch.gds WIDE_OUT=build/wide_space_rev2

# HAND-OFF
# The views, reports and model checks of flow/handoff.mk on revision 2's
# final database, with its ir folder and SDC folder.
REV2_HANDOFF_VARS = FLOW_BUILD=$(REV2_FLOW) IR_DIR=$(REV2_IR_DIR) SIGNOFF_CONFIG=$(REV2_SIGNOFF_CONFIG) SDC=$(PARTS_SDC)
.PHONY: rev2-handoff rev2-reports rev2-handoff-check rev2-handoff-check-bad
rev2-handoff rev2-reports rev2-handoff-check rev2-handoff-check-bad:
	$(MAKE) --no-print-directory $(patsubst rev2-%,%,$@) $(REV2_HANDOFF_VARS)

# BENCH ON EARLIER RTL
# Each run that fixes/tb.patch adds must fail on the RTL that it was written
# for: revision 2 without fixes/rtl.patch, or with release 1.5's copy of it,
# tests/cases/rtl_release15.patch.
UNMENDED_RUNS = spi_reset_select read_stale beam_reset_edge
RELEASE15_RUNS = test_mode_soft_reset request_wait_read request_wait_write

define bench_bad
rm -rf build/$(1)/src && mkdir -p build/$(1)/src && cp -r rtl tb build/$(1)/src/ && \
for p in eco/rtl.patch eco/tb.patch $(2) fixes/tb.patch; do patch -s -d build/$(1)/src -p1 < $$p || exit 1; done && \
signoff run tests/cases/$(1).toml --only bench -j $(CHECK_THREADS) --out build/signoff/$(1) > build/$(1)/bench.log 2>&1; \
status=0; \
for run in $(3); do \
  if grep -q "fail run/test=$$run:" build/$(1)/bench.log; then \
    grep -m1 "fail run/test=$$run:" build/$(1)/bench.log; \
  else \
    echo "run $$run did not fail on the $(1) RTL"; status=1; \
  fi; \
done; \
if [ $$status -ne 0 ]; then tail -20 build/$(1)/bench.log; exit 1; fi; \
echo "the runs $(3) fail on the $(1) RTL, as they must"
endef

.PHONY: fixes-bench-bad
fixes-bench-bad:
	@$(call bench_bad,unmended,,$(UNMENDED_RUNS))
	@$(call bench_bad,release15,tests/cases/rtl_release15.patch,$(RELEASE15_RUNS))
