SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:
.PHONY: FORCE

THREADS ?= 8
export THREADS
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

CORE_PERIOD_PS ?= 7142
CORR := build/asi_corr
TOP := build/asi_top

# rtl lists, read from the design descriptions unless given on the command line
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
ifeq ($(origin CORR_FILES),undefined)
CORR_FILES := $(call design_files,designs/asi_corr.json)
endif
ifeq ($(origin TOP_FILES),undefined)
TOP_FILES := $(call design_files,design.json)
endif

# content stamps: $(call stamp,FILES,SETTINGS) rewrites the target only when the
# contents of FILES or the settings change, and a stage depends on its stamp
define stamp
@test -n "$(strip $(1))" || { echo "$@: no input files"; exit 1; }
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } > $$new && \
    if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi
endef

# synthesis
SYNTH_SCRIPTS := flow/synth.tcl flow/abc.script flow/mux4_map.v

define synthesize
@test -n "$(2)" || { echo "no rtl list for $(1): its design description is missing or empty"; exit 1; }
TMPDIR=/tmp YOSYS_MAX_THREADS=$(THREADS) SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_FILES="$(2)" \
SYNTH_BLACKBOXES="$(3)" SYNTH_PERIOD_PS=$(CORE_PERIOD_PS) \
yosys -q -l $(@D)/1_synth.log -c flow/synth.tcl
@tail -8 $(@D)/1_synth.stat.txt
endef

$(CORR)/1_synth.inputs: FORCE
	$(call stamp,$(CORR_FILES) $(SYNTH_SCRIPTS),asi_corr $(CORE_PERIOD_PS))

$(CORR)/1_synth.v: $(CORR)/1_synth.inputs
	$(call synthesize,asi_corr,$(CORR_FILES),)

$(TOP)/1_synth.inputs: FORCE
	$(call stamp,$(TOP_FILES) $(SYNTH_SCRIPTS),asi_top asi_corr $(CORE_PERIOD_PS))

$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(call synthesize,asi_top,$(TOP_FILES),asi_corr)

.PHONY: corr-synth top-synth corr-synth-check
corr-synth: $(CORR)/1_synth.v
top-synth: $(TOP)/1_synth.v

# constraints against the synthesized partition, in every mode
corr-synth-check: $(CORR)/1_synth.v
	@for mode in func shift; do \
	    CHECK_TOP=asi_corr CHECK_NETLIST=$< CHECK_SDC=constraints/asi_corr.$$mode.sdc \
	        sta -no_init -no_splash -exit flow/check_synth.tcl > $(CORR)/1_synth.$$mode.check.log 2>&1 \
	        || { tail -40 $(CORR)/1_synth.$$mode.check.log; exit 1; }; \
	    tail -1 $(CORR)/1_synth.$$mode.check.log; \
	done

include flow/pnr.mk
include flow/backend.mk
include checks.mk
include flow/handoff.mk

# reference model: its own tests, then the bench's cases regenerated to the same bytes
.PHONY: model-check
model-check:
	python3 -m pytest -q tests/test_model.py
	python3 model/make_cases.py
	@test -z "$$(git status --porcelain -- tests/cases)" || { git status --short -- tests/cases; echo "tests/cases differ from the generator's output"; exit 1; }

# sign-off
SIGNOFF := signoff run -j $(THREADS)

.PHONY: corr-bench top-bench corr-early top-early check ci signoff
corr-bench:
	$(SIGNOFF) signoff/asi_corr.toml --only lock,design,bench,coverage --out $(CORR)/bench

top-bench:
	$(SIGNOFF) signoff/asi_top.toml --only lock,design,bench,coverage --out $(TOP)/bench

.PHONY: corr-mutants top-mutants
corr-mutants:
	$(SIGNOFF) signoff/asi_corr.toml --only mutants --out $(CORR)/mutants

top-mutants:
	$(SIGNOFF) signoff/asi_top.toml --only mutants --out $(TOP)/mutants

corr-early: $(CORR)/4_place_global.odb
	$(SIGNOFF) signoff/asi_corr.toml --early $< --out $(CORR)/early

top-early: $(TOP)/1_synth.v
	$(SIGNOFF) signoff/asi_top.toml --early $< --out $(TOP)/early

check: corr-bench top-bench

ci:
	@bash flow/ci.sh

# both levels from RTL to GDS and hand-off views, the signoff command at each level, then the own checks;
# every step runs, and any failure fails the target. The partition's signoff run goes on while the top
# is built; the top's run reads the partition's verdict (levels), so it starts after it.
SIGNOFF_RC := build/signoff-rc

.PHONY: signoff-runs corr-signoff-run top-signoff-run
signoff:
	@rm -rf $(SIGNOFF_RC) && mkdir -p $(SIGNOFF_RC)
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-runs || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; \
	for level in asi_corr asi_top; do \
	    rc=$$(cat $(SIGNOFF_RC)/$$level 2>/dev/null || echo "not run"); \
	    echo "signoff run $$level: exit status $$rc"; \
	    [[ $$rc == 0 ]] || status=1; \
	done; \
	exit $$status

signoff-runs: corr-signoff-run top-signoff-run handoff

corr-signoff-run: $(CORR)/final.gds $(CORR_HANDOFF)
	@mkdir -p $(SIGNOFF_RC)
	@date -u +"%F %T signoff run asi_corr"
	@rc=0; signoff run signoff/asi_corr.toml || rc=$$?; echo $$rc > $(SIGNOFF_RC)/asi_corr

top-signoff-run: $(TOP)/final.gds $(TOP_HANDOFF) $(TOP)/reports/taps.txt | corr-signoff-run
	@mkdir -p $(SIGNOFF_RC)
	@date -u +"%F %T signoff run asi_top"
	@rc=0; signoff run signoff/asi_top.toml || rc=$$?; echo $$rc > $(SIGNOFF_RC)/asi_top
