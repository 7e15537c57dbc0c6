PYTHON_EXE ?= python3
KLAYOUT ?= klayout
CHECK_BREAK ?=

# the metal-only ECO: a routed release database (ECO_BASE, with final.gds, spef/ and spares.txt beside it),
# a change file of connection changes, and a build folder of its own
ECO_BASE ?= $(BUILD)/final.odb
ECO_BASE_GDS ?= $(dir $(ECO_BASE))final.gds
ECO_REV ?= rev3
ECO_BUILD ?= $(BUILD)_$(ECO_REV)
CHANGE ?= eco/$(ECO_REV).txt
ECO_TRIAL ?= eco/trial.txt

.PHONY: spare-list eco-metal base-check eco-trial eco-masks eco-handoff eco-check-views eco-picture

define eco_stamp
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# one line a spare cell of a final database
spare-list: $(BUILD)/spares.txt
%/spares.txt: %/final.odb flow/spare_list.tcl
	@mkdir -p $*/logs
	SPARE_DB=$*/final.odb SPARES=$@.tmp $(OPENROAD) -exit -no_init flow/spare_list.tcl > $*/logs/spare_list.log 2>&1 \
		|| { tail -25 $*/logs/spare_list.log; exit 1; }
	@tail -1 $*/logs/spare_list.log
	mv $@.tmp $@

eco-metal: base-check

# the changed nets' guides on M2 to M4 (ECO_LAYERS empty: the base's layers, as for the trials of release 1.2)
ECO_LAYERS ?= M2 M4
$(ECO_BUILD)/eco_metal.stamp: flow/eco_metal.tcl flow/eco_route.tcl flow/eco_check.tcl $(FLOW_TCL) $(CHANGE) $(ECO_BASE) FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@{ echo $(filter-out FORCE,$^) layers $(ECO_LAYERS); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/eco_metal.odb: $(ECO_BUILD)/eco_metal.stamp
	BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) CHANGE=$(CHANGE) ECO_LAYERS="$(ECO_LAYERS)" $(OPENROAD) -exit -no_init -threads 4 flow/eco_metal.tcl \
		> $(ECO_BUILD)/logs/eco_metal.log 2>&1 || { tail -25 $(ECO_BUILD)/logs/eco_metal.log; exit 1; }

$(ECO_BUILD)/6_final.stamp: flow/finish.tcl $(FLOW_TCL) $(ECO_BUILD)/eco_metal.odb FORCE
	$(eco_stamp)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.stamp
	BUILD=$(ECO_BUILD) FINISH_FROM=eco_metal $(OPENROAD) -exit -no_init -threads 4 flow/finish.tcl \
		> $(ECO_BUILD)/logs/finish.log 2>&1 || { tail -25 $(ECO_BUILD)/logs/finish.log; exit 1; }
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/6_final.odb
	ln -sf 6_final.odb $@
$(ECO_BUILD)/final.stamp: flow/gds.py $(ECO_BUILD)/6_final.odb FORCE
	$(eco_stamp)
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd manifest=$(ECO_BUILD)/6_final.stream -rd out=$@.tmp > $(ECO_BUILD)/logs/gds.log 2>&1 \
		|| { tail -25 $(ECO_BUILD)/logs/gds.log; exit 1; }
	mv $@.tmp $@

# every instance and every cell placement of the GDS's top cell as in the base; CHECK_BREAK=1 moves one
# cell in the check's own copy, on which it must fail
base-check: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
	@status=0; \
	CHANGED_DB=$(ECO_BUILD)/6_final.odb BASE_DB=$(ECO_BASE) BREAK=$(CHECK_BREAK) \
		$(OPENROAD) -exit -no_init flow/base_check.tcl > $(ECO_BUILD)/logs/base_check.log 2>&1 || status=1; \
	grep "^base check\|^  \|^PASS\|^FAIL\|^break\|ERROR\|Error" $(ECO_BUILD)/logs/base_check.log; \
	$(PYTHON_EXE) -B flow/base_check.py $(ECO_BASE_GDS) $(ECO_BUILD)/final.gds $(if $(CHECK_BREAK),--break) || status=1; \
	exit $$status

# the trial change file, from the release database's timing and its spare list
eco-trial: $(dir $(ECO_BASE))spares.txt
	@mkdir -p $(ECO_BUILD)/logs
	ECO_BASE=$(ECO_BASE) ECO_SPEF=$(dir $(ECO_BASE))spef SPARES=$< TRIAL=$(ECO_TRIAL) \
		$(OPENROAD) -exit -no_init -threads 4 tests/scripts/eco_trial.tcl > $(ECO_BUILD)/logs/eco_trial.log 2>&1 \
		|| { tail -25 $(ECO_BUILD)/logs/eco_trial.log; exit 1; }
	@tail -1 $(ECO_BUILD)/logs/eco_trial.log

# the GDS layers on which the change differs from the base: the masks that the revision needs. CHECK_BREAK=1
# compares the base with itself, on which it must fail.
LAYER_PROPERTIES ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
eco-masks: $(ECO_BUILD)/final.gds
	$(PYTHON_EXE) -B flow/mask_layers.py $(ECO_BASE_GDS) $(if $(CHECK_BREAK),$(ECO_BASE_GDS),$(ECO_BUILD)/final.gds) $(LAYER_PROPERTIES) \
		> $(ECO_BUILD)/reports/mask_layers.txt.tmp || { cat $(ECO_BUILD)/reports/mask_layers.txt.tmp; exit 1; }
	mv $(ECO_BUILD)/reports/mask_layers.txt.tmp $(ECO_BUILD)/reports/mask_layers.txt
	@cat $(ECO_BUILD)/reports/mask_layers.txt

# the hand-off views of the changed database, by the base's rules in its folder, with the revision's own
# sleep constraints (constraints/sleep_REV.sdc, where there is one) after the base's
ECO_SLEEP_SDC ?= $(wildcard constraints/sleep_$(ECO_REV).sdc)
eco-handoff: $(ECO_BUILD)/final.gds
	EXTRA_SDC_sleep="$(ECO_SLEEP_SDC)" $(MAKE) handoff BUILD=$(ECO_BUILD) FINISH_FROM=eco_metal \
		CONSTRAINTS="$(CONSTRAINTS) $(ECO_SLEEP_SDC)"

eco-check-views:
	$(MAKE) check-views BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS)

# the change's wiring around the west block: unchanged in grey, new in red, taken out in blue
ECO_PICTURE ?= runs/$(ECO_REV)_change.png
ECO_PICTURE_WINDOW ?= 0 15 235 87
eco-picture: $(ECO_BUILD)/final.gds
	$(PYTHON_EXE) -B flow/eco_picture.py $(ECO_BASE_GDS) $(ECO_BUILD)/final.gds $(ECO_PICTURE) --window $(ECO_PICTURE_WINDOW) --width 800
