PORT_DIR  := $(BUILD)/lb_port
ROUTE_DIR := $(PORT_DIR)/route
FINAL_DIR := $(PORT_DIR)/final
VIEWS_DIR := $(PORT_DIR)/views

cts_SETTINGS    := SS_LIBS FF_LIBS PLACE_DONT_USE SETUP_MARGIN_PS CLOCK_PERIOD_PS CTS_CLOCK_PORTS CTS_CORE_CLOCK \
                   CTS_CLOCK_GATE WINDOW_CLOCK_CELL CTS_BUFFERS CTS_ROOT_BUFFER CTS_WIRE_LAYER CTS_CLUSTER_SIZE \
                   CTS_CLUSTER_DIAMETER CTS_HOLD_MARGIN_PS SIGNAL_LAYERS CLOCK_LAYERS
route_SETTINGS  := SS_LIBS FF_LIBS PLACE_DONT_USE SETUP_MARGIN_PS CTS_WIRE_LAYER CTS_HOLD_MARGIN_PS \
                   SIGNAL_LAYERS CLOCK_LAYERS ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTE_MIN_SETUP_PS RCX_RULES
finish_SETTINGS := SS_LIBS FILL_CELLS TAP_CELL STREAM_GDS KLAYOUT_TECH RCX_RULES
views_SETTINGS  := SS_LIBS FF_LIBS TT_LIBS VIEW_CLOCK_SLEW_PS_ss VIEW_CLOCK_SLEW_PS_ff VIEW_CLOCK_SLEW_PS_tt \
                   VIEW_DATA_SLEWS_PS CTS_CLOCK_PORTS
VIEW_LIBS_ss    := $(SS_LIBS)
VIEW_LIBS_ff    := $(FF_LIBS)
VIEW_LIBS_tt    := $(TT_LIBS)
VIEW_MODES      := flow full park shift
# Output arcs at the earliest change in the fast view, where hold binds, and at the latest elsewhere
VIEW_CHANGE_ss  := latest
VIEW_CHANGE_ff  := earliest
VIEW_CHANGE_tt  := latest
VIEW_JOBS       := $(foreach corner,ss ff tt,$(foreach mode,$(VIEW_MODES),$(foreach step,arcs model,$(step):$(mode):$(corner))))
view_name        = lb_port_$(if $(filter flow,$(1)),,$(1)_)$(2)

# TYPICAL LIBERTY
TT_PACKED := $(filter $(LIB_CACHE)/%,$(TT_LIBS))
$(TT_PACKED): $(LIB_CACHE)/%.lib:
	@mkdir -p $(@D)
	gunzip -c $(PLATFORM_LIB)/$*.lib.gz > $@

define backend_rules
# CLOCK TREE AND REPAIR AT SS AND FF
lb_port_cts_INPUTS := $(PORT_DIR)/place.odb $(SDC_lb_port) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/cts.tcl
$(PORT_DIR)/cts.odb: $(PORT_DIR)/stamps/cts | $(PACKED)
	$(call run,lb_port,cts,\
	  IN_ODB=$(PORT_DIR)/place.odb OUT_ODB=$$@ REPORT=$(PORT_DIR)/cts.rpt \
	    $(OPENROAD) $(FLOW_DIR)/cts.tcl)

# GLOBAL AND DETAILED ROUTE
lb_port_route_INPUTS := $(PORT_DIR)/cts.odb $(SDC_lb_port) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/route.tcl \
                        $(FLOW_DIR)/layout_image.py
$(PORT_DIR)/route.odb: $(PORT_DIR)/stamps/route | $(PACKED)
	$(call run,lb_port,route,\
	  mkdir -p $(ROUTE_DIR) && \
	  IN_ODB=$(PORT_DIR)/cts.odb OUT_ODB=$$@ ROUTE_DIR=$(ROUTE_DIR) REPORT=$(PORT_DIR)/route.rpt \
	    $(OPENROAD) $(FLOW_DIR)/route.tcl && \
	  $(KLAYOUT) -zz -r $(FLOW_DIR)/layout_image.py -rd def=$(ROUTE_DIR)/lb_port.def \
	    -rd lefs='$(abspath $(TECH_LEF) $(CELL_LEFS))' -rd image=$(PORT_DIR)/route.png)

# FILL, FINAL DATABASE, NETLIST, PARASITICS AND GDS, written together by one rule
# KLayout finds the LEFs of its technology file relative to the DEF, so the file is written beside it.
lb_port_finish_INPUTS := $(PORT_DIR)/route.odb $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/finish.tcl
$(FINAL_DIR)/lb_port.gds $(FINAL_DIR)/lb_port.odb $(FINAL_DIR)/lb_port.v $(FINAL_DIR)/lb_port.spef &: $(PORT_DIR)/stamps/finish | $(PACKED)
	$(call run,lb_port,finish,\
	  mkdir -p $(FINAL_DIR) && \
	  IN_ODB=$(PORT_DIR)/route.odb FINAL_DIR=$(FINAL_DIR) REPORT=$(PORT_DIR)/finish.rpt \
	    $(OPENROAD) $(FLOW_DIR)/finish.tcl && \
	  $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	    --output $(FINAL_DIR)/lb_port.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(FINAL_DIR) && \
	  $(KLAYOUT) -zz -rd design_name=lb_port -rd in_def=$(FINAL_DIR)/lb_port.def \
	    -rd in_files='$(STREAM_GDS)' -rd out_file=$(FINAL_DIR)/lb_port.gds -rd tech_file=$(FINAL_DIR)/lb_port.lyt \
	    -rd layer_map= -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py)

# TIMING VIEWS AND ABSTRACT
# One session a corner, so that each view has its own clock-to-output. The flow view, from the flow SDC,
# serves the top's flow; one view for each sign-off mode holds test_mode and scan_en as the mode does.
# Each view's arcs are measured in a session of their own and mended into it by view_arcs.py
# (derated setup and hold tables over the data slew; clock-to-output arcs as measured).
lb_port_views_INPUTS := $(FINAL_DIR)/lb_port.gds $(SDC_lb_port) $(foreach mode,full park shift,constraints/lb_port.$(mode).sdc) \
                        constraints/lb_port.common.sdc constraints/lb_port.scan.sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/views.tcl \
                        $(FLOW_DIR)/views.sh $(FLOW_DIR)/view_arcs.tcl $(FLOW_DIR)/view_arcs.py
$(VIEWS_DIR)/lb_port.lef: $(PORT_DIR)/stamps/views | $(PACKED) $(TT_PACKED)
	$(call run,lb_port,views,\
	  mkdir -p $(VIEWS_DIR) && rm -f $(VIEWS_DIR)/*.lib $(VIEWS_DIR)/*.arcs && \
	  export IN_ODB=$(FINAL_DIR)/lb_port.odb SPEF=$(FINAL_DIR)/lb_port.spef VIEWS_DIR=$(VIEWS_DIR) \
	    LOG_DIR=$(PORT_DIR)/logs VIEW_LIBS_ss='$(VIEW_LIBS_ss)' VIEW_LIBS_ff='$(VIEW_LIBS_ff)' VIEW_LIBS_tt='$(VIEW_LIBS_tt)' && \
	  echo $(VIEW_JOBS) | tr ' ' '\n' | tr ':' ' ' | xargs -P $(THREADS) -L 1 $(FLOW_DIR)/views.sh && \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff tt,\
	    $(PYTHON) $(FLOW_DIR)/view_arcs.py $(VIEWS_DIR)/$(call view_name,$(mode),$(corner)).lib \
	      $(VIEWS_DIR)/$(call view_name,$(mode),$(corner)).arcs $(VIEW_CHANGE_$(corner)) &&)) true)
$(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff tt,$(VIEWS_DIR)/$(call view_name,$(mode),$(corner)).lib)) \
  $(VIEWS_DIR)/clocks_ss.rpt $(VIEWS_DIR)/clocks_ff.rpt $(VIEWS_DIR)/clocks_tt.rpt: $(VIEWS_DIR)/lb_port.lef ;

$(foreach stage,cts route finish views,$(call stamp_rule,lb_port,$(stage))
)
endef
$(eval $(backend_rules))

lb_port-cts: $(PORT_DIR)/cts.odb
lb_port-route: $(PORT_DIR)/route.odb
lb_port-finish: $(FINAL_DIR)/lb_port.gds
lb_port-views: $(VIEWS_DIR)/lb_port.lef

# SIGN-OFF
lb_port-signoff: $(FINAL_DIR)/lb_port.gds
	$(SIGNOFF) run signoff/lb_port.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lb_port

.PHONY: lb_port-cts lb_port-route lb_port-finish lb_port-views lb_port-signoff
