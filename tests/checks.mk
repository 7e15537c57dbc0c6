BUILD ?= build/rockwood
OPENROAD ?= openroad
PYTHON ?= python3
CHECKS := build/checks

# the final netlist and database once the back end has written them, the placed ones until then
PLACED_NETLIST := $(CHECKS)/netlist/place.v
CHECK_NETLIST ?= $(if $(wildcard $(BUILD)/final.v),$(BUILD)/final.v,$(PLACED_NETLIST))
CHECK_DATABASE ?= $(if $(wildcard $(BUILD)/final.odb),$(BUILD)/final.odb,$(BUILD)/3_place.odb)
CHAIN_REPORT ?= $(BUILD)/reports/scan_chains.txt
BUMPS ?= $(BUILD)/reports/bumps.txt
# IR activity: the workload on the gate netlist by default, or a VCD or SAIF and the netlist's instance in it
WORKLOAD_VCD = $(CHECKS)/activity/workload.vcd
IR_ACTIVITY ?= $(WORKLOAD_VCD)
IR_ACTIVITY_SCOPE ?= workload_tb/board/dut
# CHECK_BREAK=1 gives each check its bad input, on which it must fail
CHECK_BREAK ?=

GATE_SIM := tests/scripts/gate_sim.sh
PREPARE = $(PYTHON) -B tests/scripts/prepare_gates.py $(CHECK_NETLIST) $(CHECKS)/$(1) --chains $(CHAIN_REPORT) $(3) \
	$(if $(and $(CHECK_BREAK),$(2)),--break $(2)) > $(CHECKS)/$(1).log 2>&1 || { cat $(CHECKS)/$(1).log; exit 1; }

.PHONY: own-checks check-scan check-xprop check-isolation check-bist-netlist check-figures check-hold check-ir check-netlist check-activity
.PHONY: check-views check-mutant-proofs ir-maps check-band

own-checks: check-scan check-xprop check-isolation check-bist-netlist check-figures check-hold check-ir

check-netlist:
	@mkdir -p $(CHECKS)/netlist
ifeq ($(CHECK_NETLIST),$(PLACED_NETLIST))
	@test -f $(BUILD)/3_place.odb || { echo "FAIL no placed database $(BUILD)/3_place.odb"; exit 1; }
	@if [ ! -f $(PLACED_NETLIST) ] || [ $(BUILD)/3_place.odb -nt $(PLACED_NETLIST) ]; then \
		DATABASE=$(BUILD)/3_place.odb NETLIST=$(PLACED_NETLIST) $(OPENROAD) -exit -no_init tests/scripts/write_netlist.tcl \
			> $(CHECKS)/netlist/write.log 2>&1 || { tail -5 $(CHECKS)/netlist/write.log; exit 1; }; \
	fi
endif
	@test -f $(CHECK_NETLIST) || { echo "FAIL no netlist $(CHECK_NETLIST)"; exit 1; }
	@echo "netlist: $(CHECK_NETLIST)"

check-scan: check-netlist
	@$(call PREPARE,scan,scan)
	@grep "^chain" $(CHECKS)/scan.log
	@$(GATE_SIM) scan_tb $(CHECKS)/scan +shift

check-xprop: check-netlist
	@$(call PREPARE,xprop,xprop)
	@$(GATE_SIM) xprop_tb $(CHECKS)/xprop

check-isolation: check-netlist
	@$(call PREPARE,isolation,isolation)
	@grep "^switched\|unclamped" $(CHECKS)/isolation.log
	@test ! -s $(CHECKS)/isolation/unclamped.txt || { echo "FAIL switched nets reach always-on logic without a clamp"; exit 1; }
	@$(GATE_SIM) isolation_tb $(CHECKS)/isolation

# the broken model runs in place of the clean one for CHECK_BREAK, else it must set BIST_FAIL bit 2 alone
STUCK = MODELS="$(CHECKS)/bist/broken/fakeram7_64x256.sv $(filter-out %/fakeram7_64x256.sv,$(wildcard macros/*.sv))" \
	EXTRA=$(CHECKS)/bist/broken/stuck_bit.sv TOPS=stuck_bit
check-bist-netlist: check-netlist
	@$(call PREPARE,bist,,--stuck-macro)
	@$(if $(CHECK_BREAK),$(STUCK)) $(GATE_SIM) bist_tb $(CHECKS)/bist
	@$(if $(CHECK_BREAK),,$(STUCK) $(GATE_SIM) bist_tb $(CHECKS)/bist +expect_fail=004)

check-figures:
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_DATABASE) FLOORPLAN=$(BUILD)/2_floorplan.odb BREAK=$(CHECK_BREAK) \
		$(OPENROAD) -exit -no_init tests/scripts/figures.tcl > $(CHECKS)/figures.log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components" $(CHECKS)/figures.log; exit $$status

# hold buffers by the endpoint class they serve, and the clock skew between chain neighbours at FF
check-hold:
	@mkdir -p $(CHECKS)
	@DATABASE=$(CHECK_DATABASE) OUT=$(CHECKS)/hold_classes.txt \
		$(OPENROAD) -exit -no_init -threads 4 tests/scripts/hold_classes.tcl > $(CHECKS)/hold_classes.log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[" $(CHECKS)/hold_classes.log; exit $$status

# The dump covers the collect of workload region 2 at the full link rate, while region 1 is solved in the other bank,
# and the run ends with its last record. OpenSTA's read_vcd stops at $dumpoff, so the window is cut by the run alone.
check-activity: check-netlist
	@$(call PREPARE,activity,)
	@rm -f $(WORKLOAD_VCD)
	@EXTRA=tests/gates/activity_dump.sv TOPS=activity_dump $(GATE_SIM) workload_tb $(CHECKS)/activity +vcd=$(WORKLOAD_VCD)

check-ir: $(if $(filter $(WORKLOAD_VCD),$(IR_ACTIVITY)),check-activity)
	@mkdir -p $(CHECKS)/ir
	@DATABASE=$(CHECK_DATABASE) BUMPS=$(BUMPS) LIMITS=signoff/rockwood.limits.toml OUT=$(CHECKS)/ir \
		ACTIVITY=$(IR_ACTIVITY) ACTIVITY_SCOPE=$(IR_ACTIVITY_SCOPE) BREAK=$(CHECK_BREAK) \
		$(OPENROAD) -exit -no_init -threads 4 tests/scripts/ir_drop.tcl > $(CHECKS)/ir/run.log 2>&1; \
		status=$$?; grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[" $(CHECKS)/ir/run.log; \
		exit $$status

# one small drop map per rail from sign-off's static IR analysis of the last full run, into runs/
SIGNOFF_IR ?= build/signoff/rockwood/ir
IR_NETS := VDD VDD_SW VSS
SUPPLY_VOLTS := 0.7
ir-maps:
	@for net in $(IR_NETS); do \
		test -f $(SIGNOFF_IR)/$$net.voltage.csv || { echo "FAIL no $(SIGNOFF_IR)/$$net.voltage.csv"; exit 1; }; \
		$(PYTHON) -B tests/scripts/ir_map.py $(SIGNOFF_IR)/$$net.voltage.csv $$net $(SUPPLY_VOLTS) runs/ir_$$net.png || exit 1; \
	done

# The hand-off views read back as the parent reads them, and the port timing of the late models (read for
# -max) and the early models (read for -min) against the block's own. CHECK_BREAK=corners swaps the slow and
# fast models, CHECK_BREAK=early reads the late models for -min too, and any other value does both.
VIEWS ?= $(BUILD)/views
VIEW_CORNERS := slow typical fast
OPENROAD_LOG = grep -v "^OpenROAD\|^Features\|^This program\|^Components\|^\[" $(1)
check-views:
	@mkdir -p $(CHECKS)/views
	@rm -f $(CHECKS)/views/model_*.txt
	@failed=0; \
	for netlist in rockwood.v rockwood_supplies.v; do \
		VIEWS=$(VIEWS) NETLIST=$$netlist $(OPENROAD) -exit -no_init tests/scripts/read_views.tcl \
			> $(CHECKS)/views/read_$$netlist.log 2>&1 || failed=1; \
		$(call OPENROAD_LOG,$(CHECKS)/views/read_$$netlist.log); \
	done; \
	VIEWS=$(VIEWS) OUT=$(CHECKS)/views SIDE=model BREAK=$(CHECK_BREAK) $(OPENROAD) -exit -no_init tests/scripts/port_timing.tcl \
		> $(CHECKS)/views/model.log 2>&1 || failed=1; \
	$(call OPENROAD_LOG,$(CHECKS)/views/model.log); \
	for corner in $(VIEW_CORNERS); do \
		VIEWS=$(VIEWS) OUT=$(CHECKS)/views SIDE=block CORNER=$$corner DATABASE=$(BUILD)/6_final.odb \
			$(OPENROAD) -exit -no_init -threads 2 tests/scripts/port_timing.tcl > $(CHECKS)/views/block_$$corner.log 2>&1 || failed=1; \
		$(call OPENROAD_LOG,$(CHECKS)/views/block_$$corner.log); \
	done; \
	exit $$failed

# mutant survivors that cannot change a port, by Yosys proofs and a model cross-check
check-mutant-proofs:
	@BREAK=$(CHECK_BREAK) PYTHON=$(PYTHON) tests/scripts/mutant_proofs.sh

# the clamp and port gate of every north-edge output in the band beside its pin, on a final database (BAND_DB)
BAND_DB ?= $(BUILD)/final.odb
check-band:
	@mkdir -p $(CHECKS)/band
	@BAND_DB=$(BAND_DB) $(OPENROAD) -exit -no_init flow/check_band.tcl > $(CHECKS)/band/check.log 2>&1; status=$$?; \
		grep "^fail_\|^[a-z_]* \(port gate\|clamp\)\|^PASS\|^FAIL\|^  \|ERROR\|Error" $(CHECKS)/band/check.log; exit $$status
