# ============================================================================
# top.mk : vsw_top stages and the partition abstract
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
TOP_BUILD            := build/vsw_top
TOP_RTL              ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# Each corner's timing model is written in a session of its own, so that no
# view takes another corner's clock-to-output.
VPAIR_PLACED         ?= $(VPAIR_BUILD)/place.odb
VPAIR_SDC            ?= constraints/vsw_vpair.func.sdc
VPAIR_ABSTRACT       := $(VPAIR_BUILD)/abstract
# The top is laid out with the routed partition's LEF, which sign-off and the
# GDS merge read too. The placed partition's abstract (run T16) differs from
# it in the implant layers' obstructions. CI's early run, which stops after
# scan insertion, takes the placed partition's abstract instead.
TOP_VPAIR_LEF        ?= $(VIEWS)/vsw_vpair.lef
TOP_VPAIR_LIB        := $(VPAIR_ABSTRACT)/vsw_vpair_ss.lib
TOP_VPAIR_LIB_FF     := $(VPAIR_ABSTRACT)/vsw_vpair_ff.lib
TOP_VPAIR_LIB_TT     := $(VPAIR_ABSTRACT)/vsw_vpair_tt.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
TOP_ASPECT           := 1.4
TOP_NOTCH_W          := 0.35
TOP_NOTCH_H          := 0.40
TOP_STRIP_UM         := 6.0
TOP_BAND_UM          := 22.0
TOP_CHANNEL_UM       := 12.0
TOP_HALO_UM          := 1.0
# The egress register files stand this far from the west edge. At 12 um,
# 2,900 of the 5,324 violations left after T13's third detailed-routing pass
# lay in the strip between them and the link pins, which escape through it.
TOP_MACRO_EDGE_UM    := 30.0
TOP_MACRO_CHANNEL_UM := 10.0
TOP_MACRO_GAP_UM     := 1.08
TOP_PIN_LAYERS_EW    := M4 M6
TOP_PIN_LAYERS_NS    := M5 M7
# Link pins are this long, and no standard cell stands closer to the west
# edge than the keep-out beside them.
TOP_LINK_PIN_LENGTH_UM := 0.192
TOP_LINK_KEEPOUT_UM  := 2.0
# Clearance of the spread vault B pins from the channel's west side and from
# the next partition's first vault A pin, in um.
TOP_VAULT_GAP_UM     := 1.0
# clk_core's pin is held within this distance of the middle of the
# partitions' clock pins.
TOP_CLOCK_PIN_SPAN_UM := 4.0
TOP_ROUTE_LAYERS     := M2-M7
TOP_CLOCK_LAYERS     := M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
TOP_M7_PITCH_UM      := 10.8
TOP_MESH_PITCH_UM    := 10.0
# The first M5 strap pair stands beyond the link pins' keep-out. At an
# offset of 0.3 um (run T18) it lay 0.24 to 0.55 um from the west edge, and
# its M2-to-M5 via stacks and the M6 straps that start at it met the link
# pins in 345 of the router's 448 violations. 2.46 um keeps the straps on
# the same M5 track phase (2.16 um is 45 tracks).
TOP_M5_OFFSET_UM     := 2.46
# Ports whose pins the grid stage moves off the straps' tracks (pdn.tcl)
TOP_PIN_STRAP_PATTERN := vlt*
TOP_PIN_STRAP_LAYERS  := M5 M6

# ----------------------------------------------------------------------------
# Scan and placement
# ----------------------------------------------------------------------------
TOP_SCAN_CHAINS      := 4

# At 0.55 the link FIFOs and crossbars packed 55 to 62% of each 20 um tile
# above the band, where nearly all of the router's violations lay, while the
# rest of the upper leg stayed empty.
TOP_PLACE_DENSITY    := 0.40
TOP_PLACE_PATHS      := 10
TOP_SE_BUFFER        := BUFx4f_ASAP7_75t_R
# Port buffers. Left to choose, buffer_ports put an HB3xp67 delay cell on
# 3,063 of the top's ports in run T28 (placement), the don't-use list aside,
# and each added its delay to the vault ports' path d.
TOP_PORT_BUFFER      := BUFx2_ASAP7_75t_R
TOP_SE_REGION_PINS   := 24
TOP_IMAGE_WIDTH      := 640

# ----------------------------------------------------------------------------
# Partition timing from the clock tree on
# ----------------------------------------------------------------------------
# The top's tree and repair need the partition's own clock latency, which a
# placed partition's view lacks. They read the routed partition's views, as
# sign-off does. Views written from the partition's database after its tree
# (VPAIR_TIMING = $(TOP_BUILD)/vpair_views) let the top's tree start while
# the partition routes, but their clock latency differs from the routed
# partition's, and a top balanced to them meets the routed views with other
# hold figures than the flow read.
VPAIR_TREE           ?= $(VPAIR_BUILD)/cts.odb
VPAIR_TIMING         ?= $(VIEWS)
VPAIR_GDS            ?= $(VPAIR_BUILD)/final.gds

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# SLVT buffers keep the top's insertion delay under its 350 ps ceiling over
# the L's 440 um of half perimeter. They are about 400 of 48,000 cells.
TOP_CTS_ROOT_BUFFER  := BUFx16f_ASAP7_75t_SL
TOP_CTS_BUFFERS      := BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
TOP_CTS_LEAF_BUFFER  := BUFx12f_ASAP7_75t_SL
TOP_CTS_CLUSTER_SIZE := 20
TOP_CTS_CLUSTER_UM   := 30
TOP_CTS_LEAF_REACH_UM := 10
# A register farther than this from its leaf's driver moves to a nearer leaf
# of the same root and depth once the trim buffers are in (the partition's
# CTS_SINK_REACH_UM rule; run T24 saw 69.3 ps of clock-pin slew at TT on a
# trim buffer's register 57 um away).
TOP_CTS_SINK_REACH_UM := 30
TOP_CTS_SETUP_MARGIN_PS := 20
TOP_CTS_HOLD_MARGIN_PS  := 10
# Shift mode's extra hold margin on the paths from clk_fab's registers into
# the clk_core tree, given as hold uncertainty at their capture clock pins on
# top of the shift constraints' own. In
# shift mode clk_fab is clk_core through the test clock mux, about 200 ps
# ahead of the clk_core registers, so these paths take long delay chains. In
# run T24 the worst (u_ahb_if.fab_req into u_cfg_ctl.u_sync_req.meta) was
# repaired to +10.0 ps at FF and read -3.2 ps routed. The repair on the
# routes cannot take it up: a session holds one mode's constraints, and
# OpenSTA has no command that clears them. Run T25 raised the whole shift
# repair's margin to 25 ps instead, and that put 4,752 hold cells on the
# scan chains at FF.
TOP_CTS_SHIFT_FAB_REGISTERS := u_ahb_if.*
TOP_CTS_SHIFT_FAB_HOLD_PS := 15
# Setup guard of the hold repairs at FF, in ps of setup slack at SS: one pass
# for each figure, nets under it left alone (guarded_hold_repair in
# flow/top/corners.tcl). The tree stage's guard is read at placement
# estimates, the routed repair's on the extracted routes. An HB4xp67 costs
# about 109 ps at SS, and in runs T24 and T25 one at the output of
# u_lnk_rx3.rd_ptr[0] turned about +55 ps into -53.7 ps (tree stage) and
# -68.7 ps (sign-off).
TOP_CTS_SETUP_GUARD_PS := 120 50
# A repeater every 60 um (run T21's first tree) put the far partitions'
# pins 12 ps later than every 110 um, since each stage costs more than the
# wire it saves. No line gets a repeater from run T23: the farthest pin,
# u_vp0's, lies 146 um from the drop, and without its repeater the tree
# stage's estimate put it at 170.7 ps (T22: 179.3).
TOP_CTS_REPEATER_UM  := 150
TOP_CTS_LINE_NDR_LAYERS := M4 M5 M6 M7
# Delay buffers bypassed at the end of the tree builder's chain ahead of the
# clk_link registers. Three bypassed (run T21) put clk_link's registers 37 ps
# before clk_core's on average (295.2 against 332.2 ps at SS, routed), and
# the crossings read -83.0 and 93.4 ps against 80; each buffer is about
# 10 ps.
TOP_CTS_LINK_TRIM    := 0
# Top clk_core leaves earlier than the first figure are delayed by one
# buffer, unless their latest register is later than the second.
# Run T18's routed top clk_core registers lay about 37 ps earlier than the
# tree stage's estimates, from 306.6 ps at SS, while the far partition's
# latest clk_core register read 407.0: the hierarchy spanned 100.3 ps. The
# estimates now aim at about 311 ps routed. In run T24 the latest top
# registers other than the partition reset register were trimmed leaves
# of u_rs_xbar's FIFOs at up to 350.4 ps routed (sign-off extraction, the
# constraints' driving cell left out), so the ceiling was 2 ps lower. In run
# T28 the top's 21 registers over 350 ps (to 352.6 ps routed, sign-off
# extraction at SS) all hung on one leaf delayed twice (clkbuf_trim_36 then
# clkbuf_trim_725), 28 link FIFO pointer registers spread over 40 um across
# the register-file columns. A delayed leaf ends about one trim buffer's
# delay after its latest register, so the ceiling is 8 ps lower again.
TOP_CTS_TRIM_MIN_PS     := 348
TOP_CTS_TRIM_CEILING_PS := 346
TOP_CTS_TRIM_BUFFER     := BUFx4_ASAP7_75t_SL
TOP_CTS_TRIM_ROUNDS     := 5
# Registers that drive the partitions' resets, and the window of estimated
# clock arrival they are moved into. At 387.7 they were the top's latest
# registers in run T18, 352.4 ps routed against the 350 ceiling, with the
# crossing into the partitions' clk_vault at 86.2 of its 100 ps. In run T24
# rst_part_n[0] read 351.8 ps routed, the top's latest register, with that
# crossing at 53.9 ps; run T26's window of 372 to 378 ps gave 350.0 ps
# routed. With the far-register rule ahead of the trim rounds, the top's
# leaves start at TOP_CTS_TRIM_MIN_PS, and the window of 356 to 372 ps,
# which a leaf near the register reaches without a delay buffer, aims at
# about 331 to 347 routed, the crossing then at about 65 to 80 ps.
TOP_CTS_LATE_REGISTERS  := rst_part_n*
TOP_CTS_LATE_MIN_PS     := 356
TOP_CTS_LATE_MAX_PS     := 372
TOP_CTS_LATE_REACH_UM   := 40

# Hold repair is cut off at this many buffers, in percent of the cells, to
# bound its run time.
TOP_CTS_HOLD_BUFFER_PCT := 20
TOP_CTS_HOLD_CELLS   := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing and views
# ----------------------------------------------------------------------------
# The partition's derating, with M7 as M5. Without it (run T11) the detailed
# router's first pass ended at 39,401 violations, spread over M2 to M5. With
# it, global routing leaves a few edges at the link pins over after five
# extra iterations, and none elsewhere.
TOP_GRT_ADJUSTMENTS  := $(GRT_ADJUSTMENTS) M7 0.05
TOP_GRT_ITERATIONS   := 100
# Setup margin of the repair on global routes. Run T30 repaired to +10.2 ps
# there and ended at -13.7 ps at sign-off on a clk_link to clk_core path.
TOP_GRT_SETUP_MARGIN_PS := 30
# Slew and capacitance margin of the repair on global routes and of the
# repair on the routed database, in percent. Run T22 routed 17 pins over the
# 0.32 ns limit at SS (worst 0.398 ns, 24% over) that the repair on global
# routes with a margin of 10 had passed.
TOP_GRT_SLEW_MARGIN  := 25
# Longest wire that repair leaves without a repeater, in um, at placement and
# on global routes. Run T21's request bus into u_vp2 and u_vp3 kept single
# nets of about 200 um across the band on BUFx2 and INVx2 drivers, which the
# global routes' estimate passed and which reached 0.463 ns of slew routed
# against 0.32. At 100 um, run T24 still routed 7 request-bus nets of 67 to
# 80 um from INVx1 drivers into u_vp1's and u_vp2's pins at up to 0.3725 ns.
TOP_MAX_WIRE_UM      := 60
TOP_GRT_HOLD_MARGIN_PS := 10
TOP_DRT_THREADS      := 12
# The router's last pass is the one numbered here (the first is 0), and the
# database is kept with the violations left, so that fill, GDS, views and
# sign-off run on it and show every class of fault. Run T16's four passes
# took 50, 78, 55 and 34 minutes on 12 threads, most of it at the link pins.
# Run T22's ten passes (five, the repair, five) took 72 minutes, and left
# violations only at pins beside straps; from run T23 each round may take
# ten passes, and the router stops sooner when none is left.
TOP_DRT_END_ITER     := 9
TOP_DRT_KEEP_VIOLATIONS := 1
TOP_FILL_CELLS       := $(DRT_FILL_CELLS)

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------
# Hold at FF, func mode, on the extracted routes. SS was repaired on global
# routes; run T18 went to sign-off with 114 hold misses at FF (-60.5 ps)
# after the route stage's slew repair had resized three of its hold cells.
TOP_ECO_CORNER       := FF
TOP_ECO_HOLD_MARGIN_PS := 10
# Setup at SS on the extracted routes is repaired by cell swaps alone, which
# the hold repair's session applies ahead of its own work.
TOP_ECO_SETUP_MARGIN_PS := 10
TOP_ECO_VARS         := TOP_ECO_CORNER TOP_ECO_HOLD_MARGIN_PS TOP_ECO_SETUP_MARGIN_PS TOP_CTS_SETUP_GUARD_PS TOP_CTS_HOLD_CELLS TOP_CTS_HOLD_BUFFER_PCT \
                        TOP_GRT_ADJUSTMENTS TOP_GRT_SLEW_MARGIN FLOW_DONT_USE

export $(filter TOP_% VPAIR_PLACED VPAIR_SDC VPAIR_ABSTRACT VPAIR_TREE VPAIR_TIMING VPAIR_GDS,$(.VARIABLES))

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------
# $(call top_stage,NAME,COMMAND)
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "vsw_top: $1"
	@/usr/bin/time -f '$1 %e s %M kB' -o $(TOP_BUILD)/reports/$1.time \
	  env ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) $2 > $(TOP_BUILD)/logs/$1.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/logs/$1.log; echo "vsw_top: $1 failed, see $(TOP_BUILD)/logs/$1.log"; exit 1; }
	@cat $(TOP_BUILD)/reports/$1.time
endef

TOP_STAGE_TCL := flow/common/open.tcl flow/top/open.tcl
TOP_SDC       := constraints/vsw_top.func.sdc constraints/vsw_top.shift.sdc
TOP_VIEWS     := $(TOP_VPAIR_LEF) $(TOP_VPAIR_LIB) $(TOP_VPAIR_LIB_FF) $(TOP_VPAIR_LIB_TT)

# ----------------------------------------------------------------------------
# Partition abstract
# ----------------------------------------------------------------------------
$(VPAIR_ABSTRACT)/abstract.inputs: $(VPAIR_PLACED) $(VPAIR_SDC) flow/top/abstract.tcl FORCE
	$(call record_inputs,)

$(VPAIR_ABSTRACT)/vsw_vpair_ss.lib: $(VPAIR_ABSTRACT)/abstract.inputs | $(SS_LIBS)
	$(call top_stage,abstract_ss,env ABSTRACT_CORNER=SS ABSTRACT_DIR=$(VPAIR_ABSTRACT) $(OPENROAD) flow/top/abstract.tcl)

$(VPAIR_ABSTRACT)/vsw_vpair_ff.lib: $(VPAIR_ABSTRACT)/abstract.inputs | $(SS_LIBS)
	$(call top_stage,abstract_ff,env ABSTRACT_CORNER=FF ABSTRACT_DIR=$(VPAIR_ABSTRACT) $(OPENROAD) flow/top/abstract.tcl)

$(VPAIR_ABSTRACT)/vsw_vpair_tt.lib: $(VPAIR_ABSTRACT)/abstract.inputs | $(SS_LIBS)
	$(call top_stage,abstract_tt,env ABSTRACT_CORNER=TT ABSTRACT_DIR=$(VPAIR_ABSTRACT) $(OPENROAD) flow/top/abstract.tcl)

# The slow corner's session writes the LEF as well.
$(VPAIR_ABSTRACT)/vsw_vpair.lef: $(VPAIR_ABSTRACT)/vsw_vpair_ss.lib

# ----------------------------------------------------------------------------
# vsw_top stages
# ----------------------------------------------------------------------------
TOP_SYNTH_VARS     := TOP_RTL VT_LIST $(sort $(filter-out SYNTH_VARS,$(filter SYNTH_%,$(.VARIABLES))))
TOP_FLOORPLAN_VARS := MACRO_MASTER TAP_CELL TAP_DISTANCE_UM TOP_ASPECT TOP_NOTCH_W TOP_NOTCH_H \
                      TOP_STRIP_UM TOP_BAND_UM TOP_CHANNEL_UM TOP_HALO_UM TOP_MACRO_EDGE_UM \
                      TOP_MACRO_CHANNEL_UM TOP_MACRO_GAP_UM TOP_PIN_LAYERS_EW TOP_PIN_LAYERS_NS \
                      TOP_CLOCK_PIN_SPAN_UM TOP_LINK_PIN_LENGTH_UM TOP_LINK_KEEPOUT_UM
TOP_PDN_VARS       := TOP_M7_PITCH_UM TOP_MESH_PITCH_UM TOP_M5_OFFSET_UM TOP_PIN_STRAP_PATTERN TOP_PIN_STRAP_LAYERS
TOP_SCAN_VARS      := TOP_SCAN_CHAINS TOP_PLACE_DENSITY SCAN_LOCKUP SCAN_ROW_BAND_UM
TOP_PLACE_VARS     := TOP_PLACE_DENSITY TOP_PLACE_PATHS TOP_SE_BUFFER TOP_PORT_BUFFER TOP_SE_REGION_PINS TOP_IMAGE_WIDTH TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS TOP_MAX_WIRE_UM

$(TOP_BUILD)/synth.inputs: $(TOP_RTL) $(TOP_VPAIR_LIB) flow/common/synth.tcl flow/common/abc_speed.script FORCE
	$(call record_inputs,$(TOP_SYNTH_VARS))

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs | $(SS_LIBS)
	$(call top_stage,synth,env TMPDIR=/tmp STAGE_BUILD=$(TOP_BUILD) SYNTH_TOP=vsw_top SYNTH_RTL='$(TOP_RTL)' \
	  SYNTH_PARTITION_LIB=$(TOP_VPAIR_LIB) yosys -c flow/common/synth.tcl)

$(TOP_BUILD)/floorplan.inputs: $(TOP_BUILD)/synth.v $(TOP_VIEWS) flow/top/floorplan.tcl $(TOP_STAGE_TCL) FORCE
	$(call record_inputs,$(TOP_FLOORPLAN_VARS))

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.inputs | $(SS_LIBS)
	$(call top_stage,floorplan,$(OPENROAD) flow/top/floorplan.tcl)

$(TOP_BUILD)/pdn.inputs: $(TOP_BUILD)/floorplan.odb flow/top/pdn.tcl $(TOP_STAGE_TCL) FORCE
	$(call record_inputs,$(TOP_PDN_VARS))

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/pdn.inputs | $(SS_LIBS)
	$(call top_stage,pdn,$(OPENROAD) flow/top/pdn.tcl)

# The partition's scan script serves the top as it stands, pointed at the
# top's build folder, its chain count and its placement density.
TOP_SCAN_ENV := VPAIR_BUILD=$(TOP_BUILD) SCAN_CHAINS=$(TOP_SCAN_CHAINS) PLACE_DENSITY=$(TOP_PLACE_DENSITY)

$(TOP_BUILD)/scan.inputs: $(TOP_BUILD)/pdn.odb flow/vpair/scan.tcl flow/common/open.tcl FORCE
	$(call record_inputs,$(TOP_SCAN_VARS))

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/scan.inputs | $(SS_LIBS)
	$(call top_stage,scan,env $(TOP_SCAN_ENV) $(OPENROAD) flow/vpair/scan.tcl)

$(TOP_BUILD)/place.inputs: $(TOP_BUILD)/scan.odb flow/top/place.tcl $(TOP_STAGE_TCL) $(TOP_SDC) FORCE
	$(call record_inputs,$(TOP_PLACE_VARS))

# The picture of the placed top is reduced to 32 colours to stay small.
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.inputs | $(SS_LIBS)
	$(call top_stage,place,$(OPENROAD) flow/top/place.tcl)
	$(call top_stage,place_image,env VPAIR_BUILD=$(TOP_BUILD) IMAGE_STAGE=place IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/common/image.tcl)
	convert $(TOP_BUILD)/reports/place.png -colors 32 PNG8:$(TOP_BUILD)/reports/place.png

# ----------------------------------------------------------------------------
# Partition views with its clock tree
# ----------------------------------------------------------------------------
TREE_VIEWS       := $(TOP_BUILD)/vpair_views
TOP_TIMING_VIEWS := $(addprefix $(VPAIR_TIMING)/vsw_vpair_,ss.lib ff.lib tt.lib)

$(TREE_VIEWS)/abstract.inputs: $(VPAIR_TREE) $(VPAIR_SDC) flow/top/abstract.tcl FORCE
	$(call record_inputs,)

$(TREE_VIEWS)/vsw_vpair_ss.lib: $(TREE_VIEWS)/abstract.inputs | $(SS_LIBS)
	$(call top_stage,tree_view_ss,env ABSTRACT_CORNER=SS ABSTRACT_DIR=$(TREE_VIEWS) VPAIR_PLACED=$(VPAIR_TREE) $(OPENROAD) flow/top/abstract.tcl)

$(TREE_VIEWS)/vsw_vpair_ff.lib: $(TREE_VIEWS)/abstract.inputs | $(SS_LIBS)
	$(call top_stage,tree_view_ff,env ABSTRACT_CORNER=FF ABSTRACT_DIR=$(TREE_VIEWS) VPAIR_PLACED=$(VPAIR_TREE) $(OPENROAD) flow/top/abstract.tcl)

$(TREE_VIEWS)/vsw_vpair_tt.lib: $(TREE_VIEWS)/abstract.inputs | $(SS_LIBS)
	$(call top_stage,tree_view_tt,env ABSTRACT_CORNER=TT ABSTRACT_DIR=$(TREE_VIEWS) VPAIR_PLACED=$(VPAIR_TREE) $(OPENROAD) flow/top/abstract.tcl)

# ----------------------------------------------------------------------------
# vsw_top stages after placement
# ----------------------------------------------------------------------------
TOP_CORNER_TCL := $(TOP_STAGE_TCL) flow/common/corners.tcl flow/top/corners.tcl
TOP_ALL_LIBS   := $(SS_LIBS) $(FF_LIBS) $(TT_LIBS)
TOP_CTS_VARS   := FLOW_DONT_USE $(sort $(filter TOP_CTS_%,$(.VARIABLES)))
TOP_ROUTE_VARS := $(sort $(filter TOP_GRT_% TOP_ROUTE_% TOP_CLOCK_%,$(.VARIABLES))) TOP_MAX_WIRE_UM

# $(call top_report,STAGE,CORNER[,ENVIRONMENT])
top_report = $(call top_stage,$1_report_$2,env $3 REPORT_STAGE=$1 REPORT_CORNER=$2 $(OPENROAD) flow/top/report.tcl)

$(TOP_BUILD)/cts.inputs: $(TOP_BUILD)/place.odb flow/top/cts.tcl flow/common/sinks.tcl flow/top/hold.tcl flow/top/report.tcl \
                         $(TOP_CORNER_TCL) $(TOP_SDC) $(TOP_TIMING_VIEWS) FORCE
	$(call record_inputs,$(TOP_CTS_VARS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.inputs | $(TOP_ALL_LIBS)
	$(call top_stage,cts,$(OPENROAD) flow/top/cts.tcl)
	$(call top_stage,cts_hold,env HOLD_MODE=func HOLD_CORNER=FF HOLD_FROM=cts_setup HOLD_TO=cts_hold_ff $(OPENROAD) flow/top/hold.tcl)
	$(call top_stage,cts_hold_ss,env HOLD_MODE=func HOLD_CORNER=SS HOLD_FROM=cts_hold_ff HOLD_TO=cts_hold_ss $(OPENROAD) flow/top/hold.tcl)
	$(call top_stage,cts_hold_shift_ff,env HOLD_MODE=shift HOLD_CORNER=FF HOLD_FROM=cts_hold_ss HOLD_TO=cts_hold_shift_ff $(OPENROAD) flow/top/hold.tcl)
	$(call top_stage,cts_hold_shift_ss,env HOLD_MODE=shift HOLD_CORNER=SS HOLD_FROM=cts_hold_shift_ff HOLD_TO=cts $(OPENROAD) flow/top/hold.tcl)
	$(call top_report,cts,SS)
	$(call top_report,cts,FF)

$(TOP_BUILD)/route.inputs: $(TOP_BUILD)/cts.odb flow/top/route.tcl flow/top/report.tcl $(TOP_CORNER_TCL) FORCE
	$(call record_inputs,$(TOP_ROUTE_VARS))

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/route.inputs | $(TOP_ALL_LIBS)
	$(call top_stage,route,$(OPENROAD) flow/top/route.tcl)

$(TOP_BUILD)/detail.inputs: $(TOP_BUILD)/grt.odb flow/common/detail.tcl flow/top/detail.tcl flow/top/eco.tcl flow/top/eco_guard.tcl \
                            $(TOP_CORNER_TCL) $(TOP_SDC) $(addprefix $(VIEWS)/vsw_vpair_,ss.lib ff.lib tt.lib) FORCE
	$(call record_inputs,TOP_ROUTE_LAYERS TOP_CLOCK_LAYERS TOP_DRT_THREADS TOP_DRT_END_ITER TOP_DRT_KEEP_VIOLATIONS $(TOP_ECO_VARS))

# The repair after routing runs in the router's session and writes eco.odb
# beside droute.odb. It is timed against the routed partition's views, as
# sign-off times the top, not against the views with the partition's tree.
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/detail.inputs | $(TOP_ALL_LIBS)
	$(call top_stage,detail,env STAGE_BUILD=$(TOP_BUILD) DRT_THREADS=$(TOP_DRT_THREADS) \
	  DRT_END_ITER=$(TOP_DRT_END_ITER) DRT_KEEP_VIOLATIONS=$(TOP_DRT_KEEP_VIOLATIONS) \
	  VPAIR_TIMING=$(VIEWS) ECO_CORNER=$(TOP_ECO_CORNER) $(OPENROAD) flow/top/detail.tcl)

$(TOP_BUILD)/droute.odb: $(TOP_BUILD)/eco.odb

# Ports whose nets the router left with violations and whose pins lie on a
# strap's track move off it, and their wires are redrawn to the new pins.
$(TOP_BUILD)/pins.inputs: $(TOP_BUILD)/eco.odb flow/top/pin_eco.tcl flow/top/pins.tcl flow/top/open.tcl flow/common/open.tcl FORCE
	$(call record_inputs,TOP_PIN_STRAP_LAYERS TOP_PIN_LAYERS_NS TOP_PIN_LAYERS_EW)

$(TOP_BUILD)/pins.odb: $(TOP_BUILD)/pins.inputs
	$(call top_stage,pins,$(OPENROAD) flow/top/pin_eco.tcl)

$(TOP_BUILD)/fill.inputs: $(TOP_BUILD)/pins.odb flow/common/fill.tcl flow/common/open.tcl FORCE
	$(call record_inputs,TOP_FILL_CELLS)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/fill.inputs | $(TOP_ALL_LIBS)
	$(call top_stage,fill,env STAGE_BUILD=$(TOP_BUILD) FILL_FROM=pins FILL_CELLS="$(TOP_FILL_CELLS)" $(OPENROAD) flow/common/fill.tcl)
	$(call top_report,final,SS,VPAIR_TIMING=$(VIEWS))
	$(call top_report,final,FF,VPAIR_TIMING=$(VIEWS))

# The partition's layout is merged once the partition has been routed;
# until then the stage stops and says so.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb flow/common/stream.py $(wildcard $(VPAIR_GDS))
	@test -f $(VPAIR_GDS) || { echo "vsw_top: GDS merge waits on the partition's layout $(VPAIR_GDS)"; exit 1; }
	$(call top_stage,gds,klayout -zz -rd tech_file=$(KIT)/KLayout/asap7.lyt -rd def_file=$(TOP_BUILD)/final.def \
	  -rd lef_files="$(KIT_LEFS) $(TOP_VPAIR_LEF)" -rd gds_files="$(sort $(wildcard $(KIT)/gds/asap7sc7p5t_28_*_220121a.gds))" \
	  -rd partition_gds=$(VPAIR_GDS) -rd allow_empty='$(MACRO_MASTER)' -rd top_cell=vsw_top -rd out_file=$@ \
	  -r flow/common/stream.py)

TOP_VIEW_DIR  := $(TOP_BUILD)/views
TOP_VIEWS_OUT := $(TOP_VIEW_DIR)/vsw_top.lef $(TOP_VIEW_DIR)/vsw_top.v $(TOP_VIEW_DIR)/vsw_top.spef \
                 $(addprefix $(TOP_VIEW_DIR)/vsw_top_,ss.lib ff.lib tt.lib)

$(TOP_VIEW_DIR)/vsw_top.spef: $(TOP_BUILD)/final.odb flow/top/extract.tcl
	$(call top_stage,extract,$(OPENROAD) flow/top/extract.tcl)

$(TOP_VIEW_DIR)/vsw_top.lef $(TOP_VIEW_DIR)/vsw_top.v: $(TOP_VIEW_DIR)/vsw_top_ss.lib

$(TOP_VIEW_DIR)/vsw_top_%.lib: $(TOP_VIEW_DIR)/vsw_top.spef flow/top/views.tcl $(TOP_CORNER_TCL) $(TOP_SDC)
	$(call top_stage,views_$*,env VIEW_CORNER=$* $(OPENROAD) flow/top/views.tcl)

# Picture of the routed top, M2 to M7, reduced to 32 colours
$(TOP_BUILD)/reports/final.png: $(TOP_BUILD)/final.odb flow/common/layout_image.tcl
	$(call top_stage,final_image,env IMAGE_BUILD=$(TOP_BUILD) IMAGE_LAYERS="M2 M3 M4 M5 M6 M7" IMAGE_WIDTH=$(TOP_IMAGE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -no_splash -gui flow/common/layout_image.tcl)
	convert $@ -colors 32 PNG8:$@

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: top-image
top-image: $(TOP_BUILD)/reports/final.png

.PHONY: top-abstract top-synth top-floorplan top-pdn top-scan top-place clean-top
.PHONY: top-tree-views top-cts top-grt top-route top-final top-views top

top-abstract:  $(VPAIR_ABSTRACT)/vsw_vpair.lef $(addprefix $(VPAIR_ABSTRACT)/vsw_vpair_,ss.lib ff.lib tt.lib)
top-synth:     $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-pdn:       $(TOP_BUILD)/pdn.odb
top-scan:      $(TOP_BUILD)/scan.odb
top-place:     $(TOP_BUILD)/place.odb
top-tree-views: $(TOP_TIMING_VIEWS)
top-cts:       $(TOP_BUILD)/cts.odb
top-grt:       $(TOP_BUILD)/grt.odb
top-route:     $(TOP_BUILD)/final.odb
top-final:     $(TOP_BUILD)/final.gds
top-views:     $(TOP_VIEWS_OUT)
top:           top-final top-views

clean-top:
	rm -rf $(TOP_BUILD)
