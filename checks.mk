# Own checks and the CI run. Each own check also runs once on a bad copy that it must reject.
CHECKS ?= build/checks/$(notdir $(BUILD))
CI_OUT ?= build/ci
SIGNOFF_JOBS ?= 8

.PHONY: ci ci-function ci-function-final ci-early check-xprop check-xprop-rtl-final check-xprop-netlist check-scan test-xprop-check test-xprop-check-final test-scan-check

check-xprop: $(BUILD)/synth.v
	DESIGN_FILE=designs/urx_$(REVISION).json tests/xprop/run.sh rtl $(CHECKS)/xprop_rtl
	tests/xprop/run.sh $(BUILD)/synth.v $(CHECKS)/xprop_synth

# The stitched netlist of the scan stage, and the final netlist after routing and the ECO
check-xprop-netlist: $(BUILD)/scan.v $(BUILD)/final.v
	tests/xprop/run.sh $(BUILD)/scan.v $(CHECKS)/xprop_scan
	tests/xprop/run.sh $(BUILD)/final.v $(CHECKS)/xprop_final

check-scan: $(BUILD)/scan.v $(BUILD)/scan.odb $(BUILD)/final.v
	tests/scan/run.sh $(BUILD)/scan.v $(CHECKS)/scan $(BUILD)/scan.rpt
	tests/scan/run.sh $(BUILD)/final.v $(CHECKS)/scan_final $(BUILD)/scan.rpt

# The final revision's RTL, with its defines, in CI without its synthesis
check-xprop-rtl-final:
	DESIGN_FILE=designs/urx_final.json tests/xprop/run.sh rtl $(CHECKS)/xprop_rtl_final

test-xprop-check: $(BUILD)/synth.v
	tests/cases/xprop_bad.sh $(BUILD)/synth.v $(CHECKS)/xprop_bad

test-xprop-check-final: $(BUILD)/final.v
	tests/cases/xprop_bad.sh $(BUILD)/final.v $(CHECKS)/xprop_bad_final

test-scan-check: $(BUILD)/scan.v $(BUILD)/final.v
	tests/cases/scan_broken_chain.sh $(BUILD)/scan.v $(CHECKS)/scan_bad
	tests/cases/scan_broken_chain.sh $(BUILD)/final.v $(CHECKS)/scan_bad_final

# The stitched netlist, written by the scan stage
$(BUILD)/scan.v: $(BUILD)/scan.odb ;

# CI: sign-off's function checks on the RTL, the flow through global placement with
# the floorplan check, the early constraint check on the placed database, and the
# four-state run with its bad case
ci: ci-function ci-function-final flow-ci ci-early check-xprop test-xprop-check check-xprop-rtl-final

ci-function:
	signoff run signoff/urx_base.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function

ci-function-final:
	signoff run signoff/urx_final.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function_final

ci-early: $(BUILD)/global_place.odb
	signoff run signoff/urx_base.toml --early $(BUILD)/global_place.odb --out $(CI_OUT)/early

# Pin order of the placed base, and the final revision's placement against the base's. The
# comparison covers the SRAMs, outline and pins; it runs once on bad copies that it must reject.
BASE_BUILD ?= build/urx_base

.PHONY: pin-order check-compare test-compare-check
pin-order: $(BASE_BUILD)/detail_place.odb
	DB=$< OUT=doc/pin_order.rst $(OPENROAD) scripts/pin_order.tcl

check-compare: $(BASE_BUILD)/detail_place.odb $(BUILD)/detail_place.odb
	BASE_DB=$(BASE_BUILD)/detail_place.odb FINAL_DB=$(BUILD)/detail_place.odb $(OPENROAD) scripts/compare_floorplans.tcl

test-compare-check: $(BASE_BUILD)/detail_place.odb
	tests/cases/compare_bad.sh $(BASE_BUILD)/detail_place.odb $(CHECKS)/compare_bad
