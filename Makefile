BUILD    ?= build
IMAGES   := l2 flow
VARIANT_l2   := 0
VARIANT_flow := 1
SEEDS    ?= 1 2 3 4
SEED     ?= 1
# the reference route, whose shell placement every other route takes; on this netlist seed 1's
# static legaliser did not finish, and of seeds 2, 3 and 4, which routed, seed 3 left the most
# rx_clk and tx_clk margin together (run full-r6)
REF_SEED ?= 3
# disjoint bank boxes and no grant box; with split the placers could not legalise (run pnr-r13)
FLOORPLAN ?= tiles
PNR_THREADS ?= 3
# router2's timing-driven rip-up (--tmg-ripup) took core_clk from 59.3 to 74.9 MHz (L2) and
# from 66.4 to 74.5 MHz (flow) on one placement each (run pnr-r7)
# PNR_TIMING=--no-tmdriv places and routes without timing, every clock still constrained
# and reported; it placed faster but routed no better (run pnr-r3)
PNR_TIMING ?=
# router1 routes the images; router2, with or without its timing-driven rip-up
# (PNR_ROUTER=router2 PNR_ROUTE_OPTS=--tmg-ripup), did not converge on them (run pnr-r9)
PNR_ROUTER ?= router1
PNR_ROUTE_OPTS ?=
# the placer; static unless PNR_PLACER names another (heap)
PNR_PLACER ?= static
# flow/hold_move.py runs before routing and moves every flop that drives a DIB pin directly off
# the rows beside the EBR rows (see the specification's hold section); HOLD_MOVE= leaves them
HOLD_MOVE ?= 1
PYTHON   ?= python3

RTL_PKG  := rtl/le_pkg.sv $(sort $(wildcard rtl/*/*_pkg.sv))
RTL      := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv rtl/core/*.sv rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard sim/*.sv))
LPF      := constraints/le_top.lpf
NEXTPNR  := nextpnr-ecp5 --85k --package CABGA554 --speed 7

.PHONY: all test pytest region-selftest regions io-selftest io-budget ebr fifo tagmap-unit dispatch-unit route-unit sram-port-unit link-exchange lint synth pack pnr pnr-locked bit model full clean mutants sim-smoke docs pins cdc-selftest hold-selftest pnr-selftest shell-selftest \
  manifest-selftest full-selftest release FORCE
all: test

# the continuous-integration set
test: pytest docs pins tb-lint coverage-selftest cdc-selftest hold-selftest pnr-selftest shell-selftest manifest-selftest full-selftest region-selftest io-selftest ebr fifo tagmap-unit dispatch-unit route-unit sram-port-unit link-exchange lint sim-ci sim-resets tb-icarus synth pack mutants

docs:
	$(PYTHON) flow/check_docs.py

pins:
	$(PYTHON) flow/check_pins.py --doc doc/pins.rst
	$(PYTHON) flow/check_pins.py --self-test

cdc-selftest:
	$(PYTHON) flow/check_cdc.py --self-test

hold-selftest:
	$(PYTHON) flow/check_hold.py --self-test

pnr-selftest:
	$(PYTHON) flow/pnr_summary.py --self-test

shell-selftest:
	cd flow && $(PYTHON) compare_shell.py --self-test

manifest-selftest:
	$(PYTHON) flow/manifest.py --self-test

full-selftest:
	$(PYTHON) flow/full_verdict.py --self-test

region-selftest:
	$(PYTHON) flow/region_fill.py --self-test

io-selftest:
	$(PYTHON) flow/io_budget.py --self-test

# the register port and link budgets of the specification from the L2 reference route and the
# flow route placed around its shell; fails while any shell figure differs between the two
IO_FLOW_SEED ?= $(SEED)
io-budget:
	$(PYTHON) flow/io_budget.py $(BUILD)/pnr/l2-s$(SEED) $(BUILD)/locked/flow-s$(IO_FLOW_SEED)

# the bank's DP16KD pins against yosys's mapping of an inferred memory, and the
# link's block RAM wrapper as synthesized against its RTL
ebr:
	$(PYTHON) flow/check_ebr.py
	$(PYTHON) flow/check_ebr.py --self-test
	BUILD=$(abspath $(BUILD))/common tb/unit/common/block_ram.sh
	BUILD=$(abspath $(BUILD))/common tb/unit/common/block_ram.sh --self-test

# the async FIFO on every storage branch, in Icarus and Verilator, with its testbench's own
# self-test against a behavioural stand-in and its planted faults
fifo:
	SIM=icarus BUILD=$(abspath $(BUILD))/common tb/unit/common/run.sh --self-test
	SIM=verilator BUILD=$(abspath $(BUILD))/common tb/unit/common/run.sh
	SIM=icarus BUILD=$(abspath $(BUILD))/common tb/unit/common/run.sh

# the tag map and dispatch unit testbenches in Verilator, short runs; their planted faults run
# by hand with run.sh mutants, and each of the dispatch's seeds here fails on every one of them
tagmap-unit:
	BUILD=$(abspath $(BUILD))/tagmap SEEDS="1 2 3 4" TB_JOBS=3 tb/unit/tagmap/run.sh

dispatch-unit:
	BUILD=$(abspath $(BUILD))/dispatch JOBS=3 tb/unit/dispatch/run.sh 60 "1 2 3 4 5 6" 30000

# one SRAM port against the SRAM model with port and core resets in mid-traffic: item order, the
# abort, the return fifo's room and the idle cycle between a read and a write
sram-port-unit:
	BUILD=$(abspath $(BUILD)) sim/test/run.sh sram_port verilator 1

# the transmit framer alone: a retrain within two cycles of the exchange's acknowledgement, a
# retrain while owed error replies leave, transmit resets at chosen notes, the repair of the
# frames that reply naks name, a retrain starting as an acknowledgement is taken, the time the
# error replies of 144 owed tags take, and two runs of random traffic with faults, the second
# acknowledging late enough to fill the replay window
link-exchange:
	for plus in "" +owed +treset +repair +take +error_time "+stress +seed=2 +busy +loss=30 +cycles=300000" \
	    "+stress +seed=2 +busy +loss=30 +lag=40 +cycles=300000" +interleave +peak; do \
	  BUILD=$(abspath $(BUILD)) tb/unit/link/run_exchange.sh $$plus || exit 1; done

# the route's reopen after an SRAM reset, with a write token 1 to 8 cycles before it, and its
# answer queues with single ignored
route-unit:
	for plus in "" $(foreach t,1 2 3 4 5 6 7 8,+token=$(t)) "+fill +cap_unchecked"; do \
	  tb/unit/route/run.sh $$plus || exit 1; done

# planted faults: every row of tests/cases/mutants.csv must be caught
mutants:
	$(PYTHON) flow/mutants.py run --build $(abspath $(BUILD))/mutants

# one short scenario through the L2 image, checked against the model
SMOKE := $(BUILD)/tb/cases/smoke-l2
sim-smoke:
	$(PYTHON) model/gen.py $$(awk '$$1 == "smoke-l2" {$$1 = ""; print}' tests/cases/ci.list) $(SMOKE)
	$(MAKE) --no-print-directory tb-run SCENARIO=$(SMOKE) LOG=$(BUILD)/tb/log/smoke-l2
	$(PYTHON) model/check.py $(SMOKE) $(BUILD)/tb/log/smoke-l2

pytest:
	$(PYTHON) -m pytest -q model/tests

# content stamps
$(BUILD)/stamp/rtl.sha: FORCE
	@flow/stamp.sh $@ $(RTL) $(SIM_MODELS) flow/lint.vlt

$(BUILD)/stamp/lpf.sha: FORCE
	@flow/stamp.sh $@ $(LPF)

# the place-and-route scripts and the floorplan chosen
PNR_SCRIPTS := flow/pair_shell.py flow/floorplan.py flow/lock_shell.py flow/hold_move.py flow/hold_floorplan.py \
  flow/dump_placement.py flow/placement_keys.py
$(BUILD)/stamp/pnr.sha: FORCE
	@mkdir -p $(dir $@)
	@echo "$(FLOORPLAN) $(PNR_TIMING) $(PNR_PLACER) $(HOLD_MOVE)" > $(BUILD)/stamp/floorplan.txt
	@flow/stamp.sh $@ $(PNR_SCRIPTS) $(BUILD)/stamp/floorplan.txt

# lint, with the primitive models standing in for the device's black boxes
lint: $(foreach i,$(IMAGES),$(BUILD)/lint/$(i).ok)

$(BUILD)/lint/%.ok: $(BUILD)/stamp/rtl.sha
	@mkdir -p $(dir $@)
	verilator --lint-only -Wall --timing --timescale 1ps/1ps --top-module le_top \
	  -GVARIANT=$(VARIANT_$*) flow/lint.vlt $(RTL) $(SIM_MODELS) 2>&1 | tee $(BUILD)/lint/$*.log
	@! grep -q '%Error\|%Warning' $(BUILD)/lint/$*.log
	@touch $@

# synthesis: the shell once, the core per image, then the two stitched
# under the top level without optimization across the boundary
RTL_SHELL := $(RTL_PKG) $(sort $(wildcard rtl/common/*.sv rtl/shell/*.sv))
RTL_CORE  := $(RTL_PKG) $(sort $(wildcard rtl/common/*.sv $(filter-out %_pkg.sv,$(wildcard rtl/core/*.sv))))

$(BUILD)/stamp/shell.sha: FORCE
	@flow/stamp.sh $@ $(RTL_SHELL) flow/synth_part.tcl

$(BUILD)/stamp/core.sha: FORCE
	@flow/stamp.sh $@ $(RTL_CORE) flow/synth_part.tcl

$(BUILD)/stamp/top.sha: FORCE
	@flow/stamp.sh $@ $(RTL) flow/stitch.tcl

synth: $(foreach i,$(IMAGES),$(BUILD)/synth/$(i).json)

.PRECIOUS: $(BUILD)/synth/%.json $(BUILD)/synth/core-%.json

$(BUILD)/synth/shell.json: $(BUILD)/stamp/shell.sha
	@mkdir -p $(dir $@)
	TOP=le_shell OUT=$(BUILD)/synth/shell SOURCES="$(RTL_SHELL)" \
	  yosys -q -l $(BUILD)/synth/shell.log -c flow/synth_part.tcl

$(BUILD)/synth/core-%.json: $(BUILD)/stamp/core.sha
	@mkdir -p $(dir $@)
	TOP=le_core VARIANT=$(VARIANT_$*) OUT=$(BUILD)/synth/core-$* SOURCES="$(RTL_CORE)" \
	  yosys -q -l $(BUILD)/synth/core-$*.log -c flow/synth_part.tcl

$(BUILD)/synth/%.json: $(BUILD)/synth/shell.json $(BUILD)/synth/core-%.json $(BUILD)/stamp/top.sha
	VARIANT=$(VARIANT_$*) OUT=$(BUILD)/synth/$* SOURCES="$(RTL)" \
	  SHELL_JSON=$(BUILD)/synth/shell.json CORE_JSON=$(BUILD)/synth/core-$*.json \
	  yosys -q -l $(BUILD)/synth/$*.log -c flow/stitch.tcl

# a verilog netlist of each stitched image, for simulation
$(BUILD)/netlist/%.v: $(BUILD)/synth/%.json flow/netlist.tcl
	@mkdir -p $(dir $@)
	JSON=$< OUT=$@ yosys -q -l $(BUILD)/netlist/$*.log -c flow/netlist.tcl

# packing only, for CI
pack: $(foreach i,$(IMAGES),$(BUILD)/pack/$(i).ok)

$(BUILD)/pack/%.ok: $(BUILD)/synth/%.json $(BUILD)/stamp/lpf.sha
	@mkdir -p $(dir $@)
	$(NEXTPNR) --json $< --lpf $(LPF) --pack-only -l $(BUILD)/pack/$*.log
	@touch $@

# place and route, one image and seed per target, with the floorplan of
# flow/floorplan.py (FLOORPLAN=none leaves everything to the placer). A route in
# $(BUILD)/locked places every shell cell from SHELL_LOCK, which by default is the
# placement of the L2 reference route (seed REF_SEED), taken only once that route has passed.
LOCK_REF := l2-s$(REF_SEED)
LOCK_PLACE := $(BUILD)/pnr/$(LOCK_REF).place
SHELL_LOCK ?= $(LOCK_PLACE)
LOCK_SOURCE := $(if $(filter $(LOCK_PLACE),$(SHELL_LOCK)),$(BUILD)/pnr/$(LOCK_REF).config,$(SHELL_LOCK))
export LOCK_IN = $(SHELL_LOCK)
export FLOORPLAN
# a route still running after PNR_TIMEOUT is stopped and counts as stalled. The routes of run
# pnr-r14 took 36 to 54 minutes, seven side by side, and the placer's legaliser has looped
# without end on one seed (runs pnr-r16, full-r1).
PNR_TIMEOUT ?= 90m
ROUTE_FILES := .place .rc .log .report.json .sdf .cdc.txt .hold.txt
pnr: $(foreach i,$(IMAGES),$(BUILD)/pnr/$(i)-s$(SEED).config)

# a run that misses timing still writes its routed report, so nextpnr's status is kept
# until its summary and both routed checks have run on it, and each check's output is kept
# beside the route. The earlier run's outputs are removed first, so that a run that stops
# early leaves nothing for the shell comparison or the verdict of make full.
define pnr_rule
$(BUILD)/$(2)/$(1)-s%.config: $(BUILD)/synth/$(1).json $(BUILD)/stamp/lpf.sha $(BUILD)/stamp/pnr.sha $(3)
	@mkdir -p $$(dir $$@)
	rm -f $$@ $$@.tmp $$(addprefix $(BUILD)/$(2)/$(1)-s$$*,$(ROUTE_FILES))
	PYTHONPATH=flow SHELL_NETLIST=$(BUILD)/synth/shell.json PLACEMENT_OUT=$(BUILD)/$(2)/$(1)-s$$*.place \
	  timeout --kill-after=1m $(PNR_TIMEOUT) \
	  $(NEXTPNR) --json $$< --lpf $(LPF) --placer $(PNR_PLACER) --router $(PNR_ROUTER) $(PNR_ROUTE_OPTS) --seed $$* \
	  --threads $(PNR_THREADS) $(PNR_TIMING) --pre-pack flow/pair_shell.py \
	  --pre-place flow/floorplan.py $(if $(3),--pre-place flow/lock_shell.py) \
	  $(if $(HOLD_MOVE),--pre-route flow/hold_move.py) --pre-route flow/dump_placement.py \
	  --report $(BUILD)/$(2)/$(1)-s$$*.report.json --detailed-timing-report \
	  --sdf $(BUILD)/$(2)/$(1)-s$$*.sdf \
	  --textcfg $$@.tmp -l $(BUILD)/$(2)/$(1)-s$$*.log; echo $$$$? > $(BUILD)/$(2)/$(1)-s$$*.rc
	status=0; \
	$(PYTHON) flow/pnr_summary.py $(BUILD)/$(2)/$(1)-s$$*.log || status=1; \
	$(PYTHON) flow/check_cdc.py $$< $(BUILD)/$(2)/$(1)-s$$*.report.json > $(BUILD)/$(2)/$(1)-s$$*.cdc.txt || status=1; \
	cat $(BUILD)/$(2)/$(1)-s$$*.cdc.txt; \
	$(PYTHON) flow/check_hold.py $$< $(BUILD)/$(2)/$(1)-s$$*.sdf > $(BUILD)/$(2)/$(1)-s$$*.hold.txt || status=1; \
	cat $(BUILD)/$(2)/$(1)-s$$*.hold.txt; \
	test $$$$status = 0 && test "$$$$(cat $(BUILD)/$(2)/$(1)-s$$*.rc)" = 0
	mv $$@.tmp $$@
endef
$(foreach i,$(IMAGES),$(eval $(call pnr_rule,$(i),pnr,)))
$(foreach i,$(IMAGES),$(eval $(call pnr_rule,$(i),locked,$(LOCK_SOURCE))))

# each floorplan region's demand against its box's logic sites, from the packed netlist; nextpnr
# stops by design after the dump, so only a missing dump fails
regions: $(foreach i,$(IMAGES),$(BUILD)/regions/$(i)-$(FLOORPLAN).txt)

$(BUILD)/stamp/regions.sha: FORCE
	@flow/stamp.sh $@ flow/region_fill.py flow/region_stop.py

$(BUILD)/regions/%-$(FLOORPLAN).txt: $(BUILD)/synth/%.json $(BUILD)/stamp/lpf.sha $(BUILD)/stamp/pnr.sha \
  $(BUILD)/stamp/regions.sha
	@mkdir -p $(dir $@)
	rm -f $(BUILD)/regions/$*-$(FLOORPLAN).json
	-PYTHONPATH=flow SHELL_NETLIST=$(BUILD)/synth/shell.json REGION_DUMP=$(BUILD)/regions/$*-$(FLOORPLAN).json \
	  $(NEXTPNR) --json $< --lpf $(LPF) --pre-pack flow/pair_shell.py --pre-place flow/floorplan.py \
	  --pre-place flow/region_stop.py -l $(BUILD)/regions/$*-$(FLOORPLAN).log > /dev/null 2>&1
	$(PYTHON) flow/region_fill.py $(BUILD)/regions/$*-$(FLOORPLAN).json | tee $@.tmp
	mv $@.tmp $@

bit: $(foreach i,$(IMAGES),$(BUILD)/bit/$(i).bit)

$(BUILD)/bit/%.bit: $(BUILD)/pnr/%-s$(SEED).config
	@mkdir -p $(dir $@)
	ecppack --compress $< $@

# protocol models, outside CI
model:
	model/murphi/run.sh $(BUILD)/murphi

# the shell lock: the reference route (L2, seed REF_SEED) places the shell, every other
# image and seed is placed around it, and the shells and pins of every pair of routed
# images are compared. A route that misses timing keeps its text configuration in
# .config.tmp, which the comparison takes when it is newer than .config, and a locked
# placement older than the reference's fails.
LOCK_RUNS ?= $(filter-out $(LOCK_REF),$(foreach i,$(IMAGES),$(foreach s,$(SEEDS),$(i)-s$(s))))

pnr-locked: $(BUILD)/pnr/$(LOCK_REF).config
	$(foreach r,$(LOCK_RUNS),{ test $(BUILD)/locked/$(r).place -nt $(LOCK_PLACE) && \
	  test $(BUILD)/locked/$(r).place -nt $(BUILD)/synth/$(firstword $(subst -, ,$(r))).json; } || \
	  $(MAKE) $(BUILD)/locked/$(r).config || true;)
	cd $(BUILD) && status=0 && set -- pnr/$(LOCK_REF) $(addprefix locked/,$(LOCK_RUNS)) && \
	for run in $(addprefix locked/,$(LOCK_RUNS)); do test $$run.place -nt pnr/$(LOCK_REF).place || \
	  { echo "$$run.place is missing or older than the reference's"; status=1; }; done; \
	for first; do shift; for second; do \
	  echo "compare_shell $$first $$second"; \
	  config1=$$first.config; test $$config1.tmp -nt $$config1 && config1=$$config1.tmp; \
	  config2=$$second.config; test $$config2.tmp -nt $$config2 && config2=$$config2.tmp; \
	  $(PYTHON) $(CURDIR)/flow/compare_shell.py $$first.place $$second.place \
	    --config $$config1 $$config2 --lpf $(CURDIR)/$(LPF) || status=1; \
	done; done; exit $$status

# release routes, their checks and bitstreams, and the manifest, which fails on any miss or a dirty tree
RELEASE_SEED_l2 ?= $(REF_SEED)
# flow seed 3 keeps the most MISO setup of the four locked flow routes, and seed 4, which kept the
# most core_clk margin, misses the CS# recovery of the register port's budget by 6 ps (run full-r6)
RELEASE_SEED_flow ?= 3
RELEASE := $(BUILD)/release
release_route = $(if $(filter $(LOCK_REF),$(1)-s$(RELEASE_SEED_$(1))),pnr,locked)/$(1)-s$(RELEASE_SEED_$(1))
RELEASE_ROUTES := $(foreach i,$(IMAGES),$(call release_route,$(i)))
RELEASE_COMPARED := pnr/$(LOCK_REF) $(filter-out pnr/$(LOCK_REF),$(RELEASE_ROUTES))

# the release files are redone when another seed or reference is chosen, even if its route is older
$(BUILD)/stamp/release.sha: FORCE
	@mkdir -p $(dir $@)
	@echo "$(RELEASE_COMPARED) $(RELEASE_ROUTES)" > $(BUILD)/stamp/release.txt
	@flow/stamp.sh $@ $(BUILD)/stamp/release.txt

release:
	$(MAKE) $(BUILD)/pnr/$(LOCK_REF).config
	$(foreach r,$(filter locked/%,$(RELEASE_ROUTES)),$(MAKE) $(BUILD)/$(r).config &&) true
	$(MAKE) $(RELEASE)/manifest.json

define release_rule
$(RELEASE)/$(1).summary.txt: $(BUILD)/$(call release_route,$(1)).config $(BUILD)/stamp/release.sha
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/pnr_summary.py $(BUILD)/$(call release_route,$(1)).log > $$@.tmp
	mv $$@.tmp $$@

$(RELEASE)/$(1).cdc.txt: $(BUILD)/$(call release_route,$(1)).config $(BUILD)/stamp/release.sha
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/check_cdc.py $(BUILD)/synth/$(1).json $(BUILD)/$(call release_route,$(1)).report.json \
	  > $$@.tmp || { cat $$@.tmp; false; }
	mv $$@.tmp $$@

$(RELEASE)/$(1).hold.txt: $(BUILD)/$(call release_route,$(1)).config $(BUILD)/stamp/release.sha
	@mkdir -p $$(dir $$@)
	$(PYTHON) flow/check_hold.py $(BUILD)/synth/$(1).json $(BUILD)/$(call release_route,$(1)).sdf \
	  > $$@.tmp || { cat $$@.tmp; false; }
	mv $$@.tmp $$@

$(RELEASE)/$(1).bit: $(BUILD)/$(call release_route,$(1)).config $(BUILD)/stamp/release.sha
	@mkdir -p $$(dir $$@)
	ecppack --compress $$< $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach i,$(IMAGES),$(eval $(call release_rule,$(i))))

$(RELEASE)/shell.txt: $(foreach r,$(RELEASE_COMPARED),$(BUILD)/$(r).config) $(BUILD)/stamp/release.sha
	@mkdir -p $(dir $@)
	cd $(BUILD) && status=0 && set -- $(RELEASE_COMPARED) && \
	for first; do shift; for second; do \
	  echo "compare_shell $$first $$second"; \
	  $(PYTHON) $(CURDIR)/flow/compare_shell.py $$first.place $$second.place \
	    --config $$first.config $$second.config --lpf $(CURDIR)/$(LPF) || status=1; \
	done; done > $(abspath $@).tmp; cat $(abspath $@).tmp; exit $$status
	mv $@.tmp $@

$(RELEASE)/manifest.json: $(foreach i,$(IMAGES),$(addprefix $(RELEASE)/$(i),.summary.txt .cdc.txt .hold.txt .bit)) \
  $(RELEASE)/shell.txt FORCE
	$(PYTHON) flow/manifest.py $(BUILD) --reference l2:$(REF_SEED):pnr/$(LOCK_REF) \
	  $(foreach i,$(IMAGES),--image $(i):$(RELEASE_SEED_$(i)):$(call release_route,$(i)))

# every full-size result, outside CI. The protocol models and the full-length simulations run
# beside the routes, the reference route first and then the seven routes locked to its shell,
# and flow/full_verdict.py judges the routes. The locked routes are the product, so no other
# seed is routed unlocked. The route run's own status is not used, because seeds other than
# the release seed may miss, and the verdict fails on any route's file that is missing.
FULL_JOBS ?= 8
FULL_SIM_JOBS ?= 3
FULL_ROUTES := pnr/$(LOCK_REF) $(addprefix locked/,$(LOCK_RUNS))

full:
	$(MAKE) synth
	@mkdir -p $(BUILD)/full
	rm -f $(BUILD)/full/simulation.rc $(BUILD)/full/verdict.txt
	{ $(MAKE) -k -j$(FULL_SIM_JOBS) model sim-full > $(BUILD)/full/simulation.log 2>&1; \
	  echo $$? > $(BUILD)/full/simulation.rc; } & \
	$(MAKE) -k -j$(FULL_JOBS) $(foreach r,$(FULL_ROUTES),$(BUILD)/$(r).config); \
	wait; status=0; \
	$(PYTHON) flow/full_verdict.py $(BUILD) $(FULL_ROUTES) $(foreach i,$(IMAGES),--release $(i):$(RELEASE_SEED_$(i))) \
	  --lpf $(LPF) > $(BUILD)/full/verdict.txt || status=1; \
	cat $(BUILD)/full/verdict.txt; \
	if test "$$(cat $(BUILD)/full/simulation.rc)" = 0; then echo "model and sim-full: pass"; \
	else echo "model and sim-full: FAIL (log in $(BUILD)/full/simulation.log)"; status=1; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/lint $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/locked $(BUILD)/bit $(BUILD)/release $(BUILD)/full \
	  $(BUILD)/stamp

-include tb/tb.mk
