# HAND-OFF VIEWS
# Every OpenROAD session takes NUM_THREADS threads, so a parallel make wants
# NUM_THREADS=1.
.PHONY: handoff reports handoff-check handoff-check-bad handoff-ir-folder

HANDOFF_DIR = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_REPORTS = $(FLOW_BUILD)/reports_handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func bist shift capture
MODEL_MODES = func shift
MODEL_SDC_DIR = $(HANDOFF_WORK)/model_sdc
# The level's SDC folder: constraints, or a part's folder inside it whose
# mode files source the base's.
SDC_DIR = $(patsubst %/,%,$(dir $(SDC)))
MODEL_MODE_DIR = $(MODEL_SDC_DIR)$(patsubst constraints%,%,$(SDC_DIR))
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_SESSION = flow/handoff/session.tcl flow/kit.tcl

# The kit's name of a corner: slow, typ or fast.
kit_corner = $(firstword $(subst _, ,$(1)))

# The kit's extraction rules are nominal; sign-off scales the capacitance of
# the slow and fast corners by the spread of the kit's other rule sets.
capacitance_scale.slow = 1.12
capacitance_scale.typ = 1
capacitance_scale.fast = 0.88

# A session with its log, which shows its last lines when it fails.
logged = echo "$(3)"; $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

HANDOFF_VIEWS = \
  $(HANDOFF_DIR)/chaffinch.gds \
  $(HANDOFF_DIR)/chaffinch.lef \
  $(HANDOFF_DIR)/chaffinch.v \
  $(HANDOFF_DIR)/chaffinch_power.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chaffinch_$(corner).spef) \
  $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chaffinch_$(mode)_$(corner).lib)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/chaffinch_$(mode).sdc)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/chaffinch.gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

# The abstract must give every pad pin on the bond-pad layer.
$(HANDOFF_DIR)/chaffinch.lef: $(FINAL_DB) flow/handoff/abstract.tcl flow/handoff/check_lef.tcl
	@mkdir -p $(HANDOFF_WORK)
	@$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_OUT=$@.tmp $(OPENROAD) flow/handoff/abstract.tcl,$(HANDOFF_WORK)/abstract.log,abstract $@)
	@$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$@.tmp $(OPENROAD) flow/handoff/check_lef.tcl,$(HANDOFF_WORK)/check_lef.log,pad pins of the abstract)
	@tail -1 $(HANDOFF_WORK)/check_lef.log
	@mv $@.tmp $@

$(HANDOFF_DIR)/chaffinch.v $(HANDOFF_DIR)/chaffinch_power.v &: $(FINAL_DB) flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	@$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_OUT=$(HANDOFF_WORK)/chaffinch.v HANDOFF_POWER_OUT=$(HANDOFF_WORK)/chaffinch_power.v \
	  $(OPENROAD) flow/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist.log,netlists with and without supply pins)
	@mv $(HANDOFF_WORK)/chaffinch.v $(HANDOFF_WORK)/chaffinch_power.v $(HANDOFF_DIR)/

# PARASITICS
# One extraction with sign-off's rules and the technology LEF's via
# resistance, scaled for each corner.
$(HANDOFF_WORK)/chaffinch_nominal.spef: $(FINAL_DB) flow/handoff/parasitics.tcl flow/kit.tcl $(EXTRACTION_RULES) $(TECH_LEF)
	@mkdir -p $(@D)
	@$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_RULES=$(EXTRACTION_RULES) HANDOFF_OUT=$@.tmp \
	  $(OPENROAD) flow/handoff/parasitics.tcl,$(HANDOFF_WORK)/parasitics.log,extraction $@)
	@mv $@.tmp $@

$(HANDOFF_DIR)/chaffinch_%.spef: $(HANDOFF_WORK)/chaffinch_nominal.spef flow/handoff/corner_spef.py
	$(PYTHON) flow/handoff/corner_spef.py $< $(capacitance_scale.$(call kit_corner,$*)) $@.tmp
	@mv $@.tmp $@

# CONSTRAINTS
$(HANDOFF_DIR)/chaffinch_%.sdc: $(SDC_DIR)/%.sdc $(CONSTRAINT_FILES) $(FINAL_DB) flow/handoff/constraints.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK)
	@$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_CORNER=slow HANDOFF_SDC=$< HANDOFF_OUT=$@.tmp \
	  $(OPENROAD) flow/handoff/constraints.tcl,$(HANDOFF_WORK)/constraints_$*.log,constraints $@)
	@mv $@.tmp $@

# TIMING MODELS
# The models are characterized without the board's driving cell, which would
# add its delay to every input arc. A copy of the constraints leaves the
# set_driving_cell lines out, so that the mode files stay as they are. A
# part's folder is copied below the base's, as it stands in constraints.
MODEL_SDC_FILES = $(addprefix $(MODEL_SDC_DIR)/,$(notdir $(wildcard constraints/*.sdc))) \
  $(if $(filter-out constraints,$(SDC_DIR)),$(addprefix $(MODEL_MODE_DIR)/,$(notdir $(wildcard $(SDC_DIR)/*.sdc))))

$(MODEL_SDC_FILES) &: $(wildcard constraints/*.sdc) $(wildcard $(SDC_DIR)/*.sdc)
	rm -rf $(MODEL_SDC_DIR)
	mkdir -p $(MODEL_MODE_DIR)
	cp $(wildcard constraints/*.sdc) $(MODEL_SDC_DIR)/
	$(if $(filter-out constraints,$(SDC_DIR)),cp $(wildcard $(SDC_DIR)/*.sdc) $(MODEL_MODE_DIR)/)
	sed -i '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(MODEL_SDC_FILES)
	@if grep -n set_driving_cell $(MODEL_SDC_FILES); then echo "a driving cell is left in the model constraints"; exit 1; fi

define timing_model
$(HANDOFF_DIR)/chaffinch_$(1)_$(2).lib: $(FINAL_DB) $(HANDOFF_DIR)/chaffinch_$(2).spef $(MODEL_SDC_FILES) $(CONSTRAINT_FILES) \
    flow/handoff/timing_model.tcl flow/handoff/read_model.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK)
	@$$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_CORNER=$(call kit_corner,$(2)) HANDOFF_SDC=$(MODEL_MODE_DIR)/$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/chaffinch_$(2).spef HANDOFF_LIBRARY=chaffinch_$(1)_$(2) HANDOFF_OUT=$$@.tmp \
	  $(OPENROAD) flow/handoff/timing_model.tcl,$(HANDOFF_WORK)/model_$(1)_$(2).log,timing model $$@)
	@$$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_MODEL=$$@.tmp $(OPENROAD) flow/handoff/read_model.tcl,$(HANDOFF_WORK)/read_model_$(1)_$(2).log,reading it back)
	@mv $$@.tmp $$@
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_model,$(mode),$(corner)))))

# MODEL CHECK
# Every arc of the mode's port set in the function and shift models, against
# the same paths on the routed database at each corner. The port sets are
# kept in model_check.tcl.
MODEL_FILES = $(foreach mode,$(MODEL_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chaffinch_$(mode)_$(corner).lib))

# A model check session: mode, model, corner, log. The corner may be a
# shell variable, so the kit's name is cut from it in the shell.
model_check = HANDOFF_DB=$(FINAL_DB) HANDOFF_MODE=$(1) HANDOFF_MODEL=$(2) HANDOFF_CORNER=$$(echo $(3) | cut -d_ -f1) \
  HANDOFF_SDC=$(MODEL_MODE_DIR)/$(1).sdc HANDOFF_SPEF=$(HANDOFF_DIR)/chaffinch_$(3).spef \
  $(OPENROAD) flow/handoff/model_check.tcl > $(4) 2>&1

handoff-check: $(MODEL_FILES) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/chaffinch_$(corner).spef) \
    $(MODEL_SDC_FILES) flow/handoff/model_check.tcl $(HANDOFF_SESSION)
	@status=0; \
	for mode in $(MODEL_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    log=$(HANDOFF_WORK)/model_check_$${mode}_$$corner.log; \
	    $(call model_check,$$mode,$(HANDOFF_DIR)/chaffinch_$${mode}_$$corner.lib,$$corner,$$log) || status=1; \
	    if grep -q "^Model " $$log; then sed -n '/^Model /,$$p' $$log; else tail -5 $$log; fi; echo; \
	  done; \
	done; \
	for mode in $(MODEL_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "$$mode $$corner: $$(tail -1 $(HANDOFF_WORK)/model_check_$${mode}_$$corner.log)"; \
	  done; \
	done; \
	exit $$status

# The check must reject the fast corner's models against the slow corner,
# and the slow shift model with its hold arcs turned into falling-edge arcs.
BAD_CHECK_CORNER = slow_1p08V_125C
BAD_MODEL_CORNER = fast_1p32V_m40C

handoff-check-bad: $(foreach mode,$(MODEL_MODES),$(HANDOFF_DIR)/chaffinch_$(mode)_$(BAD_MODEL_CORNER).lib) \
    $(HANDOFF_DIR)/chaffinch_shift_$(BAD_CHECK_CORNER).lib $(HANDOFF_DIR)/chaffinch_$(BAD_CHECK_CORNER).spef \
    $(MODEL_SDC_FILES) flow/handoff/model_check.tcl $(HANDOFF_SESSION)
	@status=0; \
	for mode in $(MODEL_MODES); do \
	  log=$(HANDOFF_WORK)/model_check_bad_$$mode.log; \
	  if $(call model_check,$$mode,$(HANDOFF_DIR)/chaffinch_$${mode}_$(BAD_MODEL_CORNER).lib,$(BAD_CHECK_CORNER),$$log); then \
	    tail -3 $$log; echo "model_check passed the fast $$mode model against slow timing"; status=1; \
	  elif grep -q "^FAIL: .* arcs differ" $$log; then \
	    grep "^FAIL" $$log; echo "model_check rejected the fast $$mode model against slow timing, as it must"; \
	  else \
	    tail -5 $$log; echo "model_check failed on the fast $$mode model for another reason than the arcs"; status=1; \
	  fi; \
	done; \
	model=$(HANDOFF_WORK)/chaffinch_shift_no_hold.lib; log=$(HANDOFF_WORK)/model_check_bad_no_hold.log; \
	sed 's/timing_type : hold_rising;/timing_type : hold_falling;/' $(HANDOFF_DIR)/chaffinch_shift_$(BAD_CHECK_CORNER).lib > $$model; \
	if $(call model_check,shift,$$model,$(BAD_CHECK_CORNER),$$log); then \
	  tail -3 $$log; echo "model_check passed a shift model without hold arcs"; status=1; \
	elif grep -q "^FAIL: .* expected arcs are missing" $$log; then \
	  grep "^FAIL" $$log; echo "model_check rejected the shift model without hold arcs, as it must"; \
	else \
	  tail -5 $$log; echo "model_check failed on the shift model without hold arcs for another reason"; status=1; \
	fi; \
	exit $$status

# REPORTS
# Timing in every mode at every corner, one corner to a session and with the
# hand-off parasitics, then static IR drop and current density from the
# files of signoff's ir check in IR_DIR.
TIMING_REPORTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS)/timing_$(mode)_$(corner).txt))

reports: $(TIMING_REPORTS) $(HANDOFF_REPORTS)/timing_summary.txt $(HANDOFF_REPORTS)/ir_drop.txt $(HANDOFF_REPORTS)/current_density.txt
	@cat $(HANDOFF_REPORTS)/timing_summary.txt

define timing_report
$(HANDOFF_REPORTS)/timing_$(1)_$(2).txt: $(FINAL_DB) $(HANDOFF_DIR)/chaffinch_$(2).spef $(CONSTRAINT_FILES) \
    flow/handoff/timing_report.tcl $(HANDOFF_SESSION)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF_REPORTS)
	@$$(call logged,HANDOFF_DB=$(FINAL_DB) HANDOFF_CORNER=$(call kit_corner,$(2)) HANDOFF_MODE=$(1) HANDOFF_SDC=$(SDC_DIR)/$(1).sdc \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/chaffinch_$(2).spef HANDOFF_OUT=$$@.tmp HANDOFF_PATHS=$(HANDOFF_REPORTS)/timing_$(1)_$(2)_paths.txt \
	  HANDOFF_SUMMARY=$(HANDOFF_WORK)/timing_$(1)_$(2).tsv $(OPENROAD) flow/handoff/timing_report.tcl,$(HANDOFF_WORK)/timing_$(1)_$(2).log,timing $(1) $(2))
	@mv $$@.tmp $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

$(HANDOFF_REPORTS)/timing_summary.txt: $(TIMING_REPORTS)
	@{ echo "Worst slack in ns by mode and corner (total negative slack, failing endpoints), worst port path, clock skew"; echo; \
	  printf "%-8s %-16s %22s %22s %26s %26s  %s\n" mode corner setup hold "port setup" "port hold" "skew by clock"; \
	  for report in $(TIMING_REPORTS); do \
	    name=$$(basename $$report .txt); \
	    awk -F'\t' -v corner=$${name#timing_*_} '{ printf "%-8s %-16s %8s (%7s, %3s) %8s (%7s, %3s) %26s %26s  %s\n", \
	      $$1, corner, $$3, $$4, $$5, $$7, $$8, $$9, $$6, $$10, $$11 }' $(HANDOFF_WORK)/$$name.tsv; \
	  done; } > $@.tmp
	@mv $@.tmp $@

# The folder's name is kept in a file that changes only with it, so that a
# report follows IR_DIR to the files of another run even when they are older.
IR_FOLDER_NOTE = $(HANDOFF_WORK)/ir_folder.txt

$(IR_FOLDER_NOTE): handoff-ir-folder
	@mkdir -p $(@D)
	@echo $(abspath $(IR_DIR)) | cmp -s - $@ || echo $(abspath $(IR_DIR)) > $@

handoff-ir-folder:

# Limits file of the level
HANDOFF_LIMITS = signoff/chaffinch.limits.toml

$(HANDOFF_REPORTS)/ir_drop.txt: $(IR_FOLDER_NOTE) $(wildcard $(IR_DIR)/*.csv $(IR_DIR)/*.log) $(FINAL_DEF) $(HANDOFF_DIR)/chaffinch.v \
    $(HANDOFF_LIMITS) flow/handoff/ir_report.py
	@mkdir -p $(HANDOFF_REPORTS)
	$(PYTHON) flow/handoff/ir_report.py $(IR_DIR) $(FINAL_DEF) $(HANDOFF_DIR)/chaffinch.v $(HANDOFF_LIMITS) $(HANDOFF_REPORTS)

$(HANDOFF_REPORTS)/current_density.txt: $(IR_FOLDER_NOTE) $(wildcard $(IR_DIR)/*.current.csv) $(FINAL_DB) scripts/current_density
	@mkdir -p $(HANDOFF_REPORTS)
	openroad -python -no_init -exit scripts/current_density $(FINAL_DB) $(IR_DIR) > $@.tmp 2>&1 || true
	@grep -q "^CURRENT DENSITY" $@.tmp || { cat $@.tmp; echo "current_density gave no verdict for $(IR_DIR)"; exit 1; }
	@grep -v "^OpenROAD\|^Features\|^This program\|^Components" $@.tmp > $@ && rm $@.tmp
	@tail -1 $@
