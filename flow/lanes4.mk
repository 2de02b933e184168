# FOUR-LANE DERIVATIVE
# Revision 2's function with LANES = 4. Its sources are a copy under
# build/lanes4/src: the frozen rtl/ and tb/, eco/rtl.patch and eco/tb.patch,
# lanes4/lanes.patch (LANES = 4), the derivative's own RTL patches and the
# fixes of fixes/rtl.patch and fixes/tb.patch. Its SDC folder is revision
# 2's, constraints/parts (flow/rev2.mk). Its
# stages are the base flow's, run in build/lanes4/flow with the block setup
# flow/lanes4/setup.tcl, which only these rules name; the base and the ECO
# read none of the derivative's files.
LANES4_SRC = build/lanes4/src
LANES4_FLOW ?= build/lanes4/flow
LANES4_DESIGN_JSON = lanes4/design.json
LANES4_SETUP = flow/lanes4/setup.tcl
LANES4_BLOCK_FILES = $(sort $(wildcard flow/lanes4/*.tcl))
# The per-lane select registers of the crossbar (runs/lanes4_trial.rst).
LANES4_RTL_PATCHES ?= lanes4/select.patch
LANES4_SIGNOFF_CONFIG = signoff/chaffinch_lanes4.toml
# The derivative's stages run at 7 threads, beside the base and the ECO at
# 8 in make signoff; a different count gives a different database.
LANES4_THREADS = 7
LANES4_VARS = FLOW_BUILD=$(LANES4_FLOW) DESIGN_JSON=$(LANES4_DESIGN_JSON) \
  BLOCK_SETUP=$(LANES4_SETUP) BLOCK_FILES="$(LANES4_BLOCK_FILES)" NUM_THREADS=$(LANES4_THREADS) \
  SDC=$(PARTS_SDC) SDC_SOURCES="$(PARTS_SDC_SOURCES)"
LANES4_STAGES = synth floorplan place cts global_route route post_route final

.PHONY: lanes4-src $(addprefix lanes4-,$(LANES4_STAGES)) lanes4-ci-flow lanes4-check-floorplan

# The copy is laid anew each time; synthesis reruns only when its content
# differs.
lanes4-src:
	rm -rf $(LANES4_SRC)
	mkdir -p $(LANES4_SRC)
	cp -r rtl tb $(LANES4_SRC)/
	patch -s -d $(LANES4_SRC) -p1 < eco/rtl.patch
	patch -s -d $(LANES4_SRC) -p1 < eco/tb.patch
	patch -s -d $(LANES4_SRC) -p1 < lanes4/lanes.patch
	for p in $(LANES4_RTL_PATCHES); do patch -s -d $(LANES4_SRC) -p1 < $$p || exit 1; done
	patch -s -d $(LANES4_SRC) -p1 < fixes/rtl.patch
	patch -s -d $(LANES4_SRC) -p1 < fixes/tb.patch

$(addprefix lanes4-,$(LANES4_STAGES)): lanes4-src
	$(MAKE) --no-print-directory $(patsubst lanes4-%,%,$@) $(LANES4_VARS)

# CI: synthesis through placement, the flow's checks on the placed database
# and the floorplan and scan targets of the block setup.
lanes4-ci-flow: lanes4-src
	$(MAKE) --no-print-directory ci-flow $(LANES4_VARS)

lanes4-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan $(LANES4_VARS)

# SIGN-OFF
# The command's verdict on the derivative's final database, then the own
# checks on it, with the derivative's sources for the four-state run and
# its block setup for the floorplan check, then the strict antenna deck on
# its GDS.
LANES4_FINAL_DB = $(LANES4_FLOW)/final/chaffinch.odb
LANES4_IR_DIR = build/signoff/$(basename $(notdir $(LANES4_SIGNOFF_CONFIG)))/ir
.PHONY: signoff-lanes4 own-checks-lanes4

signoff-lanes4: lanes4-final
	@status=0; \
	signoff run $(LANES4_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-lanes4 || status=1; \
	$(MAKE) --no-print-directory strict-antenna-lanes4 CHECK_THREADS=$(LANES4_THREADS) || status=1; \
	$(MAKE) --no-print-directory wide-space-lanes4 || status=1; \
	exit $$status

own-checks-lanes4:
	SDC=$(PARTS_SDC) BLOCK_SETUP=$(LANES4_SETUP) XCHECK_RTL=$(LANES4_SRC)/rtl XCHECK_TB=$(LANES4_SRC)/tb \
	  scripts/own_checks $(LANES4_FINAL_DB) $(LANES4_IR_DIR) $(CHECK_THREADS)

# HAND-OFF
# The views, reports and model checks of flow/handoff.mk on the derivative's
# final database, with its own ir folder and limits and the parts' SDC
# folder.
LANES4_LIMITS = signoff/chaffinch_lanes4.limits.toml
LANES4_HANDOFF_VARS = FLOW_BUILD=$(LANES4_FLOW) IR_DIR=$(LANES4_IR_DIR) SIGNOFF_CONFIG=$(LANES4_SIGNOFF_CONFIG) \
  HANDOFF_LIMITS=$(LANES4_LIMITS) SDC=$(PARTS_SDC)
LANES4_HANDOFF_DIR = $(LANES4_FLOW)/handoff
LANES4_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(LANES4_HANDOFF_DIR)/chaffinch_$(corner).spef) \
  $(LANES4_HANDOFF_DIR)/chaffinch.v $(LANES4_HANDOFF_DIR)/chaffinch_power.v
LANES4_MODELS = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LANES4_HANDOFF_DIR)/chaffinch_$(mode)_$(corner).lib))
.PHONY: lanes4-handoff lanes4-reports lanes4-handoff-check lanes4-handoff-check-bad lanes4-handoff-parasitics lanes4-handoff-models

# Each goal runs a make of its own, so goals given together in a parallel
# make would write the files that they share at the same time. The
# parasitics and netlists, then the models, are built first in one make.
lanes4-handoff-parasitics:
	$(MAKE) --no-print-directory $(LANES4_PARASITICS) $(LANES4_HANDOFF_VARS)

lanes4-handoff-models: lanes4-handoff-parasitics
	$(MAKE) --no-print-directory $(LANES4_MODELS) $(LANES4_HANDOFF_VARS)

lanes4-handoff: lanes4-handoff-models
	$(MAKE) --no-print-directory handoff $(LANES4_HANDOFF_VARS)

lanes4-reports: lanes4-handoff-parasitics
	$(MAKE) --no-print-directory reports $(LANES4_HANDOFF_VARS)

lanes4-handoff-check lanes4-handoff-check-bad: lanes4-handoff-models
	$(MAKE) --no-print-directory $(patsubst lanes4-%,%,$@) $(LANES4_HANDOFF_VARS)

# The stricter antenna deck on the derivative's GDS
LANES4_FINAL_DEF = $(LANES4_FLOW)/final/chaffinch.def
LANES4_FINAL_GDS = $(LANES4_FLOW)/final/chaffinch.gds
.PHONY: strict-antenna-lanes4
strict-antenna-lanes4: $(LANES4_FINAL_GDS) $(LANES4_FINAL_DEF)
	$(MAKE) --no-print-directory strict-antenna STRICT_GDS=$(LANES4_FINAL_GDS) STRICT_DEF=$(LANES4_FINAL_DEF) \
	  STRICT_OUT=build/strict_antenna_lanes4

# TM2.bR on the derivative's GDS
.PHONY: wide-space-lanes4
wide-space-lanes4: $(LANES4_FINAL_GDS)
	$(MAKE) --no-print-directory wide-space WIDE_GDS=$(LANES4_FINAL_GDS) WIDE_OUT=build/wide_space_lanes4

# PICTURES
# The placed database drawn for the records; the routed picture comes with
# the GDS (reports/chaffinch.png).
.PHONY: lanes4-placed-picture
lanes4-placed-picture:
	scripts/placed_picture $(LANES4_FLOW)/place/chaffinch.odb $(LANES4_FLOW)/reports/chaffinch_placed.png
