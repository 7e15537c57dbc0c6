# A functional change asked for as an ECO leaves the frozen RTL, benches and base scripts as they are. Its RTL
# and bench changes are a patch (ECO_PATCH) that make applies to a copy in the ECO's build folder. The copy is
# synthesised by flow/synth.tcl into the equivalence reference, and its design.json, with paths into the copy,
# is the design that the ECO's sign-off configuration reads.
ECO_PATCH ?= eco/$(ECO_REV).patch
ECO_SRC = $(ECO_BUILD)/src
ECO_COPIED := rtl tb macros design.json tests/unit

.PHONY: eco-design eco-synth eco-check-units eco-check-bench eco-check-design eco-own-checks eco-build eco-signoff eco-signoff-run

eco-design: $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/src.stamp: $(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv tests/unit/* macros/*.sv) design.json FORCE
	$(eco_stamp)
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb macros design.json $(ECO_SRC)/
	cp -r tests/unit $(ECO_SRC)/tests/
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	@! find $(ECO_SRC) -name "*.rej" -o -name "*.orig" | grep . || { echo "FAIL $(ECO_PATCH) did not apply cleanly"; exit 1; }
	sed -e 's#"\(rtl\|tb\|macros\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json > $@.tmp
	mv $@.tmp $@

# rerun when the script or the patched RTL changes, not the benches
$(ECO_BUILD)/synth.stamp: flow/synth.tcl $(FLOW_TCL) $(ECO_BUILD)/design.json FORCE
	@cat flow/synth.tcl $(FLOW_TCL) $(ECO_SRC)/rtl/*.sv | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp
	BUILD=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort)" $(YOSYS) -c flow/synth.tcl \
		> $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -25 $(ECO_BUILD)/logs/synth.log; exit 1; }

# the patched unit benches, the same-cycle cases of the changed register among them
eco-check-units: $(ECO_BUILD)/design.json
	sh $(ECO_SRC)/tests/unit/run_aon.sh verilator

ECO_CONFIG ?= signoff/rockwood_$(ECO_REV).toml
eco-check-bench: $(ECO_BUILD)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-$(ECO_REV)-bench

# for CI: the patched design's design and bench checks alone
eco-check-design: $(ECO_BUILD)/design.json
	$(SIGNOFF) run $(ECO_CONFIG) --only design,bench --out build/signoff-$(ECO_REV)-design

# the project's own checks on the ECO's netlist and database (scan shift from the ECO's chain report, the
# four-state and isolation simulations, BIST on the netlist, figures, hold classes, IR, the band's clamp),
# with the base's floorplan and bumps
ECO_CHECKS ?= build/checks_$(ECO_REV)
BASE_FOLDER = $(CURDIR)/$(dir $(ECO_BASE))
eco-own-checks: $(ECO_BUILD)/final.odb
	ln -sfn $(BASE_FOLDER)2_floorplan.odb $(ECO_BUILD)/2_floorplan.odb
	ln -sfn $(BASE_FOLDER)reports/bumps.txt $(ECO_BUILD)/reports/bumps.txt
	$(MAKE) -k -j 4 -O own-checks check-band BUILD=$(ECO_BUILD) CHECKS=$(ECO_CHECKS)

# everything of the ECO up to its sign-off, and the sign-off
eco-build: eco-synth base-check eco-masks eco-check-units

eco-signoff: eco-build
	status=0; $(MAKE) eco-own-checks || status=1; \
	$(MAKE) eco-signoff-run || status=1; \
	exit $$status

eco-signoff-run: eco-build
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS)
