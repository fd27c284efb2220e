TOP_DIR := $(BUILD)/caryatid_lb

cts_top_SETTINGS    := SS_LIBS FF_LIBS PLACE_DONT_USE TOP_SETUP_MARGIN_PS PORT_CLOCK_PIN CLOCK_PERIOD_PS CTS_CORE_CLOCK CTS_WIRE_LAYER \
                       SRAM_NAME $(filter TOP_CTS_% SRAM_CLOCK_%,$(.VARIABLES)) CORE_CLOCK_ROOT TOP_REPEATER_UM TOP_PORT_REPEATER_UM TOP_EARLY_REGISTERS TOP_EARLY_PS \
                       TOP_LEAF_TARGET_QUANTILE TOP_CLOCK_GROUPS TOP_SKEW_TARGET_PS \
                       TOP_PIN_BALANCE_PS TOP_DELAY_BUFFER_PS TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS \
                       TOP_HOLD_MARGIN_PS TOP_HOLD_BUFFER_PERCENT TOP_MACRO_LIBS_SS TOP_MACRO_LIBS_FF
groute_top_SETTINGS := SS_LIBS FF_LIBS PLACE_DONT_USE TOP_GROUTE_SETUP_MARGIN_PS CTS_WIRE_LAYER TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS \
                       TOP_ROUTE_LAYER_ADJUSTMENT TOP_ROUTE_M4_ADJUSTMENT TOP_ROUTE_FIRST_ITERATIONS TOP_ROUTE_CONGESTION_ITERATIONS TOP_MACRO_LIBS_SS TOP_MACRO_LIBS_FF \
                       SRAM_NAME TOP_CLOCK_GROUPS PORT_CLOCK_PIN CORE_CLOCK_ROOT CTS_CORE_CLOCK
groute_top_LEVEL_SETTINGS := REPAIR_SLEW_MARGIN_PCT REPAIR_MAX_WIRE_UM REPAIR_KEEP_BUFFERS
CLOCK_GROUP_SETTINGS := TOP_CLOCK_GROUPS PORT_CLOCK_PIN CORE_CLOCK_ROOT CTS_CORE_CLOCK SRAM_NAME
route_top_SETTINGS  := TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_ROUTE_ITERATIONS TOP_ROUTE_THREADS RCX_RULES $(CLOCK_GROUP_SETTINGS)
eco_top_SETTINGS    := SS_LIBS FF_LIBS PLACE_DONT_USE CTS_WIRE_LAYER TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS \
                       TOP_ROUTE_ITERATIONS TOP_ECO_THREADS TOP_ECO_SETUP_MARGIN_PS TOP_HOLD_MARGIN_PS TOP_READY_HOLD_MARGIN_PS RCX_RULES \
                       TOP_MACRO_LIBS_SS TOP_MACRO_LIBS_FF $(CLOCK_GROUP_SETTINGS)
eco_top_LEVEL_SETTINGS := REPAIR_SLEW_MARGIN_PCT REPAIR_MAX_WIRE_UM REPAIR_KEEP_BUFFERS
eco2_top_SETTINGS   := $(eco_top_SETTINGS)
eco2_top_LEVEL_SETTINGS := $(eco_top_LEVEL_SETTINGS)
eco_clock_top_SETTINGS := SS_LIBS FF_LIBS TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_ROUTE_ITERATIONS TOP_ECO_THREADS \
                          TOP_CLOCK_LEAF_SLEW_PS RCX_RULES TOP_MACRO_LIBS_SS TOP_MACRO_LIBS_FF $(CLOCK_GROUP_SETTINGS)
cts_top_LEVEL_SETTINGS := REPAIR_KEEP_BUFFERS
finish_top_SETTINGS := $(finish_SETTINGS) CELL_LEFS SRAM_NAME
TOP_FINAL := $(TOP_DIR)/final

top_image = $(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd def=$(1) \
  -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_caryatid_lb))' -rd image=$(2)

# An ECO round (eco_top.tcl). One that changes the database writes ROUTE_DIR/ECO_NAME_unrouted.odb, which eco_route.sh routes.
eco_round = rm -f $(TOP_DIR)/route/$(1)_unrouted.odb && \
	    openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit $(FLOW_DIR)/eco_top.tcl && \
	    if [ -f $(TOP_DIR)/route/$(1)_unrouted.odb ]; then $(FLOW_DIR)/eco_route.sh; fi

define backend_top_rules
# CLOCK TREE AND REPAIR AT SS AND FF
caryatid_lb_cts_top_INPUTS := $(TOP_DIR)/place.odb $(SDC_caryatid_lb) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) \
                              $(PORT_VIEWS)/clocks_ss.rpt $(PORT_VIEWS)/clocks_ff.rpt \
                              $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/cts_top.tcl $(FLOW_DIR)/path_classes_top.tcl \
                              $(FLOW_DIR)/strips.tcl $(FLOW_DIR)/layout_image.py $(FLOW_DIR)/clock_groups.tcl
$(TOP_DIR)/cts.odb: $(TOP_DIR)/stamps/cts_top | $(PACKED)
	$(call run,caryatid_lb,cts_top,\
	  mkdir -p $(TOP_DIR)/cts && \
	  IN_ODB=$(TOP_DIR)/place.odb OUT_ODB=$$@ REPORT=$(TOP_DIR)/cts.rpt DEF=$(TOP_DIR)/cts/caryatid_lb.def \
	    $(OPENROAD) $(FLOW_DIR)/cts_top.tcl && \
	  $(call top_image,$(TOP_DIR)/cts/caryatid_lb.def,$(TOP_DIR)/cts.png))

# GLOBAL ROUTE
caryatid_lb_groute_top_INPUTS := $(TOP_DIR)/cts.odb $(SDC_caryatid_lb) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) \
                                 $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/groute_top.tcl $(FLOW_DIR)/path_classes_top.tcl $(FLOW_DIR)/strips.tcl \
                                 $(FLOW_DIR)/clock_groups.tcl $(PORT_VIEWS)/clocks_ss.rpt $(PORT_VIEWS)/clocks_ff.rpt
$(TOP_DIR)/groute.odb: $(TOP_DIR)/stamps/groute_top | $(PACKED)
	$(call run,caryatid_lb,groute_top,\
	  mkdir -p $(TOP_DIR)/route && \
	  IN_ODB=$(TOP_DIR)/cts.odb OUT_ODB=$$@ REPORT=$(TOP_DIR)/groute.rpt ROUTE_DIR=$(TOP_DIR)/route \
	    $(OPENROAD) $(FLOW_DIR)/groute_top.tcl)

# DETAILED ROUTE
CLOCK_GROUP_INPUTS := $(FLOW_DIR)/clock_groups.tcl $(PORT_VIEWS)/clocks_ss.rpt $(PORT_VIEWS)/clocks_ff.rpt
caryatid_lb_route_top_INPUTS := $(TOP_DIR)/groute.odb $(SDC_caryatid_lb) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route_top.tcl $(CLOCK_GROUP_INPUTS)
$(TOP_DIR)/route.odb: $(TOP_DIR)/stamps/route_top | $(PACKED)
	$(call run,caryatid_lb,route_top,\
	  IN_ODB=$(TOP_DIR)/groute.odb OUT_ODB=$$@ REPORT=$(TOP_DIR)/route.rpt ROUTE_DIR=$(TOP_DIR)/route \
	    openroad -no_init -no_splash -threads $(TOP_ROUTE_THREADS) -exit $(FLOW_DIR)/route_top.tcl && \
	  $(call top_image,$(TOP_DIR)/route/caryatid_lb.def,$(TOP_DIR)/route.png))

# ECO ON THE ROUTED DATABASE
# Shorts, slew, setup and hold, with the route's extracted parasitics for the nets left alone.
ECO_SCRIPTS := $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/eco_top.tcl $(FLOW_DIR)/eco_common_top.tcl \
               $(FLOW_DIR)/eco_route_top.tcl $(FLOW_DIR)/eco_route.sh \
               $(FLOW_DIR)/path_classes_top.tcl $(FLOW_DIR)/strips.tcl $(CLOCK_GROUP_INPUTS)
caryatid_lb_eco_top_INPUTS := $(TOP_DIR)/route.odb $(SDC_caryatid_lb) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) $(ECO_SCRIPTS)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/stamps/eco_top | $(PACKED)
	$(call run,caryatid_lb,eco_top,\
	  export IN_ODB=$(TOP_DIR)/route.odb IN_SPEF=$(TOP_DIR)/route/caryatid_lb.spef IN_DRC=$(TOP_DIR)/route/drc.rpt \
	  ECO_NAME=eco OUT_ODB=$$@ REPORT=$(TOP_DIR)/eco.rpt ROUTE_DIR=$(TOP_DIR)/route && \
	    $(call eco_round,eco) && \
	  $(call top_image,$(TOP_DIR)/route/caryatid_lb_eco.def,$(TOP_DIR)/eco.png))

# SECOND ECO ROUND
# The same script on the first round's database and its own extraction: the first round's reroute
# moves slack that its repair, on estimated wires for the nets that it changed, could not see.
caryatid_lb_eco2_top_INPUTS := $(TOP_DIR)/eco.odb $(SDC_caryatid_lb) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) $(ECO_SCRIPTS)
$(TOP_DIR)/eco2.odb: $(TOP_DIR)/stamps/eco2_top | $(PACKED)
	$(call run,caryatid_lb,eco2_top,\
	  export IN_ODB=$(TOP_DIR)/eco.odb IN_SPEF=$(TOP_DIR)/route/caryatid_lb_eco.spef IN_DRC= \
	  ECO_NAME=eco2 OUT_ODB=$$@ REPORT=$(TOP_DIR)/eco2.rpt ROUTE_DIR=$(TOP_DIR)/route && \
	    $(call eco_round,eco2) && \
	  $(call top_image,$(TOP_DIR)/route/caryatid_lb_eco2.def,$(TOP_DIR)/eco2.png))

# CLOCK LEAVES
# A leaf net of the clock tree whose register clock pins read over TOP_CLOCK_LEAF_SLEW_PS at SS on the
# second round's extraction is split between its driver and a copy of it (R26: one leaf at 64.9 ps at
# TT against sign-off's 60 ps).
caryatid_lb_eco_clock_top_INPUTS := $(TOP_DIR)/eco2.odb $(SDC_caryatid_lb) $(TOP_MACRO_LIBS_SS) $(TOP_MACRO_LIBS_FF) \
                                    $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/eco_clock_top.tcl $(FLOW_DIR)/path_classes_top.tcl \
                                    $(CLOCK_GROUP_INPUTS)
$(TOP_DIR)/eco_clock.odb: $(TOP_DIR)/stamps/eco_clock_top | $(PACKED)
	$(call run,caryatid_lb,eco_clock_top,\
	  IN_ODB=$(TOP_DIR)/eco2.odb IN_SPEF=$(TOP_DIR)/route/caryatid_lb_eco2.spef \
	  OUT_ODB=$$@ REPORT=$(TOP_DIR)/eco_clock.rpt ROUTE_DIR=$(TOP_DIR)/route \
	    openroad -no_init -no_splash -threads $(TOP_ECO_THREADS) -exit $(FLOW_DIR)/eco_clock_top.tcl && \
	  $(call top_image,$(TOP_DIR)/route/caryatid_lb_eco_clock.def,$(TOP_DIR)/eco_clock.png))

# FILL, FINAL DATABASE, NETLIST, PARASITICS AND GDS, written together by one rule
# The partitions' GDS is merged in. The SRAM model has no layout, so its cell stays empty.
caryatid_lb_finish_top_INPUTS := $(TOP_DIR)/eco_clock.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/finish.tcl $(FINAL_DIR)/lb_port.gds
$(TOP_FINAL)/caryatid_lb.gds $(TOP_FINAL)/caryatid_lb.odb $(TOP_FINAL)/caryatid_lb.v $(TOP_FINAL)/caryatid_lb.spef &: $(TOP_DIR)/stamps/finish_top | $(PACKED)
	$(call run,caryatid_lb,finish_top,\
	  mkdir -p $(TOP_FINAL) && \
	  IN_ODB=$(TOP_DIR)/eco_clock.odb FINAL_DIR=$(TOP_FINAL) REPORT=$(TOP_DIR)/finish.rpt \
	    $(OPENROAD) $(FLOW_DIR)/finish.tcl && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(TOP_FINAL)/caryatid_lb.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS_caryatid_lb) \
	    --reference-dir $(TOP_FINAL) && \
	  GDS_ALLOW_EMPTY='$(SRAM_NAME)' $(KLAYOUT) -zz -rd design_name=caryatid_lb -rd in_def=$(TOP_FINAL)/caryatid_lb.def \
	    -rd in_files='$(STREAM_GDS) $(FINAL_DIR)/lb_port.gds' -rd out_file=$(TOP_FINAL)/caryatid_lb.gds -rd tech_file=$(TOP_FINAL)/caryatid_lb.lyt \
	    -rd layer_map= -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py && \
	  $(call top_image,$(TOP_FINAL)/caryatid_lb.def,$(TOP_DIR)/final.png))

$(foreach stage,cts_top groute_top route_top eco_top eco2_top eco_clock_top finish_top,$(call stamp_rule,caryatid_lb,$(stage))
)
endef
$(eval $(backend_top_rules))

caryatid_lb-cts: $(TOP_DIR)/cts.odb
caryatid_lb-groute: $(TOP_DIR)/groute.odb
caryatid_lb-route: $(TOP_DIR)/route.odb
caryatid_lb-eco: $(TOP_DIR)/eco.odb
caryatid_lb-eco2: $(TOP_DIR)/eco2.odb
caryatid_lb-eco-clock: $(TOP_DIR)/eco_clock.odb
caryatid_lb-finish: $(TOP_FINAL)/caryatid_lb.gds

# SIGN-OFF
caryatid_lb-signoff: $(TOP_FINAL)/caryatid_lb.gds lb_port-views
	$(SIGNOFF) run signoff/caryatid_lb.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/caryatid_lb

.PHONY: caryatid_lb-cts caryatid_lb-groute caryatid_lb-route caryatid_lb-eco caryatid_lb-eco2 caryatid_lb-eco-clock caryatid_lb-finish caryatid_lb-signoff
