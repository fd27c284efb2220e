# HAND-OFF
# Each input folder can be pointed at a copy, so that the views can be built while the flow runs on.
HANDOFF            ?= $(BUILD)/handoff
HANDOFF_PORT_FINAL ?= $(BUILD)/lb_port/final
HANDOFF_PORT_VIEWS ?= $(BUILD)/lb_port/views
HANDOFF_TOP_FINAL  ?= $(BUILD)/caryatid_lb/final
HANDOFF_MODES      := full park shift
HANDOFF_CORNERS    := ss ff tt
HANDOFF_PACKED     := $(filter $(LIB_CACHE)/%,$(SS_LIBS) $(FF_LIBS) $(TT_LIBS))

STA            ?= sta -no_init -no_splash -threads $(THREADS) -exit
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

HANDOFF_FINAL_lb_port     := $(HANDOFF_PORT_FINAL)
HANDOFF_FINAL_caryatid_lb := $(HANDOFF_TOP_FINAL)
HANDOFF_CELLS_caryatid_lb := lb_port $(SRAM_NAME)
HANDOFF_LEFS_caryatid_lb  := $(SRAM_LEF) $(HANDOFF_PORT_VIEWS)/lb_port.lef
handoff_libs = $(if $(filter ss,$(1)),$(SS_LIBS),$(if $(filter ff,$(1)),$(FF_LIBS),$(TT_LIBS)))

# Each step logs under the hand-off folder and shows the log's tail when it fails.
define handoff_run
	@mkdir -p $(HANDOFF)/logs $(2)
	@echo "handoff $(1)"
	@( set -e; $(3) ) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -25 $(HANDOFF)/logs/$(1).log; exit 1; }
endef

# TIMING MODELS
# The partition's models come from its views stage. The top's are written and measured one session a
# mode, corner and step, and mended by view_arcs.py as the partition's are: check arcs as tables over the
# data slew with the derates in them, and each output's latest change (earliest at FF).
HANDOFF_CHANGE_ss := latest
HANDOFF_CHANGE_ff := earliest
HANDOFF_CHANGE_tt := latest
handoff_top_view = IN_ODB=$(HANDOFF_TOP_FINAL)/caryatid_lb.odb SPEF=$(HANDOFF_TOP_FINAL)/caryatid_lb.spef LEVEL=caryatid_lb \
	  MODE=$(word 1,$(subst _, ,$(1))) CORNER=$(word 2,$(subst _, ,$(1))) \
	  MODE_SDC=constraints/caryatid_lb.$(word 1,$(subst _, ,$(1))).sdc \
	  CORNER_LIBS='$(call handoff_libs,$(word 2,$(subst _, ,$(1))))' \
	  MACRO_LIBS='$(SRAM_LIB) $(HANDOFF_PORT_VIEWS)/lb_port_$(1).lib'

$(HANDOFF)/lib/lb_port_%.lib: $(HANDOFF_PORT_VIEWS)/lb_port_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lib/caryatid_lb_%.lib: $(HANDOFF_TOP_FINAL)/caryatid_lb.odb $(HANDOFF_TOP_FINAL)/caryatid_lb.spef \
                                  $(HANDOFF_PORT_VIEWS)/lb_port_%.lib $(SRAM_LIB) $(wildcard constraints/caryatid_lb.*.sdc) \
                                  $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/handoff_views.tcl $(FLOW_DIR)/view_arcs.tcl \
                                  $(FLOW_DIR)/view_arcs.py | $(HANDOFF_PACKED)
	$(call handoff_run,lib_caryatid_lb_$*,$(@D) $(HANDOFF)/arcs,\
	  $(call handoff_top_view,$*) OUT_DIR=$(HANDOFF)/arcs $(OPENROAD) $(FLOW_DIR)/handoff_views.tcl && \
	  $(call handoff_top_view,$*) HANDOFF_STEP=arcs ARCS=$(HANDOFF)/arcs/caryatid_lb_$*.arcs \
	    $(OPENROAD) $(FLOW_DIR)/handoff_views.tcl && \
	  $(PYTHON) $(FLOW_DIR)/view_arcs.py $(HANDOFF)/arcs/caryatid_lb_$*.lib $(HANDOFF)/arcs/caryatid_lb_$*.arcs \
	    $(HANDOFF_CHANGE_$(word 2,$(subst _, ,$*))) && \
	  mv $(HANDOFF)/arcs/caryatid_lb_$*.lib $@)

# ABSTRACTS
$(HANDOFF)/lef/lb_port.lef: $(HANDOFF_PORT_VIEWS)/lb_port.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lef/caryatid_lb.lef: $(HANDOFF_TOP_FINAL)/caryatid_lb.odb $(FLOW_DIR)/handoff_lef.tcl
	$(call handoff_run,lef_caryatid_lb,$(@D),\
	  IN_ODB=$< OUT_LEF=$@ $(OPENROAD) $(FLOW_DIR)/handoff_lef.tcl)

# GDS, NETLIST, PARASITICS AND CONSTRAINTS OF EACH LEVEL
# ASAP7 has one extraction rule set, so the one SPEF serves every corner.
define handoff_level_rules
$(HANDOFF)/gds/$(1).gds: $(HANDOFF_FINAL_$(1))/$(1).gds $(FLOW_DIR)/handoff_gds.py
	$(call handoff_run,gds_$(1),$$(@D),\
	  cp $$< $$@ && $(KLAYOUT_PYTHON) $(FLOW_DIR)/handoff_gds.py $$@ --top $(1) --cells $(HANDOFF_CELLS_$(1)))

$(HANDOFF)/netlist/$(1).v: $(HANDOFF_FINAL_$(1))/$(1).v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/spef/$(1).spef: $(HANDOFF_FINAL_$(1))/$(1).spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Plain SDC for the netlist, and boundary SDC for the timing model at each corner
$(HANDOFF)/sdc/$(1)_%.sdc: $(HANDOFF_FINAL_$(1))/$(1).v $(HANDOFF_FINAL_$(1))/$(1).spef $(HANDOFF_LEFS_$(1)) \
                           $(wildcard constraints/$(1).*.sdc) $(FLOW_DIR)/handoff_sdc.tcl \
                           $(if $(filter caryatid_lb,$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PORT_VIEWS)/lb_port_%_$(corner).lib)) \
                           | $(HANDOFF_PACKED)
	$(call handoff_run,sdc_$(1)_$$*,$$(@D),\
	  NETLIST=$(HANDOFF_FINAL_$(1))/$(1).v SPEF=$(HANDOFF_FINAL_$(1))/$(1).spef LEVEL=$(1) MODE=$$* \
	  MODEL_DERATED=$(if $(filter caryatid_lb,$(1)),1,0) \
	  MODE_SDC=constraints/$(1).$$*.sdc OUT_DIR=$$(@D) MACRO_LEFS='$(HANDOFF_LEFS_$(1))' \
	  $(foreach corner,$(HANDOFF_CORNERS),LIBS_$(corner)='$(call handoff_libs,$(corner)) \
	    $(if $(filter caryatid_lb,$(1)),$(SRAM_LIB) $(HANDOFF_PORT_VIEWS)/lb_port_$$*_$(corner).lib)') \
	    $(OPENROAD) $(FLOW_DIR)/handoff_sdc.tcl && \
	  ! grep -En '^\s*source\b|/opt/signoff' $$@)
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(1)_%_$(corner)_boundary.sdc): $(HANDOFF)/sdc/$(1)_%.sdc ;
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

HANDOFF_VIEWS := $(foreach level,$(LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef \
                   $(HANDOFF)/netlist/$(level).v $(HANDOFF)/spef/$(level).spef \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc \
                     $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(mode)_$(corner).lib \
                       $(HANDOFF)/sdc/$(level)_$(mode)_$(corner)_boundary.sdc)))

# READ-BACK
# The views are read as the SoC team would: GDS in KLayout, LEF in OpenROAD, each timing model with its
# boundary SDC around a wrapper in OpenSTA, and each plain SDC with the netlist, SPEF and models.
handoff_read_sta = LIBS='$(2)' NETLIST=$(strip $(3)) TOP=$(strip $(4)) SPEF=$(strip $(5)) SDC=$(strip $(6)) \
                   CLOCKS=$(strip $(7)) FULL_PATHS='$(8)' $(STA) $(FLOW_DIR)/handoff_read_sta.tcl >> $(1)
HANDOFF_PATHS_lb_port     := cam_valid win_valid bank_req[0]
HANDOFF_PATHS_caryatid_lb := cam0_valid win0_valid

$(HANDOFF)/READBACK.txt: $(HANDOFF_VIEWS) $(addprefix $(FLOW_DIR)/,handoff_gds.py handoff_read_lef.tcl \
                                                   handoff_wrapper.py handoff_read_sta.tcl)
	$(call handoff_run,readback,$(HANDOFF)/readback,\
	  echo "# GDS IN KLAYOUT" > $@.part && \
	  $(foreach level,$(LEVELS),$(KLAYOUT_PYTHON) $(FLOW_DIR)/handoff_gds.py $(HANDOFF)/gds/$(level).gds --top $(level) \
	    --cells $(HANDOFF_CELLS_$(level)) --lef $(HANDOFF)/lef/$(level).lef --tech $(KLAYOUT_TECH) >> $@.part &&) \
	  printf '\n# LEF IN OPENROAD\n' >> $@.part && \
	  LEFS='$(foreach level,$(LEVELS),$(HANDOFF)/lef/$(level).lef)' \
	    $(OPENROAD) $(FLOW_DIR)/handoff_read_lef.tcl >> $@.part && \
	  printf '\n# TIMING MODELS WITH BOUNDARY SDC IN OPENSTA\n' >> $@.part && \
	  $(foreach level,$(LEVELS),\
	    $(PYTHON) $(FLOW_DIR)/handoff_wrapper.py $(HANDOFF)/netlist/$(level).v $(level) \
	      $(HANDOFF)/readback/$(level)_wrapper.v && \
	    $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	      $(call handoff_read_sta,$@.part,$(call handoff_libs,$(corner)) $(HANDOFF)/lib/$(level)_$(mode)_$(corner).lib,\
	        $(HANDOFF)/readback/$(level)_wrapper.v,$(level)_wrapper,,$(HANDOFF)/sdc/$(level)_$(mode)_$(corner)_boundary.sdc,\
	        $(if $(filter ss,$(corner)),1,0),$(if $(filter ss,$(corner)),$(HANDOFF_PATHS_$(level)))) &&))) \
	  printf '\n# PLAIN SDC WITH THE NETLIST IN OPENSTA\n' >> $@.part && \
	  $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	    $(call handoff_read_sta,$@.part,$(SS_LIBS) $(if $(filter caryatid_lb,$(level)),$(SRAM_LIB) $(HANDOFF)/lib/lb_port_$(mode)_ss.lib),\
	      $(HANDOFF)/netlist/$(level).v,$(level),$(HANDOFF)/spef/$(level).spef,$(HANDOFF)/sdc/$(level)_$(mode).sdc,0,) &&)) \
	  ! grep -n '\.sdc line' $@.part && \
	  mv $@.part $@)

# MODELS AGAINST NETLISTS
# Each level's models with their boundary SDC, and its netlist with the plain SDC and SPEF, one corner a
# session, give the worst slack of every port group. The step fails where a group misses through a model
# while the netlist meets it, or where the model reads more than the tolerance above the netlist.
HANDOFF_COMPARE_MODES      ?= $(HANDOFF_MODES)
HANDOFF_COMPARE_CORNERS    ?= ss ff
HANDOFF_MODEL_TOLERANCE_PS ?= 1
# The specification times setup at SS alone, and the FF models carry each output's earliest change, so
# setup at FF is tabulated and not judged. The SS models carry each output's latest change, since OpenSTA
# keeps one arc between two pins, so output hold is judged at FF alone. The asynchronous inputs are
# bounded by set_max_delay to the first stages of their synchronizers, which a model can't carry, so only
# the netlist times them.
HANDOFF_UNJUDGED     ?= setup:ff hold:ss:outputs
HANDOFF_NETLIST_ONLY ?= caryatid_lb:core_clk_sel caryatid_lb:rst_core_n caryatid_lb:rst_pix<i>_n lb_port:rst_pix_n
HANDOFF_COMPARED := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_COMPARE_MODES),\
                      $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(level)_$(mode)_$(corner))))
handoff_ports = LIBS='$(2)' NETLIST=$(strip $(3)) TOP=$(strip $(4)) SPEF='$(strip $(5))' SDC=$(strip $(6)) OUT=$(strip $(1)) \
                $(STA) $(FLOW_DIR)/handoff_ports.tcl
handoff_netlist_libs = $(call handoff_libs,$(2)) \
                       $(if $(filter caryatid_lb,$(1)),$(SRAM_LIB) $(HANDOFF)/lib/lb_port_$(3)_$(2).lib)

$(HANDOFF)/PORTS.txt: $(foreach level,$(LEVELS),$(HANDOFF)/netlist/$(level).v $(HANDOFF)/spef/$(level).spef \
                        $(foreach mode,$(HANDOFF_COMPARE_MODES),$(HANDOFF)/sdc/$(level)_$(mode).sdc \
                          $(foreach corner,$(HANDOFF_COMPARE_CORNERS),$(HANDOFF)/lib/$(level)_$(mode)_$(corner).lib \
                            $(HANDOFF)/lib/lb_port_$(mode)_$(corner).lib $(HANDOFF)/sdc/$(level)_$(mode)_$(corner)_boundary.sdc))) \
                      $(addprefix $(FLOW_DIR)/,handoff_wrapper.py handoff_ports.tcl handoff_ports.py)
	$(call handoff_run,ports,$(HANDOFF)/ports,\
	  rm -f $(HANDOFF)/ports/*.txt && \
	  $(foreach level,$(LEVELS),\
	    $(PYTHON) $(FLOW_DIR)/handoff_wrapper.py $(HANDOFF)/netlist/$(level).v $(level) $(HANDOFF)/ports/$(level)_wrapper.v && \
	    $(foreach mode,$(HANDOFF_COMPARE_MODES),$(foreach corner,$(HANDOFF_COMPARE_CORNERS),\
	      $(call handoff_ports,$(HANDOFF)/ports/$(level)_$(mode)_$(corner)_model.txt,\
	        $(call handoff_libs,$(corner)) $(HANDOFF)/lib/$(level)_$(mode)_$(corner).lib,\
	        $(HANDOFF)/ports/$(level)_wrapper.v,$(level)_wrapper,,$(HANDOFF)/sdc/$(level)_$(mode)_$(corner)_boundary.sdc) && \
	      $(call handoff_ports,$(HANDOFF)/ports/$(level)_$(mode)_$(corner)_netlist.txt,\
	        $(call handoff_netlist_libs,$(level),$(corner),$(mode)),\
	        $(HANDOFF)/netlist/$(level).v,$(level),$(HANDOFF)/spef/$(level).spef,$(HANDOFF)/sdc/$(level)_$(mode).sdc) &&))) \
	  $(PYTHON) $(FLOW_DIR)/handoff_ports.py --tolerance $(HANDOFF_MODEL_TOLERANCE_PS) --table $(HANDOFF)/ports/table.txt \
	    $(foreach item,$(HANDOFF_UNJUDGED),--unjudged '$(item)') $(foreach item,$(HANDOFF_NETLIST_ONLY),--netlist-only '$(item)') \
	    $(HANDOFF)/ports $(HANDOFF_COMPARED) && \
	  cp $(HANDOFF)/ports/table.txt $@)

# MANIFEST
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_VIEWS) $(HANDOFF)/READBACK.txt $(HANDOFF)/PORTS.txt $(FLOW_DIR)/handoff_manifest.py
	$(PYTHON) $(FLOW_DIR)/handoff_manifest.py $(HANDOFF) > $@.part
	mv $@.part $@

handoff: $(HANDOFF)/MANIFEST.txt

# A session on the top takes about 3 GB, so the views are built one after another even under make -j.
.NOTPARALLEL: $(HANDOFF)/READBACK.txt $(HANDOFF)/PORTS.txt $(HANDOFF)/MANIFEST.txt
