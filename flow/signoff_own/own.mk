# ============================================================================
# own.mk : clock, crossing, SLVT, utilization, flat timing and hold checks
# ============================================================================

ifndef SS_LIBS
$(error own.mk needs the flow settings: include it after flow/settings.mk)
endif

OWN_BUILD   := build/own
OWN_TCL     := flow/signoff_own
OWN_CORNERS := SS FF
OWN_THREADS := 4
OWN_OPENROAD = openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_STA      = sta -no_init -no_splash -exit -threads $(OWN_THREADS)

# ----------------------------------------------------------------------------
# Limits of the specification
# ----------------------------------------------------------------------------
OWN_CORE_TOP_PS        := 350
OWN_CORE_PARTITION_PS  := 595
OWN_CORE_DERIVED_PS    := 450
OWN_LINK_PS            := 420
OWN_VAULT_PS           := 714
OWN_SKEW_LEVEL_PS      := 80
OWN_SKEW_HIERARCHY_PS  := 100
OWN_SLVT_PCT           := 35
OWN_UTIL_PCT           := 54

# The floorplan rule's band around the partition target, which leaves room
# for the tree and hold buffers added after placement.
OWN_UTIL_MARGIN_PCT    := 4

# Crossing pairs are taken from this many worst paths into each endpoint.
OWN_PATHS_PER_ENDPOINT := 20

# Worst paths listed for each side of the partition boundary
OWN_FLAT_PATHS         := 10

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# Sign-off reads the kit's sequential Liberty without the when condition on
# the clock gates' clock arcs, since OpenSTA passes no edge through a gate
# whose enable is held. The copies here do the same.
OWN_KIT_COPIES := $(OWN_BUILD)/kit
own_libs = $(foreach lib,$(subst _SS_,_$1_,$(notdir $(SS_LIBS))),$(if $(findstring _SEQ_,$(lib)),$(OWN_KIT_COPIES)/$(lib),$(KIT)/lib/NLDM/$(lib).gz))
OWN_LIBS_SS := $(call own_libs,SS)
OWN_LIBS_FF := $(call own_libs,FF)

$(OWN_KIT_COPIES)/%.lib: $(KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $< > $@

# ----------------------------------------------------------------------------
# Databases and parasitics
# ----------------------------------------------------------------------------
# Each check reads the latest database of each level. Extracted parasitics
# are sign-off's unless OWN_SPEF_<level>_<corner> names others, and are read
# only when newer than the database.
OWN_TOP_BUILD   := $(or $(TOP_BUILD),build/vsw_top)
OWN_VPAIR_DB    ?= $(firstword $(wildcard $(addprefix $(VPAIR_BUILD)/,final.odb cts.odb cts_setup.odb place.odb)))
OWN_TOP_DB      ?= $(firstword $(wildcard $(addprefix $(OWN_TOP_BUILD)/,final.odb cts.odb cts_setup.odb cts_tree.odb place.odb)))
OWN_SIGNOFF     := build/signoff
OWN_BLOCK_LIB_SS = $(firstword $(wildcard $(addsuffix /vsw_vpair_ss.lib,$(VPAIR_BUILD)/views $(VPAIR_BUILD)/abstract)))
OWN_BLOCK_LIB_FF = $(firstword $(wildcard $(addsuffix /vsw_vpair_ff.lib,$(VPAIR_BUILD)/views $(VPAIR_BUILD)/abstract)))
own_spef = $(or $(OWN_SPEF_$1_$2),$(OWN_SIGNOFF)/$1/parasitics/$2.spef)

OWN_LEVELS        := vsw_top vsw_vpair
OWN_DB_vsw_top     = $(OWN_TOP_DB)
OWN_DB_vsw_vpair   = $(OWN_VPAIR_DB)
OWN_SDC_vsw_top   := constraints/vsw_top.func.sdc
OWN_SDC_vsw_vpair := constraints/vsw_vpair.func.sdc

export OWN_CORE_TOP_PS OWN_CORE_PARTITION_PS OWN_CORE_DERIVED_PS OWN_LINK_PS OWN_VAULT_PS \
       OWN_SKEW_LEVEL_PS OWN_SKEW_HIERARCHY_PS OWN_SLVT_PCT OWN_UTIL_PCT OWN_UTIL_MARGIN_PCT \
       OWN_PATHS_PER_ENDPOINT OWN_FLAT_PATHS OWN_LIBS_SS OWN_LIBS_FF

# $(call own_level,LEVEL,CORNER): environment of a session on one level
own_level = OWN_LEVEL=$1 OWN_CORNER=$2 OWN_DB='$(OWN_DB_$1)' OWN_SPEF='$(call own_spef,$1,$2)' \
            OWN_SDC=$(OWN_SDC_$1) OWN_BLOCK_LIB='$(if $(filter vsw_top,$1),$(OWN_BLOCK_LIB_$2))'

# ----------------------------------------------------------------------------
# Flat inputs
# ----------------------------------------------------------------------------
# Sign-off's routed netlists (or OWN_NETLIST_<level>) and extraction once
# the top has been signed off, else netlists and placement-estimated
# parasitics written here from the latest databases.
OWN_FLAT        := $(OWN_BUILD)/flat
OWN_FLAT_INPUTS ?= $(if $(wildcard $(OWN_SIGNOFF)/vsw_top/layout/final.v),signoff,placed)

ifeq ($(OWN_FLAT_INPUTS),signoff)
OWN_FLAT_NETLIST = $(or $(OWN_NETLIST_$1),$(OWN_SIGNOFF)/$1/layout/final.v)
OWN_FLAT_SPEF    = $(call own_spef,$1,$2)
else
OWN_FLAT_NETLIST = $(OWN_FLAT)/$1.v
OWN_FLAT_SPEF    = $(OWN_FLAT)/$1.spef
endif

# $(call own_flat,CORNER): environment of a flat session
own_flat = OWN_CORNER=$1 OWN_TOP_NETLIST='$(call OWN_FLAT_NETLIST,vsw_top)' \
           OWN_BLOCK_NETLIST='$(call OWN_FLAT_NETLIST,vsw_vpair)' \
           OWN_TOP_SPEF='$(call OWN_FLAT_SPEF,vsw_top,$1)' OWN_BLOCK_SPEF='$(call OWN_FLAT_SPEF,vsw_vpair,$1)' \
           OWN_INPUTS='$(OWN_FLAT_INPUTS): $(if $(filter placed,$(OWN_FLAT_INPUTS)),$(OWN_TOP_DB) $(OWN_VPAIR_DB),$(OWN_SIGNOFF))'

# The levels' databases are never prerequisites here, because naming them
# would let make rebuild them by their own flows' rules. Freshness is tested
# in the recipe instead.
# $(call own_flat_inputs,LEVEL)
own_flat_inputs = \
  if [ ! -s $(OWN_FLAT)/$1.v ] || [ "$$(cat $(OWN_FLAT)/$1.source 2>/dev/null)" != '$(OWN_DB_$1)' ] \
     || [ '$(OWN_DB_$1)' -nt $(OWN_FLAT)/$1.v ] || [ $(OWN_TCL)/flat_inputs.tcl -nt $(OWN_FLAT)/$1.v ]; then \
    echo "own: flat inputs of $1 from $(OWN_DB_$1)"; \
    env OWN_LEVEL=$1 OWN_CORNER=SS OWN_DB='$(OWN_DB_$1)' OWN_RESULTS=$(OWN_FLAT) \
      OWN_BLOCK_LIB='$(if $(filter vsw_top,$1),$(OWN_BLOCK_LIB_SS))' \
      $(OWN_OPENROAD) $(OWN_TCL)/flat_inputs.tcl > $(OWN_FLAT)/$1.log 2>&1 \
      || { rm -f $(OWN_FLAT)/$1.v; tail -n 20 $(OWN_FLAT)/$1.log; exit 1; }; \
    echo '$(OWN_DB_$1)' > $(OWN_FLAT)/$1.source; \
  fi;

.PHONY: own-flat-inputs
own-flat-inputs: $(OWN_LIBS_SS)
ifeq ($(OWN_FLAT_INPUTS),placed)
	@mkdir -p $(OWN_FLAT)
	@$(foreach level,$(OWN_LEVELS),$(call own_flat_inputs,$(level)))
endif

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every session runs even when an earlier one fails, so that each report is
# written, and the target fails at the end.
# $(call own_run,LOG,COMMAND)
own_run = $2 > $1 2>&1 && tail -n 1 $1 || { status=1; grep -h '^FAIL\|^Signal' $1 || true; tail -n 1 $1; };

.PHONY: own own-clock-skew own-crossing-skew own-slvt own-utilization own-flat-timing own-vault-budgets \
        own-vault-derivation own-link-budgets own-hold-cells

own:
	@$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k own-clock-skew own-crossing-skew own-slvt own-utilization own-flat-timing \
	  own-vault-budgets own-vault-derivation own-link-budgets

# These stand in for sign-off's sdc item on the partition's vault ports and
# the top's link ports, which the command measures against the dividers'
# output pins. The specification states them against the ideal divided
# clocks at the clk_core pin: links 1.0/1.1 ns on vclk_link (2.5 ns), minimum
# input delay 10% of the period and minimum output delay 0. The partition's
# vault budgets are the top's 2.5/2.5 ns on vclk_vault (5.0 ns) moved to its
# own clk_core pin by the top's Lp and d, which own-vault-derivation measures:
# 2.65 ns in (0.25 minimum) and 3.0 ns out (0 minimum).
own-vault-budgets:
	tclsh $(OWN_TCL)/port_budgets.tcl vault $(CONSTRAINTS)/vsw_vpair.func.sdc rtl/vpair/vsw_vpair.sv \
	  'vlt[ab]_\w+' vclk_vault 5000 250 2650 0 3000

# Lp and d are measured on the top's database and the partition's vault
# budgets derived from them are held to those in its constraints.
own-vault-derivation: $(OWN_LIBS_SS) $(OWN_LIBS_FF)
	@mkdir -p $(OWN_BUILD)/vault
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),$(call own_run,$(OWN_BUILD)/vault/derivation_$(corner).log,\
	  env $(call own_level,vsw_top,$(corner)) OWN_VAULT_SDC=$(OWN_SDC_vsw_vpair) OWN_RESULTS=$(OWN_BUILD)/vault \
	  $(OWN_OPENROAD) $(OWN_TCL)/vault_derivation.tcl)) \
	cat $(foreach corner,$(OWN_CORNERS),$(OWN_BUILD)/vault/derivation_$(corner).txt) 2>/dev/null || true; \
	exit $$status

own-link-budgets:
	tclsh $(OWN_TCL)/port_budgets.tcl link $(CONSTRAINTS)/vsw_top.func.sdc rtl/top/vsw_top.sv \
	  'lnk[0-3]_\w+' vclk_link 2500 250 1000 0 1100

own-clock-skew: $(OWN_LIBS_SS) $(OWN_LIBS_FF)
	@mkdir -p $(OWN_BUILD)/clock
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),\
	  $(foreach level,$(OWN_LEVELS),$(call own_run,$(OWN_BUILD)/clock/$(level)_$(corner).log,\
	    env $(call own_level,$(level),$(corner)) OWN_RESULTS=$(OWN_BUILD)/clock \
	    $(OWN_OPENROAD) $(OWN_TCL)/clock_skew.tcl)) \
	  $(call own_run,$(OWN_BUILD)/clock/hierarchy_$(corner).log,\
	    env OWN_CORNER=$(corner) OWN_RESULTS=$(OWN_BUILD)/clock $(OWN_OPENROAD) $(OWN_TCL)/clock_hierarchy.tcl)) \
	exit $$status

own-crossing-skew: own-flat-inputs $(OWN_LIBS_SS) $(OWN_LIBS_FF)
	@mkdir -p $(OWN_BUILD)/crossing
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),\
	  $(foreach level,$(OWN_LEVELS),$(call own_run,$(OWN_BUILD)/crossing/$(level)_$(corner).log,\
	    env $(call own_level,$(level),$(corner)) OWN_SCOPE=$(level) OWN_RESULTS=$(OWN_BUILD)/crossing \
	    $(OWN_OPENROAD) $(OWN_TCL)/crossing_skew.tcl)) \
	  $(call own_run,$(OWN_BUILD)/crossing/flat_$(corner).log,\
	    env $(call own_flat,$(corner)) OWN_SCOPE=flat OWN_RESULTS=$(OWN_BUILD)/crossing \
	    $(OWN_STA) $(OWN_TCL)/crossing_skew.tcl)) \
	$(call own_run,$(OWN_BUILD)/crossing/table.log,\
	  env OWN_CORNER=SS OWN_RESULTS=$(OWN_BUILD)/crossing $(OWN_OPENROAD) $(OWN_TCL)/crossing_table.tcl) \
	exit $$status

own-slvt:
	@mkdir -p $(OWN_BUILD)/slvt
	@status=0; \
	$(foreach level,$(OWN_LEVELS),$(call own_run,$(OWN_BUILD)/slvt/$(level).log,\
	  env OWN_LEVEL=$(level) OWN_CORNER=SS OWN_DB='$(OWN_DB_$(level))' OWN_RESULTS=$(OWN_BUILD)/slvt \
	  $(OWN_OPENROAD) $(OWN_TCL)/slvt_share.tcl)) \
	exit $$status

own-utilization:
	@mkdir -p $(OWN_BUILD)/utilization
	@status=0; \
	$(foreach level,$(OWN_LEVELS),$(call own_run,$(OWN_BUILD)/utilization/$(level).log,\
	  env OWN_LEVEL=$(level) OWN_CORNER=SS OWN_DB='$(OWN_DB_$(level))' OWN_RESULTS=$(OWN_BUILD)/utilization \
	  $(OWN_OPENROAD) $(OWN_TCL)/utilization.tcl)) \
	exit $$status

# Setup is timed at SS and hold at FF, each in a session of its own.
own-flat-timing: own-flat-inputs $(OWN_LIBS_SS) $(OWN_LIBS_FF)
	@mkdir -p $(OWN_BUILD)/flat
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(OWN_CORNERS),$(call own_run,$(OWN_BUILD)/flat/flat_$(mode)_$(corner).log,\
	  env $(call own_flat,$(corner)) OWN_MODE=$(mode) OWN_RESULTS=$(OWN_BUILD)/flat \
	  $(OWN_STA) $(OWN_TCL)/flat_timing.tcl))) \
	exit $$status

# ----------------------------------------------------------------------------
# Hold repair cells
# ----------------------------------------------------------------------------
# Cells are counted in each level's routed and repaired database, and traced
# back through the databases that the flow's hold repairs started from in
# the same build folder. They are opened by the flow's own loading procs,
# which read FLOW_THREADS and the level's routing layers.
OWN_HOLD               := $(OWN_BUILD)/hold
own_hold_db             = $(or $(firstword $(wildcard $(addprefix $1/,final.odb eco.odb))),$1/final.odb)
OWN_HOLD_DB_vsw_top     = $(call own_hold_db,$(OWN_TOP_BUILD))
OWN_HOLD_DB_vsw_vpair   = $(call own_hold_db,$(VPAIR_BUILD))
OWN_HOLD_ENV_vsw_top    = ROUTE_LAYERS=$(TOP_ROUTE_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS)

own-hold-cells:
	@mkdir -p $(OWN_HOLD)
	@status=0; \
	$(foreach corner,$(OWN_CORNERS),$(foreach level,$(OWN_LEVELS),$(call own_run,$(OWN_HOLD)/$(level)_$(corner).log,\
	  env $(OWN_HOLD_ENV_$(level)) OWN_LEVEL=$(level) OWN_CORNER=$(corner) OWN_DB='$(OWN_HOLD_DB_$(level))' \
	  OWN_SPEF='$(call own_spef,$(level),$(corner))' OWN_ROUTED_VIEWS=$(VIEWS) OWN_RESULTS=$(OWN_HOLD) \
	  OWN_OPENROAD='$(OWN_OPENROAD)' FLOW_THREADS=$(OWN_THREADS) tclsh $(OWN_TCL)/hold_cells.tcl))) \
	exit $$status

# ----------------------------------------------------------------------------
# IR drop map
# ----------------------------------------------------------------------------
# A picture of sign-off's static drop on each supply of a level, from the
# voltage files of its ir item, for the run named in OWN_IR_RUN.
OWN_IR_SIGNOFF ?= build/signoff
OWN_IR_RUN     ?= latest
OWN_IR_SUPPLY  := 0.7
OWN_IR_LIMIT   := 2.5

.PHONY: own-ir-map
own-ir-map:
	@mkdir -p $(OWN_BUILD)/ir
	python3 $(OWN_TCL)/ir_map.py --ir $(OWN_IR_SIGNOFF)/vsw_top/ir --supply $(OWN_IR_SUPPLY) \
	  --limit $(OWN_IR_LIMIT) --scale 1 --run $(OWN_IR_RUN) $(OWN_BUILD)/ir/vsw_top_ir.png
