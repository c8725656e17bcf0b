# clock trees, routing, fill, GDS and hand-off views of both levels, after placement
# included after flow/pnr.mk, whose stage macro and level folders it uses
BACKEND_COMMON := flow/common/corners.tcl flow/common/views.tcl flow/common/rc.tcl flow/common/checks.tcl

# streaming from DEF, with the LEFs that the database was made with and the kit's GDS
STDCELL_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CORR_SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_SRAMS := $(CORR_SRAMS) RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
STDCELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

# $(call stream,DEF,TOP,LEFS,GDS,PNG)
define stream
@echo "klayout flow/common/gds.py -> $@"
@klayout -zz -rd def_file=$(1) -rd top=$(2) -rd lefs="$(3)" -rd gds_files="$(4)" -rd map_file=$(LAYER_MAP) \
    -rd out=$@ -rd png=$(5) -r flow/common/gds.py > $(basename $@).log 2>&1 || { tail -30 $(basename $@).log; exit 1; }
@tail -2 $(basename $@).log
endef

# partition
CORR_BACKEND_ENV := SDC=constraints/asi_corr.func.sdc BUILD=$(CORR)
CORR_BACKEND_SETTINGS := flow/corr/config.tcl $(BACKEND_COMMON)

$(CORR)/6_cts.odb.inputs: $(CORR)/5_place_detail.odb flow/corr/cts.tcl flow/common/clock_fanout.tcl flow/common/clock_balance.tcl flow/common/sram_clock.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/6_cts.odb: $(CORR)/6_cts.odb.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV),flow/corr/cts.tcl)

# global routing and its repair alone, for judging a run before detailed routing
$(CORR)/7_groute.odb.inputs: $(CORR)/6_cts.odb flow/corr/route.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/7_groute.odb: $(CORR)/7_groute.odb.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV) GLOBAL_ROUTE_ONLY=1,flow/corr/route.tcl)

$(CORR)/7_route.odb.inputs: $(CORR)/6_cts.odb flow/corr/route.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/7_route.odb: $(CORR)/7_route.odb.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV),flow/corr/route.tcl)

# repair on the extracted layout and incremental routing, as a scripted ECO
$(CORR)/eco/%.spef.inputs: $(CORR)/7_route.odb flow/common/extract_stage.tcl flow/common/extract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/eco/%.spef: $(CORR)/eco/%.spef.inputs
	$(call openroad_stage,BUILD=$(CORR) CORNER=$*,flow/common/extract_stage.tcl)

$(CORR)/7_eco.odb.inputs: $(CORR)/7_route.odb $(CORR)/eco/slow.spef $(CORR)/eco/fast.spef flow/common/eco.tcl flow/common/clock_balance.tcl flow/common/far_loads.tcl flow/common/extract.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/7_eco.odb: $(CORR)/7_eco.odb.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV) LEVEL=corr,flow/common/eco.tcl)

# a second round on the first one's extracted layout, as at the top below
$(CORR)/eco2/%.spef.inputs: $(CORR)/7_eco.odb flow/common/extract_stage.tcl flow/common/extract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/eco2/%.spef: $(CORR)/eco2/%.spef.inputs
	$(call openroad_stage,BUILD=$(CORR) CORNER=$* ECO_FROM=7_eco ECO_SPEF=eco2,flow/common/extract_stage.tcl)

$(CORR)/7_eco2.odb.inputs: $(CORR)/7_eco.odb $(CORR)/eco2/slow.spef $(CORR)/eco2/fast.spef flow/common/eco.tcl flow/common/clock_balance.tcl flow/common/far_loads.tcl flow/common/extract.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/7_eco2.odb: $(CORR)/7_eco2.odb.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV) LEVEL=corr ECO_FROM=7_eco ECO_SPEF=eco2 ECO_TO=7_eco2,flow/common/eco.tcl)

$(CORR)/8_final.odb.inputs: $(CORR)/7_eco2.odb flow/common/finish.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/8_final.odb: $(CORR)/8_final.odb.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV) LEVEL=corr FINISH_FROM=7_eco2,flow/common/finish.tcl)

$(CORR)/final.gds.inputs: $(CORR)/8_final.odb flow/common/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/final.gds: $(CORR)/final.gds.inputs
	$(call stream,$(CORR)/8_final.def,asi_corr,$(STDCELL_LEFS) $(foreach sram,$(CORR_SRAMS),$(SRAM_KIT)/lef/$(sram).lef),\
	    $(STDCELL_GDS) $(foreach sram,$(CORR_SRAMS),$(SRAM_KIT)/gds/$(sram).gds),runs/asi_corr_routed.png)

# one session for each corner, or every view gets the slow corner's clock-to-output
CORR_HANDOFF := $(CORR)/views/asi_corr_slow.lib $(CORR)/views/asi_corr_typ.lib $(CORR)/views/asi_corr_fast.lib

$(CORR)/views/asi_corr_%.lib.inputs: $(CORR)/8_final.odb flow/corr/views.tcl flow/common/extract.tcl $(CORR_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(CORR)/views/asi_corr_%.lib: $(CORR)/views/asi_corr_%.lib.inputs
	$(call openroad_stage,$(CORR_BACKEND_ENV) CORNER=$*,flow/corr/views.tcl)

# the partition's mean register clock arrival, written by its views stage with each corner's view
CORR_CLOCKS := $(CORR)/views/asi_corr_slow.clock $(CORR)/views/asi_corr_fast.clock

$(CORR)/views/asi_corr_%.clock: $(CORR)/views/asi_corr_%.lib
	@test -s $@ || { echo "$@ was not written by the views stage"; exit 1; }

.PHONY: corr-cts corr-groute corr-route corr-eco corr-finish corr-views
corr-cts: $(CORR)/6_cts.odb
corr-groute: $(CORR)/7_groute.odb
corr-route: $(CORR)/7_route.odb
corr-eco: $(CORR)/7_eco2.odb
corr-finish: $(CORR)/final.gds
corr-views: $(CORR_HANDOFF)

# top
TOP_BACKEND_ENV := SDC=constraints/asi_top.func.sdc BUILD=$(TOP) PARTITION_VIEWS=$(CORR)/views
TOP_BACKEND_SETTINGS := flow/top/config.tcl $(BACKEND_COMMON) $(CORR_HANDOFF)

$(TOP)/6_htree.odb.inputs: $(TOP)/5_place_detail.odb flow/top/htree.tcl flow/top/htree_plan.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/6_htree.odb: $(TOP)/6_htree.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV),flow/top/htree.tcl)

$(TOP)/6_cts.odb.inputs: $(TOP)/6_htree.odb flow/top/cts.tcl flow/top/budgets.tcl flow/top/partition_clock.tcl $(CORR_CLOCKS) flow/common/clock_fanout.tcl flow/common/clock_balance.tcl flow/common/sram_clock.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/6_cts.odb: $(TOP)/6_cts.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV),flow/top/cts.tcl)

$(TOP)/7_groute.odb.inputs: $(TOP)/6_cts.odb flow/top/route.tcl flow/top/budgets.tcl flow/top/htree_plan.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/7_groute.odb: $(TOP)/7_groute.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV) GLOBAL_ROUTE_ONLY=1,flow/top/route.tcl)

$(TOP)/7_route.odb.inputs: $(TOP)/6_cts.odb flow/top/route.tcl flow/top/budgets.tcl flow/top/htree_plan.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/7_route.odb: $(TOP)/7_route.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV),flow/top/route.tcl)

$(TOP)/eco/%.spef.inputs: $(TOP)/7_route.odb flow/common/extract_stage.tcl flow/common/extract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/eco/%.spef: $(TOP)/eco/%.spef.inputs
	$(call openroad_stage,BUILD=$(TOP) CORNER=$*,flow/common/extract_stage.tcl)

$(TOP)/7_eco.odb.inputs: $(TOP)/7_route.odb $(TOP)/eco/slow.spef $(TOP)/eco/fast.spef flow/common/eco.tcl flow/common/clock_balance.tcl flow/common/far_loads.tcl flow/top/htree_plan.tcl flow/top/partition_clock.tcl $(CORR_CLOCKS) flow/common/extract.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/7_eco.odb: $(TOP)/7_eco.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV) LEVEL=top,flow/common/eco.tcl)

# A second round on the first one's extracted layout. The first round's hold repair works on
# placement estimates for the nets that it changes, and its routing moved the top's snapshot SRAM
# inputs from +0.05 ns at the repair to -0.03 ns of hold at fast (run t6). Without a miss it keeps the
# first round's database.
$(TOP)/eco2/%.spef.inputs: $(TOP)/7_eco.odb flow/common/extract_stage.tcl flow/common/extract.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/eco2/%.spef: $(TOP)/eco2/%.spef.inputs
	$(call openroad_stage,BUILD=$(TOP) CORNER=$* ECO_FROM=7_eco ECO_SPEF=eco2,flow/common/extract_stage.tcl)

$(TOP)/7_eco2.odb.inputs: $(TOP)/7_eco.odb $(TOP)/eco2/slow.spef $(TOP)/eco2/fast.spef flow/common/eco.tcl flow/common/clock_balance.tcl flow/common/far_loads.tcl flow/top/htree_plan.tcl flow/top/partition_clock.tcl $(CORR_CLOCKS) flow/common/extract.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/7_eco2.odb: $(TOP)/7_eco2.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV) LEVEL=top ECO_FROM=7_eco ECO_SPEF=eco2 ECO_TO=7_eco2,flow/common/eco.tcl)

$(TOP)/8_final.odb.inputs: $(TOP)/7_eco2.odb flow/common/finish.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/8_final.odb: $(TOP)/8_final.odb.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV) LEVEL=top FINISH_FROM=7_eco2,flow/common/finish.tcl)

$(TOP)/final.gds.inputs: $(TOP)/8_final.odb $(CORR)/final.gds flow/common/gds.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/final.gds: $(TOP)/final.gds.inputs
	$(call stream,$(TOP)/8_final.def,asi_top,$(STDCELL_LEFS) $(foreach sram,$(TOP_SRAMS),$(SRAM_KIT)/lef/$(sram).lef) $(CORR)/views/asi_corr.lef,\
	    $(STDCELL_GDS) $(foreach sram,$(TOP_SRAMS),$(SRAM_KIT)/gds/$(sram).gds) $(CORR)/final.gds,runs/asi_top_routed.png)

TOP_HANDOFF := $(TOP)/views/asi_top_slow.spef $(TOP)/views/asi_top_typ.spef $(TOP)/views/asi_top_fast.spef

$(TOP)/views/asi_top_%.spef.inputs: $(TOP)/8_final.odb flow/corr/views.tcl flow/common/extract.tcl $(TOP_BACKEND_SETTINGS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/views/asi_top_%.spef: $(TOP)/views/asi_top_%.spef.inputs
	$(call openroad_stage,$(TOP_BACKEND_ENV) CONFIG=flow/top/config.tcl CORNER=$*,flow/corr/views.tcl)

# tap arrivals on the extracted final layout, one session a corner
$(TOP)/reports/taps.txt.inputs: $(TOP)/8_final.odb $(TOP_HANDOFF) flow/top/report_taps.tcl flow/top/htree_plan.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$*)

$(TOP)/reports/taps.txt: $(TOP)/reports/taps.txt.inputs
	@mkdir -p $(@D)
	@rm -f $@
	@for corner in slow fast; do \
	    $(TOP_BACKEND_ENV) CORNER=$$corner STAGE=8_final REPORT=$@ $(OPENROAD) flow/top/report_taps.tcl > $(TOP)/reports/taps_$$corner.log 2>&1 \
	        || { tail -20 $(TOP)/reports/taps_$$corner.log; exit 1; }; \
	done
	@cat $@

.PHONY: top-htree top-cts top-taps top-groute top-route top-eco top-finish top-views
top-htree: $(TOP)/6_htree.odb
top-cts: $(TOP)/6_cts.odb
top-taps: $(TOP)/reports/taps.txt
top-groute: $(TOP)/7_groute.odb
top-route: $(TOP)/7_route.odb
top-eco: $(TOP)/7_eco2.odb
top-finish: $(TOP)/final.gds
top-views: $(TOP_HANDOFF)

# arrival, read slack, input hold and output register distance of every SRAM clock pin on core_clk
.PHONY: corr-sram-reads top-sram-reads
corr-sram-reads: $(CORR)/8_final.odb $(CORR_HANDOFF)
	@mkdir -p $(CORR)/reports
	@$(CORR_BACKEND_ENV) LEVEL=corr $(OPENROAD) flow/common/sram_reads.tcl > $(CORR)/reports/sram_reads.log 2>&1 \
	    || { tail -20 $(CORR)/reports/sram_reads.log; exit 1; }
	@cat $(CORR)/reports/sram_reads.txt

top-sram-reads: $(TOP)/8_final.odb $(TOP_HANDOFF) $(CORR_HANDOFF)
	@mkdir -p $(TOP)/reports
	@$(TOP_BACKEND_ENV) LEVEL=top $(OPENROAD) flow/common/sram_reads.tcl > $(TOP)/reports/sram_reads.log 2>&1 \
	    || { tail -20 $(TOP)/reports/sram_reads.log; exit 1; }
	@cat $(TOP)/reports/sram_reads.txt
