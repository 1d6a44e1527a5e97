# Hand-off views of the routed block, and their read-back
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
HANDOFF_VIEWS = $(HANDOFF)/urx.gds $(HANDOFF)/urx.lef $(HANDOFF)/urx.v \
  $(HANDOFF_CORNERS:%=$(HANDOFF)/urx_%.lib) $(HANDOFF_CORNERS:%=$(HANDOFF)/urx_%.spef) \
  $(HANDOFF_MODES:%=$(HANDOFF)/urx_%.sdc)

.PHONY: handoff check-handoff test-handoff-check
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

$(HANDOFF)/urx.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/urx.v: $(BUILD)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/urx.lef: $(BUILD)/final.odb scripts/handoff_lef.tcl
	@mkdir -p $(@D)
	HANDOFF=$(HANDOFF) $(OPENROAD) scripts/handoff_lef.tcl > $(BUILD)/handoff_lef.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_lef.log; exit 1; }

# The timing models take the functional constraints without a driving cell on the clock ports,
# because write_timing_model adds that cell's delay to every arc (0.33 ns at the slow corner).
$(BUILD)/handoff_model.sdc: constraints/urx_func.sdc
	sed 's/^set_driving_cell \(.*\) \[all_inputs\]$$/set_driving_cell \1 [all_inputs -no_clocks]/' $< > $@
	@if ! grep -q "all_inputs -no_clocks" $@ || grep "set_driving_cell" $@ | grep -v -q "no_clocks"; then \
	  echo "$<: expected one set_driving_cell on all inputs"; rm $@; exit 1; \
	fi

# Each corner in its own session, from the one extraction with the corner's capacitance scale
$(HANDOFF)/urx_%.lib $(HANDOFF)/urx_%.spef: $(BUILD)/final.odb $(BUILD)/final.spef $(BUILD)/handoff_model.sdc \
    scripts/handoff_liberty.tcl flow/rc.tcl
	@mkdir -p $(@D)
	HANDOFF=$(HANDOFF) CORNER=$* MODEL_SDC=$(BUILD)/handoff_model.sdc $(OPENROAD) scripts/handoff_liberty.tcl \
	  > $(BUILD)/handoff_$*.log 2>&1 || { tail -20 $(BUILD)/handoff_$*.log; exit 1; }
	@grep "^worst slack" $(BUILD)/handoff_$*.log | sed "s/^/$*: /"

$(HANDOFF)/urx_%.sdc: constraints/urx_%.sdc $(BUILD)/final.odb $(HANDOFF)/urx_slow.spef $(HANDOFF)/urx_fast.spef \
    scripts/handoff_sdc.tcl
	HANDOFF=$(HANDOFF) MODE=$* $(OPENROAD) scripts/handoff_sdc.tcl > $(BUILD)/handoff_$*.log 2>&1 \
	  || { tail -20 $(BUILD)/handoff_$*.log; exit 1; }

# Read-back of the views in VIEWS as they stand, so a missing view fails: the GDS against the
# streamed one, the abstract and the netlist in OpenROAD, and each corner's model and parasitics
# under each mode's constraints in OpenSTA. OpenSTA only warns about a constraint that matches
# nothing, so a warning fails the check.
VIEWS ?= $(HANDOFF)
VIEW_LOGS ?= $(BUILD)/handoff_check

check-handoff:
	@mkdir -p $(VIEW_LOGS)
	strmcmp $(BUILD)/final.gds $(VIEWS)/urx.gds > $(VIEW_LOGS)/gds.log 2>&1 || { tail -5 $(VIEW_LOGS)/gds.log; exit 1; }
	VIEWS=$(VIEWS) $(OPENROAD) scripts/handoff_check_layout.tcl > $(VIEW_LOGS)/layout.log 2>&1 \
	  || { tail -5 $(VIEW_LOGS)/layout.log; exit 1; }
	@grep -E "^(abstract|netlist) " $(VIEW_LOGS)/layout.log
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(VIEW_LOGS)/timing_$${corner}_$$mode.log; \
	    VIEWS=$(VIEWS) CORNER=$$corner MODE=$$mode sta -no_splash -exit scripts/handoff_check_timing.tcl > $$log 2>&1 \
	      || { tail -5 $$log; exit 1; }; \
	    if grep "^Warning" $$log; then exit 1; fi; \
	    tail -1 $$log; \
	  done; \
	done

# The check must reject a copy of the views with the slow Liberty file cut off, and one without the abstract
HANDOFF_BAD ?= build/checks/$(notdir $(BUILD))/handoff_bad

test-handoff-check: $(HANDOFF_VIEWS)
	tests/cases/handoff_bad.sh $(HANDOFF) $(HANDOFF_BAD)
	@for bad in truncated_liberty:urx_slow.lib missing_abstract:urx.lef; do \
	  name=$${bad%:*}; view=$${bad#*:}; log=$(HANDOFF_BAD)/$$name.log; \
	  if $(MAKE) --no-print-directory check-handoff VIEWS=$(HANDOFF_BAD)/$$name VIEW_LOGS=$(HANDOFF_BAD)/$$name.logs \
	      > $$log 2>&1; then \
	    echo "hand-off check passed the views with $$name"; exit 1; \
	  fi; \
	  if ! grep -i -m 1 "error.*$$view" $$log; then \
	    echo "hand-off check failed on the views with $$name, but not on $$view"; exit 1; \
	  fi; \
	  echo "hand-off check rejected the views with $$name"; \
	done
