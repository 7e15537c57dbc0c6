KLAYOUT ?= klayout

# one session each: the Liberty view of a corner (model_CORNER), its copy with the earliest output arcs
# (early_CORNER), or the timing of a mode at a corner
SESSIONS := $(foreach corner,slow typical fast,model_$(corner) early_$(corner)) \
    $(foreach mode,func sleep shift,$(foreach corner,slow fast,$(mode)_$(corner)))

.PHONY: cts groute droute route eco finish gds handoff
.SECONDARY: $(SESSIONS:%=$(BUILD)/session_%.stamp)

cts: $(BUILD)/4_cts.odb
groute: $(BUILD)/5_1_groute.odb
droute route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb
finish: $(BUILD)/final.odb
gds: $(BUILD)/final.gds $(BUILD)/final.odb
handoff: $(SESSIONS:%=$(BUILD)/session_%.done) $(BUILD)/views/rockwood.gds $(BUILD)/views/rockwood.upf

$(BUILD)/4_cts.stamp: flow/cts.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/3_place.odb FORCE
	$(stamp)
$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(call run_openroad,cts)

$(BUILD)/5_1_groute.stamp: flow/groute.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/4_cts.odb FORCE
	$(stamp)
$(BUILD)/5_1_groute.odb: $(BUILD)/5_1_groute.stamp
	$(call run_openroad,groute)

$(BUILD)/5_2_route.stamp: flow/droute.tcl $(FLOW_TCL) $(BUILD)/5_1_groute.odb FORCE
	$(stamp)
$(BUILD)/5_2_route.odb: $(BUILD)/5_2_route.stamp
	$(call run_openroad,droute)

$(BUILD)/5_2_route.spef.stamp: flow/extract.tcl $(FLOW_TCL) $(BUILD)/5_2_route.odb FORCE
	$(stamp)
$(BUILD)/5_2_route.spef: $(BUILD)/5_2_route.spef.stamp
	$(call run_openroad,extract)

$(BUILD)/5_3_eco.stamp: flow/eco.tcl flow/eco_route.tcl flow/eco_check.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/5_3_vt.odb $(BUILD)/5_2_route.spef FORCE
	$(stamp)
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco.stamp
	$(call run_openroad,eco)

# ECO=1, the default, takes the targeted ECO (flow/eco.tcl) on the Vt-swapped database: a buffer beside each
# register clock pin over its slew limit, splits of data nets over the slew limit, hold repair, and a route of
# only the nets that these touch, every other net held as fixed metal, in rounds until the router's own check
# finds no corner marker against the held metal (the stage stops with an error after six). On the seventh
# closure run it routed 6 nets in one round with no marker. ECO=vt takes only the metal-free ECO (slew
# misses' drivers to SLVT, no new route), and ECO=0 finishes the routed database as the router left it;
# sign-off then judges their misses.
ECO ?= 1
FINISH_FROM := $(if $(filter 0,$(ECO)),5_2_route,$(if $(filter vt,$(ECO)),5_3_vt,5_3_eco))
export FINISH_FROM
$(BUILD)/5_3_vt.stamp: flow/eco_vt.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef FORCE
	$(stamp)
$(BUILD)/5_3_vt.odb: $(BUILD)/5_3_vt.stamp
	$(call run_openroad,eco_vt)

$(BUILD)/6_final.stamp: flow/finish.tcl $(FLOW_TCL) $(BUILD)/$(FINISH_FROM).odb FORCE
	$(stamp)
$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	$(call run_openroad,finish)
$(BUILD)/final.odb: $(BUILD)/6_final.odb
	ln -sf 6_final.odb $@

$(BUILD)/final.stamp: flow/gds.py $(BUILD)/6_final.odb FORCE
	$(stamp)
$(BUILD)/final.gds: $(BUILD)/final.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd manifest=$(BUILD)/6_final.stream -rd out=$@.tmp > $(BUILD)/logs/gds.log 2>&1 \
		|| { tail -25 $(BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@

$(BUILD)/session_%.stamp: flow/views.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/6_final.odb FORCE
	$(stamp)
$(BUILD)/session_%.done: $(BUILD)/session_%.stamp
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) -exit -no_init -threads 4 flow/views.tcl \
		> $(BUILD)/logs/views_$*.log 2>&1 || { tail -25 $(BUILD)/logs/views_$*.log; exit 1; }
	touch $@
$(foreach corner,slow typical fast,$(BUILD)/session_early_$(corner).done): $(BUILD)/session_early_%.done: $(BUILD)/session_model_%.done

$(BUILD)/views/rockwood.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(BUILD)/views/rockwood.upf: constraints/rockwood.upf
	@mkdir -p $(@D)
	cp $< $@
