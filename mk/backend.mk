# Clock tree, routing, finishing and hand-off views

VIEWS_DIR := $(RUN_DIR)/views
VIEW_CORNERS := slow fast typical

.PHONY: cts route eco finish views
cts:    $(RUN_DIR)/5_cts.odb
route:  $(RUN_DIR)/5_route.odb
eco:    $(RUN_DIR)/5_eco.odb
finish: $(RUN_DIR)/6_final.odb
views:  $(VIEWS_DIR)/$(LEVEL).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LEVEL)_$(corner).lib)

# Stage signatures
$(RUN_DIR)/cts.sig: $(RUN_DIR)/4_place.odb flow/cts.tcl flow/repair.tcl $(wildcard flow/$(LEVEL)/cts*.tcl) $(COMMON) \
    $(SDC_FUNC) $(BLOCK_VIEWS) FORCE
	$(call signature,$(LEVEL) $(REVISION),/opt/signoff/sdc.tcl)

$(RUN_DIR)/route.sig: $(RUN_DIR)/5_cts.odb flow/route.tcl flow/repair.tcl $(wildcard flow/$(LEVEL)/route.tcl) $(COMMON) \
    $(SDC_FUNC) $(BLOCK_VIEWS) FORCE
	$(call signature,$(LEVEL) $(REVISION),/opt/signoff/sdc.tcl)

$(RUN_DIR)/eco.sig: $(RUN_DIR)/5_route.odb flow/eco.tcl $(wildcard flow/$(LEVEL)/eco.tcl) $(COMMON) $(SDC_FUNC) $(BLOCK_VIEWS) FORCE
	$(call signature,$(LEVEL) $(REVISION),/opt/signoff/sdc.tcl)

# Both levels finish from their post-route repair; FINISH_DB=5_route
# finishes without it.
FINISH_FROM := $(or $(FINISH_DB),5_eco)
export FINISH_FROM

# The top's layout takes in the partition's, which sits beside its views.
BLOCK_GDS := $(if $(filter llc_bank,$(LEVEL)),\
  $(wildcard $(dir $(or $(HARD_BLOCK_VIEWS),build/llc_way_group/$(REVISION)/views))6_final.gds))

$(RUN_DIR)/finish.sig: $(RUN_DIR)/$(FINISH_FROM).odb flow/finish.tcl flow/picture.py $(COMMON) $(SDC_FUNC) \
    $(BLOCK_GDS) FORCE
	$(call signature,$(LEVEL) $(REVISION),/opt/signoff/sdc.tcl $(FLOW_HOME)/util/def2stream.py)

$(RUN_DIR)/views.sig: $(RUN_DIR)/6_final.odb flow/views.tcl $(COMMON) $(SDC_FUNC) FORCE
	$(call signature,$(LEVEL) $(REVISION),/opt/signoff/sdc.tcl $(RUN_DIR)/6_final.spef)

# Stages
$(RUN_DIR)/5_cts.odb: $(RUN_DIR)/cts.sig | $(LIBS)
	$(call openroad_stage,cts)

$(RUN_DIR)/5_route.odb: $(RUN_DIR)/route.sig | $(LIBS)
	$(call openroad_stage,route)

$(RUN_DIR)/5_eco.odb: $(RUN_DIR)/eco.sig | $(LIBS)
	$(call openroad_stage,eco)

$(RUN_DIR)/6_final.odb: $(RUN_DIR)/finish.sig | $(LIBS)
	$(call openroad_stage,finish)

# One session for each corner, since a session with several corners gives
# every view the slow corner's clock-to-output. The slow session also writes
# the abstract.
$(VIEWS_DIR)/$(LEVEL)_%.lib: $(RUN_DIR)/views.sig | $(LIBS)
	@mkdir -p $(RUN_DIR)/reports $(RUN_DIR)/logs $(VIEWS_DIR)
	@echo "views $*: $(LEVEL) $(REVISION), log in $(RUN_DIR)/logs/views_$*.log"
	@(time VIEW_CORNER=$* $(OPENROAD) flow/views.tcl) > $(RUN_DIR)/logs/views_$*.log 2>&1 || \
	  { grep -E "^(\[ERROR|Error)" $(RUN_DIR)/logs/views_$*.log; exit 1; }
	@tail -3 $(RUN_DIR)/logs/views_$*.log

$(VIEWS_DIR)/$(LEVEL).lef: $(VIEWS_DIR)/$(LEVEL)_slow.lib
	@test -s $@ || { echo "$@ was not written by the slow session"; exit 1; }
