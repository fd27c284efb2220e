export FLOW_HOME ?= /opt/orfs/flow
export BUILD     ?= build
export THREADS   ?= 4
# Thread counts of each level's build in make signoff, pinned because placement, the tree and
# routing give other results at another count
lb_port_THREADS     ?= 10
caryatid_lb_THREADS ?= 8
export FLOW_DIR  := flow

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad -no_init -no_splash -threads $(THREADS) -exit
ODB_PY   ?= openroad -no_init -no_splash -threads $(THREADS) -python -exit
KLAYOUT  ?= klayout

include flow/config.mk

LEVELS    := lb_port caryatid_lb
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The flow SDC of a level; per-mode files are for sign-off.
SDC_lb_port     ?= $(firstword $(wildcard constraints/lb_port.sdc) $(BUILD)/flow/lb_port.sdc)
SDC_caryatid_lb ?= $(firstword $(wildcard constraints/caryatid_lb.sdc) $(BUILD)/flow/caryatid_lb.sdc)

ABSTRACT          := $(BUILD)/lb_port/abstract
MACRO_LEFS_lb_port     :=
MACRO_LIBS_lb_port     :=
MACRO_LEFS_caryatid_lb := $(SRAM_LEF) $(ABSTRACT)/lb_port.lef
MACRO_LIBS_caryatid_lb := $(SRAM_LIB) $(ABSTRACT)/lb_port_ss.lib

.PHONY: all synth floorplan pdn place abstract ci-flow check clean clean-flow handoff FORCE
.DELETE_ON_ERROR:

all: place

# UNPACKED LIBERTY
PACKED := $(filter $(LIB_CACHE)/%,$(SS_LIBS) $(FF_LIBS))
$(PACKED): $(LIB_CACHE)/%.lib:
	@mkdir -p $(@D)
	gunzip -c $(PLATFORM_LIB)/$*.lib.gz > $@

# STAGE MACROS
# Each stage runs when the hash of its inputs and settings changes; the log, the run time and the hash
# of its output go under build, so that two builds can be compared stage by stage.
level_env = LEVEL=$(1) LEVEL_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) \
            MACRO_LEFS='$(MACRO_LEFS_$(1))' MACRO_LIBS='$(MACRO_LIBS_$(1))' \
            $(foreach v,$(LEVEL_SETTINGS),$(v)='$($(1)_$(v))')

settings = $(foreach v,$(2),'$(v)=$($(v))') $(foreach v,$(3),'$(v)=$($(1)_$(v))')

define run
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1) $(2)"
	@start=$$$$(date +%s); \
	( export $(call level_env,$(1)); set -e; $(3) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1; \
	status=$$$$?; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s threads $(THREADS) status $$$$status output $$$$(sha256sum $$@ 2>/dev/null | cut -c1-12)" >> $(BUILD)/$(1)/runtime.txt; \
	if [ $$$$status -ne 0 ]; then tail -25 $(BUILD)/$(1)/logs/$(2).log; exit $$$$status; fi
endef

synth_SETTINGS     := SS_LIBS SEQ_LIB SRAM_LIB DONT_USE CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF ABC_SCRIPT \
                      TIE_HI TIE_LO INSBUF_CELL UNITS RTL_FILES
floorplan_SETTINGS := SS_LIBS CELL_LEFS SITE ROW_HEIGHT X_GRID PIN_DEPTH PIN_CORNER_INSET IO_KEEPOUT \
                      TAP_CELL TAP_DISTANCE MACRO_HALO PORT_EDGE_MARGIN PORT_CHANNEL_MAX SRAM_PIN_CHANNEL \
                      SRAM_PAIR_GAP SRAM_ROW_GAP CENTRAL_COLUMN_WIDTH TOP_NORTH_CENTER TOP_SOUTH_CENTER \
                      CENTER_PIN_SPAN M7_RESERVE_SHARE SCAN_ENABLE_PORT CLOCK_ROOT_REGION
pdn_SETTINGS       := $(filter PDN_% BUMP_%,$(.VARIABLES))
place_SETTINGS     := SS_LIBS PLACE_DONT_USE SETUP_MARGIN_PS HOLD_MARGIN_PS REPORT_PATHS BUFFER_CELL SRAM_NAME
gplace_SETTINGS    := SS_LIBS PLACE_DONT_USE BUFFER_CELL SCAN_ENABLE_PORT
abstract_SETTINGS  := SS_LIBS FF_LIBS TT_LIBS

# Settings of each level that a stage reads
synth_LEVEL_SETTINGS     := BLACKBOXES
floorplan_LEVEL_SETTINGS := DIE_SIZE CORE_MARGIN PIN_LAYER PIN_SIDE_LAYER ROUTE_LAYERS \
                            M7_RESERVE_PITCH SCAN_EXCLUDE CLOCK_ROOT_CELLS
pdn_LEVEL_SETTINGS       := PDN_M5_PITCH M7_RESERVE_PITCH
gplace_LEVEL_SETTINGS    := PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_BIT
# The top alone moves its bank registers after global placement.
caryatid_lb_gplace_LEVEL_SETTINGS := REGISTER_PULL
place_LEVEL_SETTINGS     := CLOCK_ROOT_CELLS REPAIR_SLEW_MARGIN_PCT REPAIR_MAX_WIRE_UM REPAIR_KEEP_BUFFERS
abstract_LEVEL_SETTINGS  :=

# LEVEL RULES
define stamp_rule
$(BUILD)/$(1)/stamps/$(2): FORCE | $$($(1)_$(2)_INPUTS)
	@mkdir -p $$(@D)
	@$(PYTHON) $(FLOW_DIR)/stamp.py $$@ $$($(1)_$(2)_INPUTS) -- $$(call settings,$(1),$$($(2)_SETTINGS),$$($(2)_LEVEL_SETTINGS) $$($(1)_$(2)_LEVEL_SETTINGS))
endef

define level_rules
$(1)_DIR := $(BUILD)/$(1)

# SYNTH
# A level reads its own RTL, so that a change to the top's files leaves the partition alone.
$(1)_RTL ?= $(RTL_FILES)
$(1)_synth_INPUTS := $$($(1)_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth_sync_clear.v $(FLOW_DIR)/synth_report.py
$$($(1)_DIR)/synth/$(1).v: $$($(1)_DIR)/stamps/synth | $(PACKED)
	$(call run,$(1),synth,\
	  OUT_DIR=$$($(1)_DIR)/synth RTL_FILES='$$($(1)_RTL)' $(YOSYS) -c $(FLOW_DIR)/synth.tcl && \
	  OUT_DIR=$$($(1)_DIR)/synth $(PYTHON) $(FLOW_DIR)/synth_report.py && \
	  cp $$($(1)_DIR)/synth/cells_by_unit.txt $$($(1)_DIR)/synth.rpt)

# FLOORPLAN
$(1)_floorplan_INPUTS := $$($(1)_DIR)/synth/$(1).v $(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)) \
                         $(addprefix $(FLOW_DIR)/,setup.tcl netlist.tcl scan_swap.py floorplan.tcl \
                                                  place_macros.py place_pins.py floorplan_finish.tcl)
$$($(1)_DIR)/floorplan.odb: $$($(1)_DIR)/stamps/floorplan
	$(call run,$(1),floorplan,\
	  mkdir -p $$($(1)_DIR)/floorplan && \
	  NETLIST=$$($(1)_DIR)/synth/$(1).v OUT_ODB=$$($(1)_DIR)/floorplan/1_netlist.odb \
	    $(OPENROAD) $(FLOW_DIR)/netlist.tcl && \
	  IN_ODB=$$($(1)_DIR)/floorplan/1_netlist.odb OUT_ODB=$$($(1)_DIR)/floorplan/2_scan.odb \
	    REPORT=$$($(1)_DIR)/floorplan/scan_swap.rpt $(ODB_PY) $(FLOW_DIR)/scan_swap.py && \
	  IN_ODB=$$($(1)_DIR)/floorplan/2_scan.odb OUT_ODB=$$($(1)_DIR)/floorplan/3_outline.odb \
	    REPORT=$$($(1)_DIR)/floorplan.rpt $(OPENROAD) $(FLOW_DIR)/floorplan.tcl && \
	  $(if $(filter caryatid_lb,$(1)),\
	    IN_ODB=$$($(1)_DIR)/floorplan/3_outline.odb OUT_ODB=$$($(1)_DIR)/floorplan/4_macros.odb \
	      REPORT=$$($(1)_DIR)/floorplan/macros.rpt $(ODB_PY) $(FLOW_DIR)/place_macros.py,\
	    cp $$($(1)_DIR)/floorplan/3_outline.odb $$($(1)_DIR)/floorplan/4_macros.odb) && \
	  IN_ODB=$$($(1)_DIR)/floorplan/4_macros.odb OUT_ODB=$$($(1)_DIR)/floorplan/5_pins.odb \
	    REPORT=$$($(1)_DIR)/floorplan/pins.rpt $(ODB_PY) $(FLOW_DIR)/place_pins.py && \
	  IN_ODB=$$($(1)_DIR)/floorplan/5_pins.odb OUT_ODB=$$@ \
	    REPORT=$$($(1)_DIR)/floorplan.rpt $(OPENROAD) $(FLOW_DIR)/floorplan_finish.tcl)

# PDN
$(1)_pdn_INPUTS := $$($(1)_DIR)/floorplan.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/pdn_$(1).tcl
$$($(1)_DIR)/pdn.odb: $$($(1)_DIR)/stamps/pdn
	$(call run,$(1),pdn,\
	  IN_ODB=$$($(1)_DIR)/floorplan.odb OUT_ODB=$$@ REPORT=$$($(1)_DIR)/pdn.rpt \
	    $(OPENROAD) $(FLOW_DIR)/pdn_$(1).tcl)

# GLOBAL PLACEMENT AND SCAN STITCHING
$(1)_gplace_INPUTS := $$($(1)_DIR)/pdn.odb $(SDC_$(1)) $(MACRO_LIBS_$(1)) \
                      $(addprefix $(FLOW_DIR)/,setup.tcl place_global.tcl scan_stitch.py) \
                      $(if $(filter caryatid_lb,$(1)),$(FLOW_DIR)/register_pull.tcl)
$$($(1)_DIR)/place/2_scan.odb: $$($(1)_DIR)/stamps/gplace
	$(call run,$(1),gplace,\
	  mkdir -p $$($(1)_DIR)/place && \
	  IN_ODB=$$($(1)_DIR)/pdn.odb OUT_ODB=$$($(1)_DIR)/place/1_global.odb \
	    $(OPENROAD) $(FLOW_DIR)/place_global.tcl && \
	  $(if $(filter caryatid_lb,$(1)),\
	    IN_ODB=$$($(1)_DIR)/place/1_global.odb OUT_ODB=$$($(1)_DIR)/place/1_pulled.odb \
	      $(OPENROAD) $(FLOW_DIR)/register_pull.tcl,\
	    cp $$($(1)_DIR)/place/1_global.odb $$($(1)_DIR)/place/1_pulled.odb) && \
	  IN_ODB=$$($(1)_DIR)/place/1_pulled.odb OUT_ODB=$$@ REPORT=$$($(1)_DIR)/scan_chains.rpt \
	    $(ODB_PY) $(FLOW_DIR)/scan_stitch.py)

# DETAILED PLACEMENT AND REPAIR
$(1)_place_INPUTS := $$($(1)_DIR)/place/2_scan.odb $(SDC_$(1)) $(MACRO_LIBS_$(1)) \
                     $(addprefix $(FLOW_DIR)/,setup.tcl repair.tcl place_detail.tcl strips.tcl layout_image.py)
$$($(1)_DIR)/place.odb: $$($(1)_DIR)/stamps/place
	$(call run,$(1),place,\
	  IN_ODB=$$($(1)_DIR)/place/2_scan.odb OUT_ODB=$$@ REPORT=$$($(1)_DIR)/place.rpt \
	    DEF=$$($(1)_DIR)/place/$(1).def $(OPENROAD) $(FLOW_DIR)/place_detail.tcl && \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd def=$$($(1)_DIR)/place/$(1).def \
	    -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_$(1)))' -rd image=$$($(1)_DIR)/place.png)

$(1)-synth: $$($(1)_DIR)/synth/$(1).v
$(1)-floorplan: $$($(1)_DIR)/floorplan.odb
$(1)-pdn: $$($(1)_DIR)/pdn.odb
$(1)-gplace: $$($(1)_DIR)/place/2_scan.odb
$(1)-place: $$($(1)_DIR)/place.odb
$(1)-check: $$($(1)_DIR)/place.odb
	@$(call level_env,$(1)) CHECK_ODB=$(or $(CHECK_ODB),$$<) $(ODB_PY) $(FLOW_DIR)/check_floorplan.py
clean-$(1):
	rm -rf $$($(1)_DIR)
.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gplace $(1)-place $(1)-check clean-$(1)

$(foreach stage,synth floorplan pdn gplace place,$(call stamp_rule,$(1),$(stage))
)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION ABSTRACT
# One session a corner, from an SDC without driving cells, so that each view has its own clock-to-output.
define abstract_rules
lb_port_abstract_INPUTS := $(BUILD)/lb_port/place.odb $(SDC_lb_port) $(FF_LIBS) \
                           $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/abstract.tcl
$(ABSTRACT)/lb_port.lef: $(BUILD)/lb_port/stamps/abstract
	$(call run,lb_port,abstract,\
	  mkdir -p $(ABSTRACT) && \
	  IN_ODB=$(BUILD)/lb_port/place.odb OUT_DIR=$(ABSTRACT) CORNER=ss CORNER_LIBS='$(SS_LIBS)' \
	    $(OPENROAD) $(FLOW_DIR)/abstract.tcl && \
	  IN_ODB=$(BUILD)/lb_port/place.odb OUT_DIR=$(ABSTRACT) CORNER=ff CORNER_LIBS='$(FF_LIBS)' \
	    $(OPENROAD) $(FLOW_DIR)/abstract.tcl && \
	  IN_ODB=$(BUILD)/lb_port/place.odb OUT_DIR=$(ABSTRACT) CORNER=tt CORNER_LIBS='$(TT_LIBS)' \
	    $(OPENROAD) $(FLOW_DIR)/abstract.tcl)
$(ABSTRACT)/lb_port_ss.lib $(ABSTRACT)/lb_port_ff.lib $(ABSTRACT)/lb_port_tt.lib: $(ABSTRACT)/lb_port.lef ;
$(call stamp_rule,lb_port,abstract)
endef
$(eval $(abstract_rules))
lb_port-abstract: $(ABSTRACT)/lb_port.lef
.PHONY: lb_port-abstract

# BOTH LEVELS
synth: lb_port-synth caryatid_lb-synth
floorplan: lb_port-floorplan caryatid_lb-floorplan
pdn: lb_port-pdn caryatid_lb-pdn
place: lb_port-place caryatid_lb-place
abstract: lb_port-abstract
check: lb_port-check caryatid_lb-check

# CI: the partition through global placement, held to the floorplan and scan targets.
ci-flow: $(BUILD)/lb_port/place/2_scan.odb
	@$(call level_env,lb_port) CHECK_ODB=$< $(ODB_PY) $(FLOW_DIR)/check_floorplan.py

# HAND-OFF
include flow/handoff.mk

include flow/backend.mk
include flow/backend_top.mk
$(ABSTRACT)/lb_port.lef: | $(TT_PACKED)

clean: $(addprefix clean-,$(LEVELS))
clean-flow:
	rm -rf $(BUILD)/flow/lib

FORCE:

# CHECKS OUTSIDE THE FLOW
include model/murphi/model.mk

SIGNOFF ?= signoff
# Each level's sign-off run (lb_port-signoff, caryatid_lb-signoff) applies the release bars, under which
# nothing may be open, on SIGNOFF_JOBS cores.
SIGNOFF_JOBS ?= 12
SIGNOFF_ARGS ?= --release -j $(SIGNOFF_JOBS)
CI_OUT  := $(BUILD)/ci
CI_ONLY ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-tests ci-bench ci-early
ci: ci-tests ci-bench ci-flow ci-early

ci-tests:
	$(PYTHON) -m pytest -q tests

ci-bench:
	$(SIGNOFF) run signoff/caryatid_lb.toml --only $(CI_ONLY) --out $(CI_OUT)/caryatid_lb
	$(SIGNOFF) run signoff/lb_port.toml --only lock,design,bench --out $(CI_OUT)/lb_port

# The partition is held on its placed database, the top on its synthesized netlist.
ci-early: lb_port-abstract caryatid_lb-synth
	$(SIGNOFF) run signoff/lb_port.toml --early $(BUILD)/lb_port/place.odb --out $(CI_OUT)/early_lb_port
	$(SIGNOFF) run signoff/caryatid_lb.toml --early $(BUILD)/caryatid_lb/synth/caryatid_lb.v -D port_views=$(ABSTRACT) \
	  --out $(CI_OUT)/early_caryatid_lb

# OWN SIMULATIONS
# Each takes a netlist or database per level; the defaults are the latest stage that the flow has built.
VERIFY_PORT ?= $(firstword $(wildcard $(BUILD)/lb_port/final/lb_port.odb $(BUILD)/lb_port/place.odb))
VERIFY_TOP  ?= $(firstword $(wildcard $(BUILD)/caryatid_lb/final/caryatid_lb.odb $(BUILD)/caryatid_lb/place.odb))

.PHONY: verify verify-scan verify-four-state verify-mode-switch verify-barrel verify-mutants
verify: verify-scan verify-four-state verify-mode-switch verify-barrel verify-mutants

verify-scan:
	$(PYTHON) verify/scan_shift.py --port $(VERIFY_PORT) --top $(VERIFY_TOP)

verify-four-state: synth
	$(PYTHON) verify/four_state.py

verify-mode-switch: synth
	$(PYTHON) verify/mode_switch.py --port $(VERIFY_PORT) $(if $(VERIFY_TOP),--top $(VERIFY_TOP))

# The retimed barrel against the frozen RTL's, at its ports (sby, k-induction)
verify-barrel:
	$(PYTHON) verify/barrel_retiming.py

# Surviving mutants against the unmutated RTL at the ports (sby); each job's control must fail
verify-mutants:
	$(PYTHON) verify/mutant_proofs.py --scratch $(BUILD)/verify/mutants
	$(PYTHON) verify/mutant_proofs.py --control --scratch $(BUILD)/verify/mutants

# OWN PHYSICAL CHECKS
# Each takes the newest database of each level, the final one once it exists; make -k runs them all.
.PHONY: checks checks-timing checks-clocks checks-vt checks-floorplan checks-window
checks: checks-timing checks-clocks checks-vt checks-floorplan checks-window

checks-timing:
	$(PYTHON) verify/flat_timing.py

checks-clocks:
	$(PYTHON) verify/clock_skew.py lb_port
	$(PYTHON) verify/clock_skew.py caryatid_lb

checks-vt:
	$(PYTHON) verify/vt_share.py

checks-window:
	$(PYTHON) verify/window_clock_timing.py

checks-floorplan:
	@$(call level_env,lb_port) CHECK_ODB= $(ODB_PY) $(FLOW_DIR)/check_floorplan.py
	@$(call level_env,caryatid_lb) CHECK_ODB= CHECK_ROUTED=1 $(ODB_PY) $(FLOW_DIR)/check_floorplan.py

# SIGN-OFF OF BOTH LEVELS
.PHONY: signoff
signoff:
	$(MAKE) lb_port-signoff THREADS=$(lb_port_THREADS)
	$(MAKE) caryatid_lb-signoff THREADS=$(caryatid_lb_THREADS)
	$(MAKE) -k verify checks
