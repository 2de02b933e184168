# ECO 1: LOAD_FRAME
# The patched RTL and bench are copies under build/eco/src, so that the
# frozen files still rebuild the release 1.2 database.
ECO_SRC = build/eco/src

.PHONY: eco-src

# The copy is laid anew each time, so that nothing changed by hand in it
# survives; synthesis after it reruns only when the content differs.
eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -s -d $(ECO_SRC) -p1 < eco/rtl.patch
	patch -s -d $(ECO_SRC) -p1 < eco/tb.patch

# RESYNTHESIS
# The patched RTL through the base flow's synthesis, for equivalence: the
# ECO's netlist must match it register by register.
ECO_FLOW = build/eco/flow
ECO_DESIGN_JSON = eco/design.json
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')
ECO_SYNTH_NETLIST = $(ECO_FLOW)/synth/chaffinch_synth.v

.PHONY: eco-synth

eco-synth: eco-src
	DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_DIR=$(ECO_FLOW)/synth REPORT_DIR=$(ECO_FLOW)/reports \
	$(STAGE) synth --dir $(ECO_FLOW)/synth --env $(STAGE_ENV) \
	  --inputs $(ECO_DESIGN_JSON) $(ECO_RTL_FILES) flow/kit.tcl flow/synth.tcl \
	  --outputs $(ECO_SYNTH_NETLIST) \
	  -- yosys -c flow/synth.tcl

# PATCH GATES
# The new logic between the release's registers is mapped on its own and
# written as a cell list for the ECO script.
ECO_PATCH_RTL = eco/load_frame_patch.v
ECO_PATCH_DIR = $(ECO_FLOW)/patch
ECO_PATCH_CELLS = $(ECO_PATCH_DIR)/patch_cells.tcl
ECO_CHANGE = eco/load_frame.tcl

.PHONY: eco-patch eco eco-post_route eco-final

eco-patch:
	$(STAGE) patch --dir $(ECO_PATCH_DIR) --env \
	  --inputs $(ECO_PATCH_RTL) flow/kit.tcl flow/eco_patch.tcl flow/eco_patch_cells.py \
	  --outputs $(ECO_PATCH_CELLS) \
	  -- sh -c 'ECO_PATCH_DIR=$(ECO_PATCH_DIR) ECO_PATCH_RTL=$(ECO_PATCH_RTL) yosys -q -l $(ECO_PATCH_DIR)/yosys.log -c flow/eco_patch.tcl && \
	    $(PYTHON) flow/eco_patch_cells.py $(ECO_PATCH_DIR)/patch.json $(ECO_PATCH_CELLS)'

# ECO ON THE RELEASE DATABASE
ECO_DB = $(ECO_FLOW)/eco/chaffinch.odb
ECO_POST_ROUTE_DB = $(ECO_FLOW)/post_route/chaffinch.odb
ECO_FINAL_DB = $(ECO_FLOW)/final/chaffinch.odb
ECO_FINAL_DEF = $(ECO_FLOW)/final/chaffinch.def
ECO_FINAL_GDS = $(ECO_FLOW)/final/chaffinch.gds
ECO_PICTURE = $(ECO_FLOW)/reports/chaffinch.png

eco: final eco-synth eco-patch
	mkdir -p $(ECO_FLOW)/reports
	cp $(REPORT_DIR)/floorplan_metrics.txt $(ECO_FLOW)/reports/
	$(STAGE) eco --dir $(ECO_FLOW)/eco --env $(STAGE_ENV) \
	  --inputs $(FINAL_DB) $(ECO_SYNTH_NETLIST) $(ECO_PATCH_CELLS) $(ECO_CHANGE) $(LIBRARY_SCRIPTS) flow/eco.tcl flow/scan.tcl \
	    $(CONSTRAINT_FILES) \
	  --outputs $(ECO_DB) \
	  -- env FLOW_BUILD=$(ECO_FLOW) ECO_FROM=$(FINAL_DB) ECO_SYNTH=$(ECO_SYNTH_NETLIST) ECO_PATCH_CELLS=$(ECO_PATCH_CELLS) \
	    ECO_SCRIPT=$(ECO_CHANGE) $(OPENROAD) flow/eco.tcl

# The base flow's post-route round on the ECO's result: every mode, one
# corner a session, each on an extraction of the database it reads.
eco_post_route = env FLOW_BUILD=$(ECO_FLOW) EXTRACT_STAGE=$(1) EXTRACT_SPEF=$(ECO_FLOW)/post_route/$(3)_nominal.spef $(OPENROAD) flow/extract.tcl && \
  $(PYTHON) flow/handoff/corner_spef.py $(ECO_FLOW)/post_route/$(3)_nominal.spef $(capacitance_scale.$(2)) $(ECO_FLOW)/post_route/$(3).spef && \
  env FLOW_BUILD=$(ECO_FLOW) POST_ROUTE_FROM=$(1) POST_ROUTE_CORNER=$(2) POST_ROUTE_ROUND=$(3) POST_ROUTE_SPEF=$(ECO_FLOW)/post_route/$(3).spef \
    $(OPENROAD) flow/post_route.tcl

eco-post_route: eco
	$(STAGE) post_route --dir $(ECO_FLOW)/post_route --env $(STAGE_ENV) \
	  --inputs $(ECO_DB) $(LIBRARY_SCRIPTS) flow/extract.tcl flow/post_route.tcl flow/handoff/corner_spef.py $(CONSTRAINT_FILES) \
	  --outputs $(ECO_POST_ROUTE_DB) \
	  -- sh -c '$(call eco_post_route,eco,fast,fast) && $(call eco_post_route,post_route,slow,slow) && $(call eco_post_route,post_route,slow,guard)'

eco-final: eco-post_route
	$(STAGE) final --dir $(ECO_FLOW)/final --env $(STAGE_ENV) \
	  --inputs $(ECO_POST_ROUTE_DB) $(LIBRARY_SCRIPTS) flow/final.tcl $(CONSTRAINT_FILES) \
	  --outputs $(ECO_FINAL_DB) $(ECO_FINAL_DEF) \
	  -- env FLOW_BUILD=$(ECO_FLOW) $(OPENROAD) flow/final.tcl
	$(STAGE) gds --dir $(ECO_FLOW)/final \
	  --inputs $(ECO_FINAL_DEF) flow/kit.tcl flow/stream.py flow/picture.py \
	  --outputs $(ECO_FINAL_GDS) $(ECO_PICTURE) \
	  -- $(PYTHON_KLAYOUT) flow/stream.py $(ECO_FINAL_DEF) $(ECO_FLOW)/final/klayout $(ECO_FINAL_GDS) $(ECO_PICTURE)

# SIGN-OFF
ECO_SIGNOFF_CONFIG = signoff/chaffinch_eco1.toml
ECO_IR_DIR = build/signoff/chaffinch_eco1/ir

# The stricter antenna deck on the ECO's GDS
.PHONY: strict-antenna-eco
strict-antenna-eco:
	$(MAKE) --no-print-directory strict-antenna STRICT_GDS=$(ECO_FINAL_GDS) STRICT_DEF=$(ECO_FINAL_DEF) STRICT_OUT=build/strict_antenna_eco

# The ECO's cells highlighted around csr, the sequencer and beam_tx
.PHONY: eco-picture
eco-picture:
	ECO_PICTURE_DB=$(ECO_FINAL_DB) ECO_PICTURE=$(ECO_FLOW)/reports/eco_cells.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -exit scripts/eco_picture.tcl
