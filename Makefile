# ============================================================================
# Makefile : Nightjar-VSW implementation flow
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

VP          := $(VPAIR_BUILD)
CI_TARGETS  += ci-vpair

export FLOW_HOME KIT KIT_LEFS SS_LIBS FF_LIBS TT_LIBS MACRO_LIB MACRO_MASTER FLOW_THREADS FLOW_DONT_USE
export VPAIR_TOP VPAIR_BUILD VPAIR_RTL CONSTRAINTS
export $(filter SYNTH_% FP_% TAP_% PIN_% ROUTE_% CLOCK_% SCAN_% PLACE_% IMAGE_% CTS_% GRT_% DRT_% VIEW_%,$(.VARIABLES))

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage's .inputs file holds the hashes of its input files and the values of
# its settings. It is rewritten only when one of them changes, so a stage
# reruns on a change of content and never on a touched file.
# Both levels' build folders are written under their default names, so that
# a folder built elsewhere (VPAIR_BUILD=..., TOP_BUILD=...) can be moved into
# place.
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | sed 's| $(VPAIR_BUILD)/| build/vsw_vpair/|; s| $(TOP_BUILD)/| build/vsw_top/|'; \
	   $(foreach v,$1,echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# $(call run_stage,NAME,COMMAND)
define run_stage
	@mkdir -p $(VP)/logs $(VP)/reports
	@echo "vsw_vpair: $1"
	@/usr/bin/time -f '$1 %e s %M kB' -o $(VP)/reports/$1.time $2 > $(VP)/logs/$1.log 2>&1 \
	  || { tail -n 40 $(VP)/logs/$1.log; echo "vsw_vpair: $1 failed, see $(VP)/logs/$1.log"; exit 1; }
	@cat $(VP)/reports/$1.time
endef

OPENROAD    := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
STAGE_TCL   := flow/common/open.tcl

# ----------------------------------------------------------------------------
# Run-time copies of the kit
# ----------------------------------------------------------------------------
$(KIT_COPIES)/%.lib: $(KIT)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_COPIES)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# vsw_vpair stages
# ----------------------------------------------------------------------------
SYNTH_VARS     := VPAIR_TOP VT_LIST $(sort $(filter SYNTH_%,$(.VARIABLES)))
FLOORPLAN_VARS := MACRO_MASTER $(sort $(filter FP_% TAP_% PIN_% ROUTE_% CLOCK_%,$(.VARIABLES)))
PDN_VARS       := MACRO_MASTER
SCAN_VARS      := FLOW_DONT_USE PLACE_DENSITY $(sort $(filter SCAN_%,$(.VARIABLES)))
PLACE_VARS     := FLOW_DONT_USE $(sort $(filter PLACE_% IMAGE_%,$(.VARIABLES)))

$(VP)/synth.inputs: $(VPAIR_RTL) flow/common/synth.tcl flow/common/abc_speed.script FORCE
	$(call record_inputs,$(SYNTH_VARS))

$(VP)/synth.v: $(VP)/synth.inputs | $(SS_LIBS)
	$(call run_stage,synth,env TMPDIR=/tmp STAGE_BUILD=$(VP) SYNTH_TOP=$(VPAIR_TOP) SYNTH_RTL='$(VPAIR_RTL)' \
	  yosys -c flow/common/synth.tcl)

$(VP)/floorplan.inputs: $(VP)/synth.v flow/vpair/floorplan.tcl $(STAGE_TCL) FORCE
	$(call record_inputs,$(FLOORPLAN_VARS))

$(VP)/floorplan.odb: $(VP)/floorplan.inputs | $(SS_LIBS)
	$(call run_stage,floorplan,$(OPENROAD) flow/vpair/floorplan.tcl)

$(VP)/pdn.inputs: $(VP)/floorplan.odb flow/vpair/pdn.tcl $(STAGE_TCL) FORCE
	$(call record_inputs,$(PDN_VARS))

$(VP)/pdn.odb: $(VP)/pdn.inputs | $(SS_LIBS)
	$(call run_stage,pdn,$(OPENROAD) flow/vpair/pdn.tcl)

$(VP)/scan.inputs: $(VP)/pdn.odb flow/vpair/scan.tcl $(STAGE_TCL) FORCE
	$(call record_inputs,$(SCAN_VARS))

$(VP)/scan.odb: $(VP)/scan.inputs | $(SS_LIBS)
	$(call run_stage,scan,$(OPENROAD) flow/vpair/scan.tcl)

$(VP)/place.inputs: $(VP)/scan.odb flow/vpair/place.tcl $(STAGE_TCL) flow/common/image.tcl $(wildcard $(CONSTRAINTS)/vsw_vpair.*.sdc) FORCE
	$(call record_inputs,$(PLACE_VARS))

$(VP)/place.odb: $(VP)/place.inputs | $(SS_LIBS)
	$(call run_stage,place,$(OPENROAD) flow/vpair/place.tcl)
	$(call run_stage,place_image,env IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen timeout 300 openroad -no_init -no_splash -gui flow/common/image.tcl)

# ----------------------------------------------------------------------------
# vsw_vpair stages after placement
# ----------------------------------------------------------------------------
# Each corner is timed in a session of its own, since OpenSTA mixes corners
# in a generated clock's latency.
CORNER_TCL := $(STAGE_TCL) flow/common/corners.tcl
ALL_LIBS   := $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
CTS_VARS   := FLOW_DONT_USE $(sort $(filter CTS_%,$(.VARIABLES)))

# $(call corner_reports,STAGE,SPEF)
define corner_reports
	$(foreach corner,SS FF TT,$(call run_stage,$1_report_$(corner),env REPORT_STAGE=$1 REPORT_CORNER=$(corner) \
	  REPORT_SPEF=$2 $(OPENROAD) flow/vpair/report.tcl)
	)
endef

$(VP)/cts.inputs: $(VP)/place.odb flow/vpair/cts.tcl flow/common/sinks.tcl flow/vpair/hold.tcl flow/vpair/report.tcl $(CORNER_TCL) \
                  $(CONSTRAINTS)/vsw_vpair.func.sdc FORCE
	$(call record_inputs,$(CTS_VARS))

$(VP)/cts.odb: $(VP)/cts.inputs | $(ALL_LIBS)
	$(call run_stage,cts,$(OPENROAD) flow/vpair/cts.tcl)
	$(call run_stage,cts_hold,$(OPENROAD) flow/vpair/hold.tcl)
	$(call corner_reports,cts,none)

ROUTE_VARS := ROUTE_LAYERS FLOW_DONT_USE $(sort $(filter GRT_%,$(.VARIABLES)))

# Hold is repaired on global routes at FF, and then setup, slew and hold at
# SS, each corner in a session of its own.
$(VP)/route_ff.inputs: $(VP)/cts.odb flow/vpair/route_ff.tcl flow/vpair/global_route.tcl $(CORNER_TCL) \
                       $(CONSTRAINTS)/vsw_vpair.func.sdc FORCE
	$(call record_inputs,$(ROUTE_VARS))

$(VP)/grt_ff.odb: $(VP)/route_ff.inputs | $(ALL_LIBS)
	$(call run_stage,route_ff,$(OPENROAD) flow/vpair/route_ff.tcl)

$(VP)/route.inputs: $(VP)/grt_ff.odb flow/vpair/route.tcl flow/vpair/global_route.tcl $(CORNER_TCL) \
                    $(CONSTRAINTS)/vsw_vpair.func.sdc FORCE
	$(call record_inputs,$(ROUTE_VARS))

$(VP)/grt.odb: $(VP)/route.inputs | $(ALL_LIBS)
	$(call run_stage,route,$(OPENROAD) flow/vpair/route.tcl)

$(VP)/detail.inputs: $(VP)/grt.odb flow/common/detail.tcl FORCE
	$(call record_inputs,ROUTE_LAYERS CLOCK_LAYERS DRT_THREADS)

$(VP)/droute.odb: $(VP)/detail.inputs
	$(call run_stage,detail,env STAGE_BUILD=$(VP) $(OPENROAD) flow/common/detail.tcl)

$(VP)/fill.inputs: $(VP)/droute.odb flow/common/fill.tcl $(STAGE_TCL) FORCE
	$(call record_inputs,DRT_FILL_CELLS)

$(VP)/final.odb: $(VP)/fill.inputs
	$(call run_stage,fill,env STAGE_BUILD=$(VP) FILL_FROM=droute FILL_CELLS="$(DRT_FILL_CELLS)" $(OPENROAD) flow/common/fill.tcl)

# The register files have no layout in the kit and stay empty cells, which
# sign-off reads as black boxes.
FINAL_VARS := KIT_GDS STREAM_EMPTY

$(VP)/final.inputs: $(VP)/final.odb flow/vpair/extract.tcl flow/vpair/report.tcl flow/common/stream.py \
                    $(CORNER_TCL) $(CONSTRAINTS)/vsw_vpair.func.sdc FORCE
	$(call record_inputs,$(FINAL_VARS))

$(VP)/final.gds: $(VP)/final.inputs | $(ALL_LIBS)
	$(call run_stage,extract,$(OPENROAD) flow/vpair/extract.tcl)
	$(call corner_reports,final,$(VP)/final.spef)
	$(call run_stage,stream,klayout -b -r flow/common/stream.py \
	  -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(VP)/final.def -rd top_cell=$(VPAIR_TOP) \
	  -rd lef_files="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd allow_empty="$(STREAM_EMPTY)" -rd out_file=$@)

# Views, one session a corner
VIEWS := $(VP)/views

$(VP)/views.inputs: $(VP)/final.gds flow/vpair/views.tcl $(CORNER_TCL) $(CONSTRAINTS)/vsw_vpair.func.sdc FORCE
	$(call record_inputs,)

$(VIEWS)/vsw_vpair_ss.lib: $(VP)/views.inputs | $(ALL_LIBS)
	$(call run_stage,views_SS,env VIEW_CORNER=SS $(OPENROAD) flow/vpair/views.tcl)

$(VIEWS)/vsw_vpair_ff.lib: $(VP)/views.inputs | $(ALL_LIBS)
	$(call run_stage,views_FF,env VIEW_CORNER=FF $(OPENROAD) flow/vpair/views.tcl)

$(VIEWS)/vsw_vpair_tt.lib: $(VP)/views.inputs | $(ALL_LIBS)
	$(call run_stage,views_TT,env VIEW_CORNER=TT $(OPENROAD) flow/vpair/views.tcl)

# The slow corner's session writes the LEF and the netlist. Extraction has
# one corner, so one SPEF serves all three.
$(VIEWS)/vsw_vpair.lef: $(addprefix $(VIEWS)/vsw_vpair_,ss.lib ff.lib tt.lib)
	cp $(VP)/final.spef $(VIEWS)/vsw_vpair.spef
	cp $(CONSTRAINTS)/vsw_vpair.func.sdc $(CONSTRAINTS)/vsw_vpair.shift.sdc $(VIEWS)/

# Picture of the routed partition, M2 to M6, reduced to 32 colours
$(VP)/reports/final.png: $(VP)/final.odb flow/common/layout_image.tcl
	$(call run_stage,final_image,env IMAGE_BUILD=$(VP) IMAGE_LAYERS="M2 M3 M4 M5 M6" IMAGE_WIDTH=420 \
	  QT_QPA_PLATFORM=offscreen timeout 300 openroad -no_init -no_splash -gui flow/common/layout_image.tcl)
	convert $@ -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: vpair-image
vpair-image: $(VP)/reports/final.png

.PHONY: FORCE vpair-synth vpair-floorplan vpair-pdn vpair-scan vpair-place ci-vpair clean-vpair ci
.PHONY: vpair-cts vpair-grt vpair-route vpair-final vpair-views vpair

vpair-synth:     $(VP)/synth.v
vpair-floorplan: $(VP)/floorplan.odb
vpair-pdn:       $(VP)/pdn.odb
vpair-scan:      $(VP)/scan.odb
vpair-place:     $(VP)/place.odb
vpair-cts:       $(VP)/cts.odb
vpair-grt:       $(VP)/grt.odb
vpair-route:     $(VP)/final.odb
vpair-final:     $(VP)/final.gds
vpair-views:     $(VIEWS)/vsw_vpair.lef
vpair:           vpair-views

ci-vpair: $(VP)/place.odb
	@cat $(VP)/reports/place_summary.txt

clean-vpair:
	rm -rf $(VP)

-include flow/top.mk
include tests/tests.mk
include tests/scan_shift/scan.mk
include flow/check/check.mk
include flow/signoff_own/own.mk
include ci.mk
include flow/signoff.mk
include flow/handoff.mk

ci: $(CI_TARGETS)
