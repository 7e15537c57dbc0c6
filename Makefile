BUILD ?= build/rockwood
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
PYTHON ?= python3
export BUILD RTL_FILES

FLOW_TCL := flow/settings.tcl flow/procs.tcl
CONSTRAINTS := constraints/common.sdc constraints/func.sdc constraints/sleep.sdc constraints/shift.sdc constraints/rockwood.upf

.PHONY: synth scan floorplan pdn place flow check-placed clean-flow FORCE
.PHONY: check-tools check-model check-cases check-units check-bench check-early signoff signoff-base own-checks-base

synth: $(BUILD)/synth.v
scan: $(BUILD)/1_scan.odb
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/2_pdn.odb
place: $(BUILD)/3_place.odb
flow: place check-placed

# A stage reruns when the content of its inputs changes: its stamp holds their hash and is rewritten only then.
define stamp
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@{ echo $(filter-out FORCE,$^); cat $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_openroad
	$(OPENROAD) -exit -no_init -threads 4 flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -25 $(BUILD)/logs/$(1).log; exit 1; }
endef

$(BUILD)/synth.stamp: flow/synth.tcl $(FLOW_TCL) $(RTL_FILES) FORCE
	$(stamp)
$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(YOSYS) -c flow/synth.tcl > $(BUILD)/logs/synth.log 2>&1 || { tail -25 $(BUILD)/logs/synth.log; exit 1; }

$(BUILD)/1_scan.stamp: flow/scan.tcl $(FLOW_TCL) $(BUILD)/synth.v FORCE
	$(stamp)
$(BUILD)/1_scan.odb: $(BUILD)/1_scan.stamp
	$(call run_openroad,scan)

$(BUILD)/2_floorplan.stamp: flow/floorplan.tcl $(FLOW_TCL) constraints/rockwood.upf $(BUILD)/1_scan.odb FORCE
	$(stamp)
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.stamp
	$(call run_openroad,floorplan)

$(BUILD)/2_pdn.stamp: flow/pdn.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/2_floorplan.odb FORCE
	$(stamp)
$(BUILD)/2_pdn.odb: $(BUILD)/2_pdn.stamp
	$(call run_openroad,pdn)

$(BUILD)/3_place.stamp: flow/place.tcl flow/spares.tcl $(FLOW_TCL) $(CONSTRAINTS) $(BUILD)/2_pdn.odb FORCE
	$(stamp)
$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(call run_openroad,place)

check-placed: $(BUILD)/3_place.odb
	$(OPENROAD) -exit -no_init flow/check_placed.tcl

clean-flow:
	rm -rf $(BUILD)

check-tools:
	@for tool in $(SIGNOFF) yosys openroad sta verilator iverilog klayout $(PYTHON); do \
		command -v $$tool > /dev/null || { echo "missing: $$tool"; exit 1; }; \
	done

check-model:
	$(PYTHON) model/check_model.py

# the mutant proofs' inputs in tests/cases/mutants and the ECO stage's bad inputs in tests/cases/eco are
# written by hand, not by the generator
check-cases:
	rm -rf build/cases-check
	$(PYTHON) model/gen_cases.py --folder build/cases-check
	diff -r --exclude=mutants --exclude=eco build/cases-check tests/cases

check-units:
	bash tests/unit/run_aon.sh verilator
	bash tests/unit/run_collect.sh
	bash tests/unit/run_solve.sh
	bash tests/unit/run_gather.sh
	bash tests/unit/run_engine.sh verilator

check-bench:
	$(SIGNOFF) run signoff/rockwood.toml --only lock,design,bench,coverage,mutants --out build/signoff-bench

check-early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/rockwood.toml --early $(BUILD)/3_place.odb --out build/signoff-early

# The full sign-off run, of the base and of its metal revision. On the base, every own check (all of them, even
# after one fails, four at a time, each one's lines kept together) beside signoff; beside them, the ECO on the
# base's routed database: the patched design, its synthesis and unit benches, the change, finish, GDS, base
# check and mask list. Then the own checks on the ECO's netlist beside signoff of the ECO. Both signoff runs
# --record into runs/signoff.csv. It fails if any of them fails.
SIGNOFF_ARGS ?= -j 10 --record
signoff: gds
	status=0; \
	$(MAKE) -k -j 3 -O own-checks-base signoff-base eco-build || status=1; \
	$(MAKE) -k -j 2 -O eco-own-checks eco-signoff-run || status=1; \
	exit $$status

own-checks-base:
	$(MAKE) -k -j 4 -O own-checks

signoff-base:
	$(SIGNOFF) run signoff/rockwood.toml $(SIGNOFF_ARGS)

include flow/backend.mk
include tests/checks.mk
include flow/eco_metal.mk
include flow/eco_design.mk

# layout picture of a database, coloured by unit, for the README
PICTURE_DB ?= $(BUILD)/3_place.odb
PICTURE ?= runs/placed.png
picture: $(PICTURE_DB)
	mkdir -p build/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/picture/boxes.txt $(OPENROAD) -exit -no_init flow/picture.tcl > build/picture/picture.log 2>&1
	$(PYTHON_EXE) flow/picture.py build/picture/boxes.txt $(PICTURE) 1200
