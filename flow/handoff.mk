# hand-off views of both levels and the partition port budgets, after flow/backend.mk and checks.mk
HANDOFF ?= build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# top abstract and timing model
# The flow writes neither, because the top is the chip. Each corner gets a session of its own, and the
# model is written from the functional constraints without set_driving_cell, which write_timing_model
# would count into every arc.
TOP_ABSTRACT := $(TOP)/abstract

define top_abstract_tcl
source flow/top/config.tcl
source flow/common/views.tcl
source flow/common/checks.tcl

read_db $::env(BUILD)/8_final.odb
set out $::env(OUT)

set source [open $::env(SDC)]
set views_sdc $out/$design.$corner.sdc
set sink [open $views_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match {set_driving_cell*} [string trim $line]]} { puts $sink $line }
}
close $source
close $sink
set ::clock_tree_built 1
read_constraints $views_sdc
read_spef $::env(BUILD)/views/${design}_$corner.spef

report_worst_slack -max
report_worst_slack -min
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} { write_abstract_lef -bloat_occupied_layers $out/$design.lef }
endef

$(TOP_ABSTRACT)/abstract.tcl: export TOP_ABSTRACT_TCL := $(value top_abstract_tcl)
$(TOP_ABSTRACT)/abstract.tcl: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' "$$TOP_ABSTRACT_TCL" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(TOP_ABSTRACT)/asi_top_%.lib.inputs: $(TOP)/8_final.odb $(TOP)/views/asi_top_%.spef $(TOP_ABSTRACT)/abstract.tcl \
        constraints/asi_top.func.sdc $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP_ABSTRACT)/asi_top_%.lib: $(TOP_ABSTRACT)/asi_top_%.lib.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV) CORNER=$* OUT=$(TOP_ABSTRACT),$(TOP_ABSTRACT)/abstract.tcl)

$(TOP_ABSTRACT)/asi_top.lef: $(TOP_ABSTRACT)/asi_top_slow.lib
	@test -s $@ || { echo "FAIL: $@ was not written by the slow session"; exit 1; }

# hand-off folders
# Each copy depends on the target that writes its source, and several views are written beside
# another one (the LEF, netlist, SPEF and constraints by a Liberty or SPEF session).
HANDOFF_CORR := $(HANDOFF)/asi_corr
HANDOFF_TOP := $(HANDOFF)/asi_top
level_views = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc)
HANDOFF_VIEWS := $(call level_views,asi_corr) $(call level_views,asi_top)

define copy_view
@mkdir -p $(@D)
cp $(1) $@
endef

$(HANDOFF_CORR)/asi_corr.gds: $(CORR)/final.gds
	$(call copy_view,$<)

$(HANDOFF_CORR)/asi_corr_%.lib: $(CORR)/views/asi_corr_%.lib
	$(call copy_view,$<)

$(HANDOFF_CORR)/asi_corr_%.spef: $(CORR)/views/asi_corr_%.lib
	$(call copy_view,$(CORR)/views/$(@F))

$(HANDOFF_CORR)/asi_corr.lef $(HANDOFF_CORR)/asi_corr.v $(HANDOFF_CORR)/asi_corr.func.sdc $(HANDOFF_CORR)/asi_corr.shift.sdc: \
        $(CORR)/views/asi_corr_slow.lib
	$(call copy_view,$(CORR)/views/$(@F))

$(HANDOFF_TOP)/asi_top.gds: $(TOP)/final.gds
	$(call copy_view,$<)

$(HANDOFF_TOP)/asi_top.lef: $(TOP_ABSTRACT)/asi_top.lef
	$(call copy_view,$<)

$(HANDOFF_TOP)/asi_top_%.lib: $(TOP_ABSTRACT)/asi_top_%.lib
	$(call copy_view,$<)

$(HANDOFF_TOP)/asi_top_%.spef: $(TOP)/views/asi_top_%.spef
	$(call copy_view,$<)

$(HANDOFF_TOP)/asi_top.v $(HANDOFF_TOP)/asi_top.func.sdc $(HANDOFF_TOP)/asi_top.shift.sdc: $(TOP)/views/asi_top_slow.spef
	$(call copy_view,$(TOP)/views/$(@F))

# the sha256 of a file as a content stamp recorded it
stamped = $$(awk -v path=$(2) '$$2 == path { print $$1 }' $(1) 2>/dev/null || true)

# $(call check_handoff,FOLDER): every view present, not empty and of its level and corner, the
# constraints as committed, the partition's abstract, timing models and GDS those that the top's sign-off
# names and that the top was built on, then the manifest
define check_handoff
@status=0; fail() { echo "FAIL: $$*"; status=1; }; \
for view in $(HANDOFF_VIEWS); do \
    path=$(1)/$$view; level=$${view%%/*}; name=$${view#*/}; \
    if [[ ! -e $$path ]]; then fail "$$path is missing"; continue; fi; \
    if [[ ! -s $$path ]]; then fail "$$path is empty"; continue; fi; \
    case $$name in \
        *.gds) [[ $$(head -c 4 $$path | od -An -tx1 | tr -d ' ') == 00060002 ]] || fail "$$path is no GDS stream";; \
        *.lef) grep -q "^MACRO $$level\$$" $$path || fail "$$path has no MACRO $$level";; \
        *.v) grep -q "^module $$level " $$path || fail "$$path has no module $$level";; \
        *.spef) [[ $$(grep -m1 '^\*DESIGN ' $$path || true) == "*DESIGN \"$$level\"" ]] || fail "$$path is no SPEF of $$level";; \
        *.sdc) cmp -s $$path constraints/$$name || fail "$$path differs from constraints/$$name";; \
        *.lib) corner=$${name#$${level}_}; corner=$${corner%.lib}; \
            case $$corner in slow) volts=1.08;; typ) volts=1.2;; fast) volts=1.32;; *) volts=unknown;; esac; \
            grep -q "cell (\"$$level\")" $$path || fail "$$path has no cell $$level"; \
            grep -Eq "nom_voltage +: $${volts}0*;" $$path || fail "$$path is not of the $$corner corner ($$volts V)";; \
    esac; \
done; \
named=$$(python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
macro, = [entry for entry in config.get("macro", []) if entry["name"] == "asi_corr"]; \
views = dict(lef=macro["lef"], gds=macro["gds"], **macro["lib"]); \
print("\n".join(key + " " + path.replace("$$corr_views", config["vars"]["corr_views"]) for key, path in views.items()))' \
    signoff/asi_top.flow.toml) || fail "no views of asi_corr read from signoff/asi_top.flow.toml"; \
while read -r key named_path; do \
    case $$key in lef) ours=asi_corr.lef;; gds) ours=asi_corr.gds;; slow) ours=asi_corr_slow.lib;; typical) ours=asi_corr_typ.lib;; \
        fast) ours=asi_corr_fast.lib;; *) fail "signoff/asi_top.flow.toml names an unknown view $$key of asi_corr"; continue;; esac; \
    cmp -s $$named_path $(1)/asi_corr/$$ours \
        || fail "$(1)/asi_corr/$$ours is not the same bytes as $$named_path, which the top's sign-off reads"; \
done <<< "$$named"; \
[[ $$(wc -l <<< "$$named") -eq 5 ]] || fail "signoff/asi_top.flow.toml names $$(wc -l <<< "$$named") views of asi_corr, not 5"; \
for corner in $(HANDOFF_CORNERS); do \
    built=$(call stamped,$(TOP)/8_final.odb.inputs,$(CORR)/views/asi_corr_$$corner.lib); \
    [[ -n $$built && $$built == $$(sha256sum < $(1)/asi_corr/asi_corr_$$corner.lib | cut -d' ' -f1) ]] \
        || fail "$(1)/asi_corr/asi_corr_$$corner.lib is not the model that the top's final database was built on ($(TOP)/8_final.odb.inputs)"; \
done; \
built=$(call stamped,$(TOP)/final.gds.inputs,$(CORR)/final.gds); \
[[ -n $$built && $$built == $$(sha256sum < $(1)/asi_corr/asi_corr.gds | cut -d' ' -f1) ]] \
    || fail "$(1)/asi_corr/asi_corr.gds is not the GDS that the top's GDS was assembled with ($(TOP)/final.gds.inputs)"; \
for build in $(CORR) $(TOP); do \
    stamps="$$(ls $$build/final.gds.inputs $$build/views/*.inputs $$build/abstract/*.inputs 2>/dev/null || true)"; \
    databases=$$(for stamp in $$stamps; do awk -v path=$$build/8_final.odb '$$2 == path { print $$1 }' $$stamp; done | sort -u | wc -l); \
    [[ $$databases -eq 1 ]] || fail "the GDS and views of $$build come from $$databases final databases, by the stamps" $$stamps; \
done; \
if [[ $$status -ne 0 ]]; then rm -f $(1)/MANIFEST; exit 1; fi; \
(cd $(1) && find . -type f ! -name MANIFEST ! -name MANIFEST.new | sort | sed 's|^\./||' | xargs sha256sum) > $(1)/MANIFEST.new; \
mv -f $(1)/MANIFEST.new $(1)/MANIFEST; \
echo "PASS: $$(grep -c . $(1)/MANIFEST) hand-off files of asi_corr and asi_top in $(1), manifest $(1)/MANIFEST"
endef

.PHONY: handoff handoff-check handoff-bad
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) signoff/asi_top.flow.toml FORCE
	$(call check_handoff,$(HANDOFF))

# a folder as it stands, without building anything
HANDOFF_CHECKED ?= $(HANDOFF)
handoff-check:
	$(call check_handoff,$(HANDOFF_CHECKED))

# Each bad case is the built hand-off with one view removed or replaced, and must fail with the text
# given. The copies are hard links, so a view is replaced by removing its link first.
HANDOFF_BAD := $(CASES_OUT)/handoff_bad

# $(call handoff_case,NAME,VIEW,REPLACEMENT or nothing,EXPECTED)
define handoff_case
@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD) && cp -al $(HANDOFF)/. $(HANDOFF_BAD)/ && rm -f $(HANDOFF_BAD)/MANIFEST
@rm -f $(HANDOFF_BAD)/$(2)$(if $(3), && cp $(3) $(HANDOFF_BAD)/$(2))
$(call expect_fail,handoff_$(1),$(MAKE) --no-print-directory -s handoff-check HANDOFF_CHECKED=$(HANDOFF_BAD),$(4))
endef

handoff-bad:
	@test -s $(HANDOFF)/MANIFEST || { echo "FAIL: no checked hand-off in $(HANDOFF) to derive the bad cases from (make handoff)"; exit 1; }
	$(call expect_pass,handoff_base,$(MAKE) --no-print-directory -s handoff-check)
	$(call handoff_case,missing,asi_corr/asi_corr_fast.spef,,asi_corr_fast.spef is missing)
	$(call handoff_case,empty,asi_top/asi_top.lef,$(CASES)/handoff_bad/empty.lef,asi_top.lef is empty)
	$(call handoff_case,other_abstract,asi_corr/asi_corr.lef,$(CASES)/handoff_bad/asi_corr.lef,asi_corr.lef is not the same bytes)
	$(call handoff_case,wrong_corner,asi_corr/asi_corr_fast.lib,$(HANDOFF)/asi_corr/asi_corr_slow.lib,asi_corr_fast.lib is not of the fast corner)
	@rm -rf $(HANDOFF_BAD)

# partition port budgets in flat timing of both levels, each mode at slow and fast; every run goes on
# after another one fails
PORT_BUDGET_RUNS := func_slow func_fast shift_slow shift_fast
budget_mode = $(word 1,$(subst _, ,$(1)))
budget_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: port-budgets port-budgets-bad $(addprefix port-budgets-,$(PORT_BUDGET_RUNS))
port-budgets:
	@status=0; for run in $(PORT_BUDGET_RUNS); do $(MAKE) --no-print-directory port-budgets-$$run || status=1; done; exit $$status

$(addprefix port-budgets-,$(PORT_BUDGET_RUNS)): port-budgets-%:
	$(call check,port_budgets_$*,env $(call flat_env,$(call budget_corner,$*)) SDC=constraints/asi_top.$(call budget_mode,$*).sdc \
	    BUDGET_SDC=constraints/asi_corr.$(call budget_mode,$*).sdc REPORT=$(REPORTS)/port_budgets_$*.txt $(STA) checks/port_budgets.tcl)

port-budgets-bad:
	$(call expect_fail,port_budgets_smp_early,env $(call flat_env,slow) BUDGET_SDC=$(CASES)/port_budgets_bad/asi_corr.func.sdc \
	    REPORT=$(CASES_OUT)/port_budgets_smp_early.txt $(STA) checks/port_budgets.tcl,smp_\* input max: u_corr_)
