# floorplan, power grid, scan and placement of both levels, and the partition's views
CORR ?= build/asi_corr
TOP ?= build/asi_top
OPENROAD := openroad -no_init -exit
PNR_COMMON := flow/common/fanout.tcl flow/common/views.tcl flow/common/rc.tcl flow/common/tracks.tcl flow/common/checks.tcl flow/common/scan.tcl flow/common/mirror.tcl

# a stage runs with its log beside its database, and a failure shows the log's end
define openroad_stage
@mkdir -p $(@D)
@echo "openroad $(2) -> $@"
@$(1) $(OPENROAD) $(2) > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
endef

# partition
CORR_ENV := NETLIST=$(CORR)/1_synth.v SDC=constraints/asi_corr.func.sdc BUILD=$(CORR)
CORR_SETTINGS := flow/corr/config.tcl $(PNR_COMMON)

$(CORR)/2_floorplan.odb.inputs: $(CORR)/1_synth.v constraints/asi_corr.func.sdc flow/corr/floorplan.tcl $(CORR_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/2_floorplan.odb: $(CORR)/2_floorplan.odb.inputs
	$(call openroad_stage,$(CORR_ENV),flow/corr/floorplan.tcl)

$(CORR)/3_pdn.odb.inputs: $(CORR)/2_floorplan.odb flow/corr/pdn.tcl $(CORR_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/3_pdn.odb: $(CORR)/3_pdn.odb.inputs
	$(call openroad_stage,$(CORR_ENV),flow/corr/pdn.tcl)

$(CORR)/4_place_global.odb.inputs: $(CORR)/3_pdn.odb flow/corr/place_global.tcl $(CORR_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/4_place_global.odb: $(CORR)/4_place_global.odb.inputs
	$(call openroad_stage,$(CORR_ENV),flow/corr/place_global.tcl)

$(CORR)/5_place_detail.odb.inputs: $(CORR)/4_place_global.odb flow/corr/place_detail.tcl $(CORR_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/5_place_detail.odb: $(CORR)/5_place_detail.odb.inputs
	$(call openroad_stage,$(CORR_ENV),flow/corr/place_detail.tcl)

# one session for each corner, or every view gets the slow corner's clock-to-output
CORR_VIEWS := $(CORR)/asi_corr.lef $(CORR)/asi_corr_slow.lib $(CORR)/asi_corr_typ.lib $(CORR)/asi_corr_fast.lib

$(CORR)/asi_corr_%.lib.inputs: $(CORR)/5_place_detail.odb flow/corr/abstract.tcl $(CORR_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/asi_corr_%.lib: $(CORR)/asi_corr_%.lib.inputs
	$(call openroad_stage,$(CORR_ENV) CORNER=$*,flow/corr/abstract.tcl)

$(CORR)/asi_corr.lef: $(CORR)/asi_corr_slow.lib
	@test -s $@

.PHONY: corr-floorplan corr-pdn corr-place corr-abstract corr-floorplan-check floorplan-check-bad
corr-floorplan: $(CORR)/2_floorplan.odb
corr-pdn: $(CORR)/3_pdn.odb
corr-place: $(CORR)/5_place_detail.odb
corr-abstract: $(CORR_VIEWS)

# placed partition against the floorplan and scan targets, then each bad case, which must be rejected
corr-floorplan-check: $(CORR)/5_place_detail.odb floorplan-check-bad
	python3 tests/check_floorplan.py --level corr --def $(CORR)/5_place_detail.def --report $(CORR)/reports/check_floorplan.txt

# Each bad case names the group it breaks and the failure expected; the base case, from which they
# differ in one place each, must pass those groups.
floorplan-check-bad:
	@groups=$$(sed -n 's/^# check: //p' tests/cases/floorplan_base.def); \
	python3 tests/check_floorplan.py --level corr --def tests/cases/floorplan_base.def --only $$groups > /dev/null \
	    || { echo "check_floorplan fails the base case"; exit 1; }
	@for case in tests/cases/floorplan_bad/*.def; do \
	    group=$$(sed -n 's/^# check: //p' $$case); \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if output=$$(python3 tests/check_floorplan.py --level corr --def $$case --only $$group); then \
	        echo "check_floorplan passed the bad case $$case"; exit 1; \
	    fi; \
	    printf '%s\n' "$$output" | grep -qF -- "$$expect" || { echo "$$case failed for another reason:"; echo "$$output"; exit 1; }; \
	    echo "rejected as expected: $$(printf '%s\n' "$$output" | grep '^FAIL')"; \
	done

# top
# The top's database keeps the partition abstract that its floorplan read, so the top is floorplanned
# on the views of the routed partition. The placement-stage abstract ended its obstructions 1.1 um
# short of the routed one (run h3).
CORR_FINAL_VIEWS := $(CORR)/views/asi_corr_slow.lib $(CORR)/views/asi_corr_typ.lib $(CORR)/views/asi_corr_fast.lib
TOP_ENV := NETLIST=$(TOP)/1_synth.v SDC=constraints/asi_top.func.sdc BUILD=$(TOP) PARTITION_VIEWS=$(CORR)/views
TOP_SETTINGS := flow/top/config.tcl $(PNR_COMMON)

$(TOP)/2_floorplan.odb.inputs: $(TOP)/1_synth.v constraints/asi_top.func.sdc flow/top/floorplan.tcl $(TOP_SETTINGS) $(CORR_FINAL_VIEWS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.odb.inputs
	$(call openroad_stage,$(TOP_ENV),flow/top/floorplan.tcl)

$(TOP)/3_pdn.odb.inputs: $(TOP)/2_floorplan.odb flow/top/pdn.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/3_pdn.odb: $(TOP)/3_pdn.odb.inputs
	$(call openroad_stage,$(TOP_ENV),flow/top/pdn.tcl)

$(TOP)/4_place_global.odb.inputs: $(TOP)/3_pdn.odb flow/top/place_global.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/4_place_global.odb: $(TOP)/4_place_global.odb.inputs
	$(call openroad_stage,$(TOP_ENV),flow/top/place_global.tcl)

$(TOP)/5_place_detail.odb.inputs: $(TOP)/4_place_global.odb flow/top/place_detail.tcl flow/top/budgets.tcl $(TOP_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/5_place_detail.odb: $(TOP)/5_place_detail.odb.inputs
	$(call openroad_stage,$(TOP_ENV),flow/top/place_detail.tcl)

.PHONY: top-floorplan top-pdn top-place
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/5_place_detail.odb

.PHONY: top-floorplan-check
top-floorplan-check: $(TOP)/5_place_detail.odb
	python3 tests/check_floorplan.py --level top --def $(TOP)/5_place_detail.def --lef $(CORR)/views/asi_corr.lef \
	    --report $(TOP)/reports/check_floorplan.txt

# placed pictures for runs/
PICTURE_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
    $(foreach sram,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
        $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)

runs/asi_corr_placed.png: $(CORR)/5_place_detail.odb flow/common/picture.py
	klayout -zz -rd def=$(CORR)/5_place_detail.def -rd lefs="$(PICTURE_LEFS)" -rd png=$@ -r flow/common/picture.py

runs/asi_top_placed.png: $(TOP)/5_place_detail.odb flow/common/picture.py
	klayout -zz -rd def=$(TOP)/5_place_detail.def -rd lefs="$(PICTURE_LEFS) $(CORR)/views/asi_corr.lef" -rd png=$@ -r flow/common/picture.py

.PHONY: pictures
pictures: runs/asi_corr_placed.png runs/asi_top_placed.png

# Plan picture of the assembled top: partition copies, SRAMs, cell density and the routed H-tree.
# The databases are not prerequisites, so that a missing one stops the picture instead of starting
# the back end.
TOP_DB ?= $(TOP)/8_final.odb
TOP_PLAN ?= $(TOP)/reports/plan.txt
TOP_PLAN_PNG ?= runs/asi_top_plan.png

.PHONY: top-picture
top-picture:
	@mkdir -p $(dir $(TOP_PLAN)) $(dir $(TOP_PLAN_PNG))
	@rm -f $(TOP_PLAN)
	@TOP_DB=$(TOP_DB) CORR_DB=$(CORR)/8_final.odb PLAN=$(TOP_PLAN) $(OPENROAD) -threads 1 flow/common/picture_plan.tcl \
	    > $(basename $(TOP_PLAN)).log 2>&1 || { tail -5 $(basename $(TOP_PLAN)).log; exit 1; }
	@tail -1 $(basename $(TOP_PLAN)).log
	klayout -zz -rd plan=$(TOP_PLAN) -rd png=$(TOP_PLAN_PNG) -r flow/common/picture_plan.py
