# the project's own sign-off checks beside the signoff command, described in doc/checks.rst
CHECKS_OUT ?= build/checks
REPORTS ?= build/reports
SIGNOFF_OUT ?= build/signoff
CHECK_TIMEOUT ?= 3600
CORR_FINAL ?= build/asi_corr/8_final.odb
TOP_FINAL ?= build/asi_top/8_final.odb
STA := sta -no_init -no_splash -exit

# Flat sessions read signoff's own netlists and extracted parasitics of each level, or with
# FLAT_FROM=views the flow's views of the final databases.
FLAT_FROM ?= signoff
FLAT_SDC ?= constraints/asi_top.func.sdc
spef_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
ifeq ($(FLAT_FROM),views)
FLAT_TOP_NETLIST ?= build/asi_top/views/asi_top.v
FLAT_CORR_NETLIST ?= build/asi_corr/views/asi_corr.v
flat_spef = build/$(1)/views/$(1)_$(2).spef
else
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/asi_top/layout/final.v
FLAT_CORR_NETLIST ?= $(SIGNOFF_OUT)/asi_corr/layout/final.v
flat_spef = $(SIGNOFF_OUT)/$(1)/parasitics/$(call spef_corner,$(2)).spef
endif
flat_env = CORNER=$(1) TOP_NETLIST=$(FLAT_TOP_NETLIST) CORR_NETLIST=$(FLAT_CORR_NETLIST) SDC=$(FLAT_SDC) \
    TOP_SPEF=$(call flat_spef,asi_top,$(1)) CORR_SPEF=$(call flat_spef,asi_corr,$(1))

# scan shift runs on the routed databases, or on the placed ones until routing exists
SCAN_CORR_ODB ?= $(firstword $(wildcard $(CORR_FINAL)) build/asi_corr/5_place_detail.odb)
SCAN_TOP_ODB ?= $(firstword $(wildcard $(TOP_FINAL)) build/asi_top/5_place_detail.odb)

# $(call check,NAME,COMMAND): the command's log goes to the check's folder, its verdict to the terminal,
# and a time-out fails like any other failure
define check
@mkdir -p $(CHECKS_OUT)
@echo "check $(1)"
@status=0; timeout $(CHECK_TIMEOUT) $(2) > $(CHECKS_OUT)/$(1).log 2>&1 || status=$$?; \
if [[ $$status -eq 124 ]]; then echo "FAIL: $(1) ran past $(CHECK_TIMEOUT) s" | tee -a $(CHECKS_OUT)/$(1).log; fi; \
grep -v '^Warning 1010' $(CHECKS_OUT)/$(1).log | grep -E '^(FAIL|PASS|note)' || tail -5 $(CHECKS_OUT)/$(1).log; \
exit $$status
endef

# top-floorplan-check (flow/pnr.mk) holds the placed top to the floorplan targets and keeps logic
# out of the channels; it builds the top's placement if that is missing or out of date
.PHONY: own-checks flat-timing clock-report hold-share floorplan-final xreset sram-pins scan-shift
own-checks: flat-timing clock-report hold-share floorplan-final xreset sram-pins reset-sram-timing scan-shift top-floorplan-check \
    port-budgets tm2-wide-space

flat-timing: flat-timing-slow flat-timing-fast
clock-report: clock-report-slow clock-report-fast
hold-share: hold-share-corr hold-share-top
scan-shift: scan-shift-corr scan-shift-top

.PHONY: flat-timing-slow flat-timing-fast clock-report-slow clock-report-fast
flat-timing-slow flat-timing-fast: flat-timing-%:
	$(call check,flat_timing_$*,env $(call flat_env,$*) REPORT=$(REPORTS)/flat_$*.txt $(STA) checks/flat_timing.tcl)

clock-report-slow clock-report-fast: clock-report-%:
	$(call check,clock_report_$*,env $(call flat_env,$*) REPORT=$(REPORTS)/clock_$*.txt $(STA) checks/clock_report.tcl)

.PHONY: hold-share-corr hold-share-top
hold-share-corr:
	$(call check,hold_share_corr,python3 checks/hold_share.py --odb $(CORR_FINAL) --report $(REPORTS)/hold_share_corr.txt)

hold-share-top:
	$(call check,hold_share_top,python3 checks/hold_share.py --odb $(TOP_FINAL) --report $(REPORTS)/hold_share_top.txt)

# utilization is judged at the floorplan, and the later stages are reported beside it
CORR_FLOORPLAN ?= build/asi_corr/2_floorplan.odb
CORR_STAGES ?= $(addprefix build/asi_corr/,5_place_detail.odb 6_cts.odb 7_route.odb 7_eco.odb 7_eco2.odb) $(CORR_FINAL)

floorplan-final:
	$(call check,floorplan_final,python3 checks/floorplan_final.py --corr-floorplan $(CORR_FLOORPLAN) \
	    --corr-stages $(CORR_STAGES) --top-odb $(TOP_FINAL) --report $(REPORTS)/floorplan_final.txt)

xreset:
	$(call check,xreset,python3 checks/xreset/xreset.py --design design.json --out $(CHECKS_OUT)/xreset)

# single-port SRAMs: the two tables, and the code SRAMs and store of each of four partitions
SRAM_PINS_MONITORS := 14

# a core reset holds A_MEN of every single-port SRAM through one gate, timed at each corner
.PHONY: reset-sram-timing reset-sram-timing-slow reset-sram-timing-fast
reset-sram-timing: reset-sram-timing-slow reset-sram-timing-fast
reset-sram-timing-slow reset-sram-timing-fast: reset-sram-timing-%:
	$(call check,reset_sram_timing_$*,env $(call flat_env,$*) REPORT=$(REPORTS)/reset_sram_timing_$*.txt $(STA) checks/reset_to_sram.tcl)

sram-pins:
	$(call check,sram_pins,python3 checks/sram_pins/sram_pins.py --design design.json --monitors $(SRAM_PINS_MONITORS) --out $(CHECKS_OUT)/sram_pins)

# the kit's rule TM2.bR on the top's GDS, whose TopMetal2 straps are the design's only wide lines on
# that layer; the partitions route no TopMetal2
PYTHON_EXE ?= python3
TOP_GDS ?= build/asi_top/final.gds

.PHONY: tm2-wide-space
tm2-wide-space:
	$(call check,tm2_wide_space,$(PYTHON_EXE) checks/tm2_wide_space/tm2_wide_space.py --gds $(TOP_GDS) --top asi_top \
	    --require-metal --report $(REPORTS)/tm2_wide_space_top.txt)

.PHONY: scan-shift-corr scan-shift-top
scan-shift-corr:
	$(if $(wildcard $(CORR_FINAL)),,@echo "note: $(CORR_FINAL) is not built, so the placed $(SCAN_CORR_ODB) is shifted")
	$(call check,scan_shift_corr,python3 checks/scan_shift/scan_shift.py --level corr --odb $(SCAN_CORR_ODB) \
	    --out $(CHECKS_OUT)/scan_shift_corr)

scan-shift-top:
	$(if $(wildcard $(TOP_FINAL)),,@echo "note: $(TOP_FINAL) is not built, so the placed $(SCAN_TOP_ODB) is shifted")
	$(call check,scan_shift_top,python3 checks/scan_shift/scan_shift.py --level top --odb $(SCAN_TOP_ODB) \
	    --corr-odb $(SCAN_CORR_ODB) --out $(CHECKS_OUT)/scan_shift_top)

# Each bad case must fail with the text given, and each base case, which differs from its bad cases in
# one place, must pass.
CASES := tests/cases
CASES_OUT := $(CHECKS_OUT)/cases

define expect_fail
@mkdir -p $(CASES_OUT)
@if output=$$(timeout $(CHECK_TIMEOUT) $(2) 2>&1); then \
    printf '%s\n' "$$output" | tail -5; echo "$(1): the bad case passed"; exit 1; \
fi; \
printf '%s\n' "$$output" > $(CASES_OUT)/$(1).log; \
if ! printf '%s\n' "$$output" | grep -q '^FAIL: .*$(3)'; then \
    printf '%s\n' "$$output" | tail -10; echo "$(1): failed, but not with '$(3)'"; exit 1; \
fi; \
echo "$(1): failed as expected: $$(printf '%s\n' "$$output" | grep -m1 '^FAIL: ')"
endef

define expect_pass
@mkdir -p $(CASES_OUT)
@if ! output=$$(timeout $(CHECK_TIMEOUT) $(2) 2>&1); then \
    printf '%s\n' "$$output" | tail -10; echo "$(1): the base case failed"; exit 1; \
fi; \
printf '%s\n' "$$output" > $(CASES_OUT)/$(1).log; \
echo "$(1): passed: $$(printf '%s\n' "$$output" | grep -m1 '^PASS: ')"
endef

# a case written as DEF becomes a database for the scripts that read one
$(CASES_OUT)/%.odb: FORCE
	@mkdir -p $(@D)
	@DEF=$(CASE_DEF) ODB=$@ EXTRA_LEFS="$(CASE_LEFS)" openroad -no_init -no_splash -exit checks/def_to_odb.tcl \
	    > $(@:.odb=.def.log) 2>&1 || { tail -5 $(@:.odb=.def.log); exit 1; }

$(CASES_OUT)/hold_share_base.odb: CASE_DEF = $(CASES)/hold_share_base.def
$(CASES_OUT)/hold_heavy.odb: CASE_DEF = $(CASES)/hold_share_bad/hold_heavy.def
$(CASES_OUT)/corr_base.odb: CASE_DEF = $(CASES)/floorplan_final_base/asi_corr.def
$(CASES_OUT)/corr_base_placed.odb: CASE_DEF = $(CASES)/floorplan_final_base/asi_corr_placed.def
$(CASES_OUT)/top_base.odb: CASE_DEF = $(CASES)/floorplan_final_base/asi_top.def
$(CASES_OUT)/top_base.odb: CASE_LEFS = $(CASES)/floorplan_final_base/asi_corr.lef
$(CASES_OUT)/sparse_partition.odb: CASE_DEF = $(CASES)/floorplan_final_bad/sparse_partition.def
$(CASES_OUT)/sparse_floorplan.odb: CASE_DEF = $(CASES)/floorplan_final_bad/sparse_floorplan.def
$(CASES_OUT)/sparse_floorplan_placed.odb: CASE_DEF = $(CASES)/floorplan_final_bad/sparse_floorplan_placed.def
$(CASES_OUT)/wide_channel.odb: CASE_DEF = $(CASES)/floorplan_final_bad/wide_channel.def
$(CASES_OUT)/wide_channel.odb: CASE_LEFS = $(CASES)/floorplan_final_base/asi_corr.lef

flat_case = CORNER=$(2) TOP_NETLIST=$(CASES)/$(1)/asi_top.v TOP_SPEF=$(CASES)/$(1)/asi_top.spef \
    CORR_NETLIST=$(CASES)/flat_base/asi_corr.v CORR_SPEF=$(CASES)/flat_base/asi_corr.spef \
    SDC=$(or $(4),$(CASES)/flat_base/flat.sdc) REPORT=$(CASES_OUT)/$(3)_$(1)_$(2).txt

.PHONY: own-checks-bad flat-timing-bad clock-report-bad hold-share-bad floorplan-final-bad xreset-bad sram-pins-bad \
    scan-shift-bad top-floorplan-check-bad clock-report-release-bad reset-sram-timing-release-bad
own-checks-bad: flat-timing-bad clock-report-bad hold-share-bad floorplan-final-bad xreset-bad sram-pins-bad scan-shift-bad \
    top-floorplan-check-bad port-budgets-bad handoff-bad tm2-wide-space-bad

flat-timing-bad:
	$(call expect_pass,flat_base_slow,env $(call flat_case,flat_base,slow,flat) $(STA) checks/flat_timing.tcl)
	$(call expect_pass,flat_base_fast,env $(call flat_case,flat_base,fast,flat) $(STA) checks/flat_timing.tcl)
	$(call expect_fail,flat_timing_late_capture,env $(call flat_case,flat_timing_bad,fast,flat) $(STA) checks/flat_timing.tcl,u_corr_sw -> u_corr_se res hold)

CLOCK_SRAM_SDC := $(CASES)/clock_sram_base/clock.sdc

clock-report-bad:
	$(call expect_pass,clock_base,env $(call flat_case,flat_base,slow,clock) $(STA) checks/clock_report.tcl)
	$(call expect_fail,clock_late_tap,env $(call flat_case,clock_report_bad,slow,clock) $(STA) checks/clock_report.tcl,tap spread)
	$(call expect_pass,clock_sram_base,env $(call flat_case,clock_sram_base,slow,clock,$(CLOCK_SRAM_SDC)) $(STA) checks/clock_report.tcl)
	$(call expect_fail,clock_early_sram,env $(call flat_case,clock_sram_bad,slow,clock,$(CLOCK_SRAM_SDC)) $(STA) checks/clock_report.tcl,skew [0-9.]* ns from u_snapshot/B_CLK at)

# The layout of release 1.0 clocks the top's SRAMs far ahead of the registers, so the check must fail
# on it at both corners with an SRAM clock pin as the earliest sink. SIGNOFF_OUT must name a sign-off
# run of that release, since no layout is kept in the repository.
CLOCK_RELEASE_SKEW := skew [0-9.]* ns from [^ ]*u_macro/B_CLK at

clock-report-release-bad:
	$(call expect_fail,clock_release_slow,env $(call flat_env,slow) REPORT=$(REPORTS)/clock_release_slow.txt $(STA) checks/clock_report.tcl,$(CLOCK_RELEASE_SKEW))
	$(call expect_fail,clock_release_fast,env $(call flat_env,fast) REPORT=$(REPORTS)/clock_release_fast.txt $(STA) checks/clock_report.tcl,$(CLOCK_RELEASE_SKEW))

# Release 1.3 gates no SRAM enable with the reset, so the check must fail on its layout at the first
# A_MEN that the reset leaves free. SIGNOFF_OUT must name a sign-off run of that release.
reset-sram-timing-release-bad:
	$(call expect_fail,reset_sram_release,env $(call flat_env,slow) REPORT=$(REPORTS)/reset_sram_release.txt $(STA) checks/reset_to_sram.tcl,A_MEN is .X.* while the core reset is held)

hold-share-bad: $(CASES_OUT)/hold_share_base.odb $(CASES_OUT)/hold_heavy.odb
	$(call expect_pass,hold_share_base,python3 checks/hold_share.py --odb $(CASES_OUT)/hold_share_base.odb)
	$(call expect_fail,hold_share_heavy,python3 checks/hold_share.py --odb $(CASES_OUT)/hold_heavy.odb,hold buffers take)

# The base placement adds one or more cells of each kind, and its report must give each kind its
# area; the sparse floorplan fails although its placement lies within the band.
FLOORPLAN_FINAL_CASES := $(addprefix $(CASES_OUT)/,corr_base.odb corr_base_placed.odb top_base.odb sparse_partition.odb \
    sparse_floorplan.odb sparse_floorplan_placed.odb wide_channel.odb)
FLOORPLAN_FINAL_BASE_ROWS := 'tie cells +15 ' 'scan-enable buffers +18 ' 'repair: port buffers +9 ' 'repair: electrical +33 ' \
    'repair: setup +9 ' 'repair: sizing +2 ' 'clock tree +107 ' 'hold buffers +131 ' 'antenna diodes +5 ' \
    'not told apart +9 ' 'total +337 ' 'not told apart: 1 x spare_buffer'

floorplan-final-bad: $(FLOORPLAN_FINAL_CASES)
	$(call expect_pass,floorplan_final_base,python3 checks/floorplan_final.py --corr-floorplan $(CASES_OUT)/corr_base.odb \
	    --corr-stages $(CASES_OUT)/corr_base_placed.odb --top-odb $(CASES_OUT)/top_base.odb)
	@for row in $(FLOORPLAN_FINAL_BASE_ROWS); do \
	    grep -qE "^  $$row" $(CASES_OUT)/floorplan_final_base.log || { echo "floorplan_final_base: no row '$$row'"; exit 1; }; \
	done
	$(call expect_fail,floorplan_final_sparse,python3 checks/floorplan_final.py --corr-floorplan $(CASES_OUT)/sparse_partition.odb \
	    --top-odb $(CASES_OUT)/top_base.odb,partition utilization 28.0%)
	$(call expect_fail,floorplan_final_sparse_floorplan,python3 checks/floorplan_final.py --corr-floorplan $(CASES_OUT)/sparse_floorplan.odb \
	    --corr-stages $(CASES_OUT)/sparse_floorplan_placed.odb --top-odb $(CASES_OUT)/top_base.odb,49.0% at the floorplan)
	$(call expect_fail,floorplan_final_wide,python3 checks/floorplan_final.py --corr-floorplan $(CASES_OUT)/corr_base.odb \
	    --top-odb $(CASES_OUT)/wide_channel.odb,60.00 um wide)

xreset-bad:
	$(call expect_fail,xreset_no_reset,python3 checks/xreset/xreset.py --design $(CASES)/xreset_bad/design.json --out $(CASES_OUT)/xreset_bad,unknown control outputs)

sram-pins-bad:
	$(call expect_fail,sram_pins_top_reset_between_edges,python3 checks/sram_pins/sram_pins.py --design $(CASES)/sram_pins_bad/design.json \
	    --monitors $(SRAM_PINS_MONITORS) --runs reset_sram --out $(CASES_OUT)/sram_pins_bad,u_hyp_table.*u_pins: SRAM pin changed at)
	$(call expect_fail,sram_pins_corr_reset_between_edges,python3 checks/sram_pins/sram_pins.py --design $(CASES)/sram_pins_bad_corr/design.json \
	    --monitors $(SRAM_PINS_MONITORS) --runs reset_sram --out $(CASES_OUT)/sram_pins_bad_corr,u_code[01].*u_pins: SRAM pin changed at)

# rectangle lists become GDS files; each bad case breaks TM2.bR once, and the base keeps it
TM2_CASE_GDS := $(addprefix $(CASES_OUT)/,tm2_base.gds tm2_pair.gds tm2_narrow_run.gds tm2_top_grid_4um.gds \
    tm2_top_grid_5um.gds)
$(CASES_OUT)/tm2_base.gds: TM2_SHAPES = $(CASES)/tm2_wide_space_base/straps.txt
$(CASES_OUT)/tm2_pair.gds: TM2_SHAPES = $(CASES)/tm2_wide_space_bad/straps.txt
$(CASES_OUT)/tm2_narrow_run.gds: TM2_SHAPES = $(CASES)/tm2_wide_space_bad/narrow_run.txt
$(CASES_OUT)/tm2_top_grid_5um.gds: TM2_SHAPES = $(CASES)/tm2_wide_space_base/top_grid_5um.txt
$(CASES_OUT)/tm2_top_grid_4um.gds: TM2_SHAPES = $(CASES)/tm2_wide_space_bad/top_grid_4um.txt

$(TM2_CASE_GDS): FORCE
	@mkdir -p $(@D)
	@$(PYTHON_EXE) checks/tm2_wide_space/shapes_to_gds.py --shapes $(TM2_SHAPES) --cell tm2_straps --gds $@ > /dev/null

tm2_case = $(PYTHON_EXE) checks/tm2_wide_space/tm2_wide_space.py --gds $(CASES_OUT)/$(1).gds --top tm2_straps --require-metal

tm2-wide-space-bad: $(TM2_CASE_GDS)
	$(call expect_pass,tm2_wide_space_base,$(call tm2_case,tm2_base))
	$(call expect_fail,tm2_wide_space_pair,$(call tm2_case,tm2_pair),rule/TM2.bR: 1 marker in tm2_straps at .100.00, 10.00.)
	$(call expect_fail,tm2_wide_space_narrow_run,$(call tm2_case,tm2_narrow_run),rule/TM2.bR: 1 marker in tm2_straps at)
	$(call expect_pass,tm2_wide_space_top_grid_5um,$(call tm2_case,tm2_top_grid_5um))
	$(call expect_fail,tm2_wide_space_top_grid_4um,$(call tm2_case,tm2_top_grid_4um),rule/TM2.bR: 57 markers in tm2_straps at .1364.88, 29.78., .1364.88, 89.78., .1364.88, 149.78. and 54 more)

scan-shift-bad:
	$(call expect_pass,scan_shift_base,python3 checks/scan_shift/scan_shift.py --level corr --netlist $(CASES)/scan_shift_base.v --out $(CASES_OUT)/scan_shift_base)
	$(call expect_fail,scan_shift_cut,python3 checks/scan_shift/scan_shift.py --level corr --netlist $(CASES)/scan_shift_bad/cut_chain.v --out $(CASES_OUT)/scan_shift_cut,chain 1 broken)
	$(call expect_fail,scan_shift_disabled,python3 checks/scan_shift/scan_shift.py --level corr --netlist $(CASES)/scan_shift_bad/shift_disabled.v --out $(CASES_OUT)/scan_shift_disabled,chain 0 (4 flops))

# The top's placement cases, on a partition abstract of 100 um: the base must pass the groups that it
# names, and each bad case must fail its group with the text that it gives. The placed top is checked
# only after them.
top_floorplan_case = python3 tests/check_floorplan.py --level top --def $(1) --lef $(CASES)/floorplan_final_base/asi_corr.lef \
    --only $$(sed -n 's/^\# check: //p' $(1))

top-floorplan-check: top-floorplan-check-bad

top-floorplan-check-bad:
	@$(call top_floorplan_case,$(CASES)/floorplan_top/base.def) > /dev/null || { echo "check_floorplan fails the top base case"; exit 1; }
	@for case in $(CASES)/floorplan_top/bad_*.def; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if output=$$($(call top_floorplan_case,$$case)); then \
	        echo "check_floorplan passed the bad case $$case"; exit 1; \
	    fi; \
	    printf '%s\n' "$$output" | grep -qF -- "$$expect" || { echo "$$case failed for another reason:"; echo "$$output"; exit 1; }; \
	    echo "rejected as expected: $$(printf '%s\n' "$$output" | grep '^FAIL')"; \
	done
