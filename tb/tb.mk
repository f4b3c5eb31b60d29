TB_BUILD ?= $(or $(BUILD),build)/tb
TB_JOBS ?= 4

TB_SOURCES := tb/le_tb_pkg.sv tb/le_tb_serdes.sv tb/le_tb_link_end.sv tb/le_tb_host.sv \
  tb/le_tb_sram.sv tb/le_tb_spi_host.sv tb/le_tb_resets.sv \
  tb/le_tb_booking.sv tb/le_tb_notes.sv tb/le_tb_covers.sv tb/le_tb.sv
TB_STUB := tb/stub/le_tb_device.sv

# packages first, because verilator and iverilog need them before their users
TB_RTL_ALL = $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
TB_RTL_PKG = rtl/le_pkg.sv $(filter-out rtl/le_pkg.sv,$(filter %_pkg.sv,$(TB_RTL_ALL)))
TB_DESIGN = $(or $(RTL),$(TB_RTL_PKG) $(filter-out $(TB_RTL_PKG),$(TB_RTL_ALL))) $(sort $(wildcard sim/*.sv))

TB_VERILATOR := verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module le_tb -CFLAGS -O2 -j $(TB_JOBS)

TB_VARIANT_l2 := 0
TB_VARIANT_flow := 1
TB_IMAGES_NAMES := l2 flow

.PHONY: tb-l2 tb-flow tb-run tb-lint tb-selftest tb-selftest-resets tb-bounds tb-icarus tb-icarus-l2 tb-icarus-flow tb-icarus-stub sim-ci sim-full sim-resets sim-coverage coverage-selftest \
  sim-netlist-l2 sim-netlist-flow

tb-l2: $(TB_BUILD)/l2/Vle_tb
tb-flow: $(TB_BUILD)/flow/Vle_tb

$(TB_BUILD)/l2/Vle_tb $(TB_BUILD)/flow/Vle_tb: $(TB_SOURCES) $(TB_DESIGN)
	@echo "verilator $@"
	@mkdir -p $(@D)
	@$(TB_VERILATOR) -GVARIANT=$(TB_VARIANT_$(notdir $(@D))) --Mdir $(@D)/obj -o ../Vle_tb \
	  -Irtl $(TB_DESIGN) $(TB_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

# toggle points make the model's C++ several times larger, and at -O2 single units of it
# compiled for over ten minutes, so the coverage images compile their run-time code at -O1 and
# their construction code without optimization
TB_COV_VERILATOR := $(subst -CFLAGS -O2,-MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0,$(TB_VERILATOR))

$(TB_BUILD)/cov-l2/Vle_tb $(TB_BUILD)/cov-flow/Vle_tb: $(TB_SOURCES) $(TB_DESIGN) tb/coverage.vlt
	@echo "verilator $@"
	@mkdir -p $(@D)
	@$(TB_COV_VERILATOR) --coverage-line --coverage-toggle -GVARIANT=$(TB_VARIANT_$(subst cov-,,$(notdir $(@D)))) \
	  --Mdir $(@D)/obj -o ../Vle_tb -Irtl tb/coverage.vlt $(TB_DESIGN) $(TB_SOURCES) > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; false)

$(TB_BUILD)/stub-l2/Vle_tb $(TB_BUILD)/stub-flow/Vle_tb: $(TB_SOURCES) $(TB_STUB)
	@echo "verilator $@"
	@mkdir -p $(@D)
	@$(TB_VERILATOR) -GVARIANT=$(TB_VARIANT_$(subst stub-,,$(notdir $(@D)))) +define+LE_DUT=le_tb_device \
	  --Mdir $(@D)/obj -o ../Vle_tb $(TB_STUB) $(TB_SOURCES) > $(@D)/build.log 2>&1 \
	  || (tail -30 $(@D)/build.log; false)

# make tb-run SCENARIO=<folder> [LOG=<folder>] [TB_IMAGE=stub-l2] [TB_ARGS=+plant=...]
TB_VARIANT_OF = $(word 2,$(shell grep '^variant ' $(SCENARIO)/params.txt 2>/dev/null))
TB_IMAGE ?= $(TB_VARIANT_OF)
LOG ?= $(TB_BUILD)/log/$(notdir $(SCENARIO))

tb-run:
	@test -n "$(SCENARIO)" && test -n "$(TB_IMAGE)" || (echo "SCENARIO=<folder> with params.txt is required"; false)
	$(MAKE) --no-print-directory $(TB_BUILD)/$(TB_IMAGE)/Vle_tb
	mkdir -p $(LOG)
	($(TB_BUILD)/$(TB_IMAGE)/Vle_tb +scenario=$(SCENARIO) +table=$(SCENARIO) +log=$(LOG) $(TB_ARGS); \
	  echo $$? > $(LOG)/exit) | tee $(LOG)/sim.log; exit $$(cat $(LOG)/exit)

# behavioural testbench code: blocking assignments in clocked processes, computed delays,
# initialised variables, helpers that use part of a word and the stand-in's reset request flops,
# which are flopped and feed asynchronous resets as in the design, are all intended
tb-lint:
	verilator --lint-only -Wall -Wno-BLKSEQ -Wno-ZERODLY -Wno-PROCASSINIT -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET --timing --timescale 1ps/1ps --top-module le_tb +define+LE_DUT=le_tb_device \
	  $(TB_STUB) $(TB_SOURCES)

# the testbench against its stand-in device, then once per planted fault, each of which must fail
# with its own message
TB_PLANTS := crc:bad.CRC duplicate:no.request.outstanding drop:no.reply.for.lookup stall:no.reply.for \
  mirror:mirrors.differ time:time.limit counter:counter.hits.reads eye:from.the.sampling.point \
  miso:reserved.bits sram_hold:changed.*after.the.clock.edge spi_late:sampling.window spi_early:sampling.window
TB_CASE := $(TB_BUILD)/cases/selftest-l2

tb-selftest: $(TB_BUILD)/stub-l2/Vle_tb tb-selftest-resets
	python3 tb/selftest.py $(TB_CASE) --lookups 3000 --crc-errors 5,40 --reply-crc-errors 3,30
	$(MAKE) --no-print-directory tb-run SCENARIO=$(TB_CASE) TB_IMAGE=stub-l2 LOG=$(TB_BUILD)/log/selftest
	@set -e; for item in $(TB_PLANTS); do \
	  plant=$${item%%:*}; expect=$${item#*:}; log=$(TB_BUILD)/log/plant-$$plant; mkdir -p $$log; \
	  args="+plant=$$plant +watchdog_us=50"; test $$plant = time && args="+time_limit_us=30"; \
	  if $(TB_BUILD)/stub-l2/Vle_tb +scenario=$(TB_CASE) +table=$(TB_CASE) +log=$$log $$args \
	    > $$log/sim.log 2>&1; then echo "planted $$plant: the run passed"; exit 1; fi; \
	  grep -q "error: .*$$expect" $$log/sim.log || { echo "planted $$plant: no '$$expect' error"; exit 1; }; \
	  echo "planted $$plant: failed as it must: $$(grep -m1 "error: .*$$expect" $$log/sim.log)"; \
	done
	@set -e; for fault in params lookups sram; do \
	  case=$(TB_BUILD)/cases/broken-$$fault; log=$(TB_BUILD)/log/broken-$$fault; \
	  rm -rf $$case; cp -r $(TB_CASE) $$case; mkdir -p $$log; \
	  case $$fault in \
	    params) echo "lookups" >> $$case/params.txt; expect="params.txt line 10 not understood";; \
	    lookups) sed -i '$$d' $$case/lookups.txt; expect="lookups.txt ends after";; \
	    sram) sed -i '$$d' $$case/sram.hex; expect="has 32767 lines";; \
	  esac; \
	  if $(TB_BUILD)/stub-l2/Vle_tb +scenario=$$case +table=$$case +log=$$log > $$log/sim.log 2>&1; then \
	    echo "broken $$fault: the run passed"; exit 1; fi; \
	  grep -q "error: .*$$expect" $$log/sim.log || { echo "broken $$fault: no '$$expect' error"; exit 1; }; \
	  echo "broken $$fault: failed as it must: $$(grep -m1 "error: .*$$expect" $$log/sim.log)"; \
	done

# the stand-in through resets and retrains, whose replies the model checks, then once per fault
# planted in the stand-in, each of which the testbench or the model must catch
TB_RESET_SELFTEST := $(TB_BUILD)/cases/selftest-resets
TB_RESET_PLAN := core@t15000,sram_a@t22000/2000,tx@t28000,regs@33000
TB_RESET_PLANTS := reset_duplicate:no.request.outstanding reset_drop:no.reply.for.lookup \
  stale_hit:after.a.retrain error_not_in_flight:got.error.0000000 mirror_write:mirrors.differ \
  no_retrain:no.retrain regs_ready:reset.reported.ready status_locked:status.2...transmit.link.locked..is.high
# the host's forwarded clock stopped for 20 us after lookups 0 to 99, with a core reset 2 us into the
# stop, then a transmit reset held for 6 us with a STATUS read inside it and 2 us of rst_n low
TB_STOP_SELFTEST := $(TB_BUILD)/cases/selftest-stop
TB_STOP_ARGS := --variant l2 --seed 10 --lookups 1000 --rate-mlps 20 --pause 100/5000/20000/stop \
  --resets core@pause2000,tx@pause40000/6000,board@end/2000
TB_STOP_PLANTS := replay:no.request.outstanding status_locked:STATUS.bit.2

tb-selftest-resets: $(TB_BUILD)/stub-l2/Vle_tb
	python3 model/gen.py $(TB_RESET_SELFTEST) --variant l2 --seed 9 --lookups 4000 --resets $(TB_RESET_PLAN) > /dev/null
	@log=$(TB_BUILD)/log/selftest-resets; rm -rf $$log; mkdir -p $$log; \
	$(TB_BUILD)/stub-l2/Vle_tb +scenario=$(TB_RESET_SELFTEST) +table=$(TB_RESET_SELFTEST) +log=$$log \
	  > $$log/sim.log 2>&1 || { grep -m8 error: $$log/sim.log; exit 1; }; \
	python3 model/check.py $(TB_RESET_SELFTEST) $$log > $$log/check.log 2>&1 || { tail -20 $$log/check.log; exit 1; }; \
	echo "resets on the stand-in: $$(grep -c opens $$log/sim.log) windows, $$(tail -1 $$log/check.log)"
	@set -e; for item in $(TB_RESET_PLANTS); do \
	  plant=$${item%%:*}; expect=$${item#*:}; log=$(TB_BUILD)/log/plant-$$plant; rm -rf $$log; mkdir -p $$log; \
	  $(TB_BUILD)/stub-l2/Vle_tb +scenario=$(TB_RESET_SELFTEST) +table=$(TB_RESET_SELFTEST) +log=$$log \
	    +plant=$$plant +watchdog_us=50 > $$log/sim.log 2>&1 || true; \
	  python3 model/check.py $(TB_RESET_SELFTEST) $$log > $$log/check.log 2>&1 || true; \
	  if ! grep -q "error: .*$$expect" $$log/sim.log && ! grep -q "FAIL .*$$expect" $$log/check.log; then \
	    echo "planted $$plant: no '$$expect' failure"; exit 1; fi; \
	  echo "planted $$plant: failed as it must: $$(grep -h -m1 -E "(error:|FAIL) .*$$expect" $$log/sim.log $$log/check.log | head -1)"; \
	done
	python3 model/gen.py $(TB_STOP_SELFTEST) $(TB_STOP_ARGS) > /dev/null
	@log=$(TB_BUILD)/log/selftest-stop; rm -rf $$log; mkdir -p $$log; \
	$(TB_BUILD)/stub-l2/Vle_tb +scenario=$(TB_STOP_SELFTEST) +table=$(TB_STOP_SELFTEST) +log=$$log \
	  > $$log/sim.log 2>&1 || { grep -m8 error: $$log/sim.log; exit 1; }; \
	python3 model/check.py $(TB_STOP_SELFTEST) $$log > $$log/check.log 2>&1 || { tail -20 $$log/check.log; exit 1; }; \
	grep -q "forwarded clock runs again" $$log/sim.log || { echo "the stand-in's run did not stop the clock"; exit 1; }; \
	echo "clock stop on the stand-in: $$(grep -c opens $$log/sim.log) windows, $$(tail -1 $$log/check.log)"
	@set -e; for item in $(TB_STOP_PLANTS); do \
	  plant=$${item%%:*}; expect=$${item#*:}; log=$(TB_BUILD)/log/plant-stop-$$plant; rm -rf $$log; mkdir -p $$log; \
	  if $(TB_BUILD)/stub-l2/Vle_tb +scenario=$(TB_STOP_SELFTEST) +table=$(TB_STOP_SELFTEST) +log=$$log \
	    +plant=$$plant +watchdog_us=50 > $$log/sim.log 2>&1; then echo "planted $$plant: the run passed"; exit 1; fi; \
	  grep -q "error: .*$$expect" $$log/sim.log || { echo "planted $$plant: no '$$expect' error"; exit 1; }; \
	  echo "planted $$plant: failed as it must: $$(grep -m1 "error: .*$$expect" $$log/sim.log)"; \
	done

# four-state runs in icarus: the smoke scenario on each image, and a short one on the stand-in
# icarus prints a failed $error and still exits with 0, so the log is searched for it
TB_ICARUS_STUB_CASE := $(TB_BUILD)/cases/selftest-small

tb-icarus: $(foreach i,$(TB_IMAGES_NAMES),tb-icarus-$(i))

$(foreach i,$(TB_IMAGES_NAMES),tb-icarus-$(i)): tb-icarus-%: $(TB_BUILD)/ci/.generated
	@mkdir -p $(TB_BUILD)/icarus-$*/log
	iverilog -g2012 -Irtl -s le_tb -Ple_tb.VARIANT=$(TB_VARIANT_$*) -o $(TB_BUILD)/icarus-$*/le_tb.vvp \
	  $(TB_DESIGN) $(TB_SOURCES)
	@(vvp -n $(TB_BUILD)/icarus-$*/le_tb.vvp +scenario=$(TB_BUILD)/ci/smoke-$* +table=$(TB_BUILD)/ci/smoke-$* \
	  +log=$(TB_BUILD)/icarus-$*/log; echo $$? > $(TB_BUILD)/icarus-$*/exit) | tee $(TB_BUILD)/icarus-$*/sim.log; \
	  exit $$(cat $(TB_BUILD)/icarus-$*/exit)
	@! grep -m5 '^ERROR:' $(TB_BUILD)/icarus-$*/sim.log || { echo "tb-icarus-$*: assertions failed"; false; }

tb-icarus-stub:
	@mkdir -p $(TB_BUILD)/icarus-stub/log
	python3 tb/selftest.py $(TB_ICARUS_STUB_CASE) --lookups 200 --commands 1 --crc-errors 2 --reply-crc-errors 1
	iverilog -g2012 -DLE_DUT=le_tb_device -s le_tb -o $(TB_BUILD)/icarus-stub/le_tb.vvp $(TB_SOURCES) $(TB_STUB)
	@(vvp -n $(TB_BUILD)/icarus-stub/le_tb.vvp +scenario=$(TB_ICARUS_STUB_CASE) +table=$(TB_ICARUS_STUB_CASE) \
	  +log=$(TB_BUILD)/icarus-stub/log; echo $$? > $(TB_BUILD)/icarus-stub/exit) \
	  | tee $(TB_BUILD)/icarus-stub/sim.log; exit $$(cat $(TB_BUILD)/icarus-stub/exit)
	@if vvp -n $(TB_BUILD)/icarus-stub/le_tb.vvp +scenario=$(TB_ICARUS_STUB_CASE) +table=$(TB_ICARUS_STUB_CASE) \
	    +log=$(TB_BUILD)/icarus-stub/log +plant=unknown > $(TB_BUILD)/icarus-stub/plant.log 2>&1; then \
	  echo "planted unknown: the run passed"; exit 1; fi; \
	  grep -m1 "error: .*unknown control output" $(TB_BUILD)/icarus-stub/plant.log \
	  || { echo "planted unknown: no unknown output error"; exit 1; }

# scenario sets: each case runs on the image its params.txt names and is checked by the model;
# the pass stamps let make -j run cases side by side
TB_IMAGES := $(TB_BUILD)/l2/Vle_tb $(TB_BUILD)/flow/Vle_tb
TB_CASE_NAMES = $(shell awk '!/^#/ && NF {print $$1}' $(1))

$(TB_BUILD)/%/.generated: tests/cases/%.list tests/cases/%.sha256 model/gen.py
	python3 model/gen.py --batch $< --root $(@D) --digests $(word 2,$^)
	@touch $@

define TB_RUN_CASE
@log=$(TB_BUILD)/log/$(notdir $(@D))-$*; mkdir -p $$log; \
image=$$(awk '$$1 == "variant" {print $$2}' $(@D)/$*/params.txt); \
limit=""; case $* in *beyond*) limit="--latency-limit-ns 0";; esac; \
bound=$$(awk '$$1 == "$*" {print $$2}' $(or $(TB_BOUNDS_$(notdir $(@D))),/dev/null)); \
test -z "$$bound" || limit="--latency-limit-ns $$bound"; \
echo "run $(notdir $(@D))/$* on $$image$${bound:+, latency bound $$bound ns}"; \
if ! $(TB_BUILD)/$$image/Vle_tb +scenario=$(@D)/$* +table=$(@D)/$* +log=$$log $(TB_CASE_ARGS) > $$log/sim.log 2>&1; then \
  grep -E 'error|%Error|summary' $$log/sim.log | head -20; exit 1; fi; \
python3 model/check.py $$limit $(@D)/$* $$log > $$log/check.log 2>&1 || { tail -30 $$log/check.log; exit 1; }; \
grep -E '^(rate M/s \(|latency max ns|crossing wait max ns|PASS)' $$log/check.log | sed "s|^|$*: |"; \
if [ -n "$$bound" ]; then \
  worst=$$(awk '/^latency max ns:/ {print $$4}' $$log/check.log); \
  test -n "$$worst" || { echo "$*: FAIL, no latency max in $$log/check.log"; exit 1; }; \
  if awk -v worst=$$worst 'BEGIN {exit !(worst <= $(TB_LATENCY_NS))}'; then \
    echo "$*: FAIL, $$worst ns meets $(TB_LATENCY_NS) ns, so its entry in $(TB_BOUNDS_$(notdir $(@D))) must go"; exit 1; fi; \
fi
@touch $@
endef

$(TB_BUILD)/ci/%.pass: $(TB_BUILD)/ci/.generated $(TB_IMAGES)
	$(TB_RUN_CASE)

$(TB_BUILD)/release/%.pass: $(TB_BUILD)/release/.generated $(TB_IMAGES)
	$(TB_RUN_CASE)

$(TB_BUILD)/netlist/%.pass: $(TB_BUILD)/netlist/.generated $(TB_IMAGES)
	$(TB_RUN_CASE)

# the covers' counts of a set, per image; model/check.py has already failed every run whose named
# covers stayed at zero, and every cover must be named for some image's scenarios in some set
TB_COVER_LISTS := tests/cases/ci.list tests/cases/netlist.list tests/cases/resets.list

sim-ci: $(patsubst %,$(TB_BUILD)/ci/%.pass,$(call TB_CASE_NAMES,tests/cases/ci.list)) \
  $(patsubst %,$(TB_BUILD)/netlist/%.pass,$(call TB_CASE_NAMES,tests/cases/netlist.list)) tb-selftest
	python3 tb/covers.py $(TB_COVER_LISTS) --sum ci netlist --root $(TB_BUILD)

sim-full: $(patsubst %,$(TB_BUILD)/release/%.pass,$(call TB_CASE_NAMES,tests/cases/release.list))

# reset and retrain scenarios: the CI set of tests/cases/resets.list, each checked with the rule for
# requests in flight across the windows that the testbench logs
# a scenario of tests/cases/resets.bounds is checked against its derived bound instead of 2,000 ns,
# and it fails when its worst latency meets 2,000 ns, so the list cannot go stale
TB_LATENCY_NS := 2000
TB_BOUNDS_resets := tests/cases/resets.bounds

$(TB_BUILD)/resets/%.pass: $(TB_BUILD)/resets/.generated $(TB_IMAGES) $(TB_BOUNDS_resets)
	$(TB_RUN_CASE)

sim-resets: tb-bounds $(patsubst %,$(TB_BUILD)/resets/%.pass,$(call TB_CASE_NAMES,tests/cases/resets.list))
	python3 tb/covers.py $(TB_COVER_LISTS) --sum resets --root $(TB_BUILD)

# every entry names a scenario of the set and a bound above 2,000 ns
tb-bounds:
	@awk 'NR == FNR { if (!/^#/ && NF) listed[$$1] = 1; next } \
	  /^#/ || !NF { next } \
	  !($$1 in listed) || $$2 !~ /^[0-9]+$$/ || $$2 <= $(TB_LATENCY_NS) || NF < 3 \
	    { print FILENAME ":" FNR ": not a scenario of the set with a bound above $(TB_LATENCY_NS) ns: " $$0; bad = 1 } \
	  END { exit bad }' tests/cases/resets.list $(TB_BOUNDS_resets)

# line and toggle coverage of rtl/ per image, over the CI, empty-table and reset scenarios and the
# unit testbenches of the update engine, the register port and the clocking; every line that
# nothing reaches must be listed with its reason in tests/cases/coverage.waived
TB_COVERAGE := $(TB_BUILD)/coverage
TB_COV_IMAGES := $(TB_BUILD)/cov-l2/Vle_tb $(TB_BUILD)/cov-flow/Vle_tb
TB_COV_RUNS = $(foreach set,ci netlist resets,$(patsubst %,$(TB_COVERAGE)/$(set)/%.dat,$(call TB_CASE_NAMES,tests/cases/$(set).list)))
TB_COV_UNITS := $(foreach i,$(TB_IMAGES_NAMES),$(TB_COVERAGE)/unit/update-$(i).dat $(TB_COVERAGE)/unit/regs-$(i).dat) \
  $(TB_COVERAGE)/unit/clocks.dat

define TB_COVERAGE_RUN
@case=$(TB_BUILD)/$(notdir $(@D))/$*; log=$(TB_BUILD)/log/coverage-$(notdir $(@D))-$*; rm -rf $$log; mkdir -p $$log $(@D); \
image=cov-$$(awk '$$1 == "variant" {print $$2}' $$case/params.txt); \
echo "coverage of $(notdir $(@D))/$* on $$image"; \
$(TB_BUILD)/$$image/Vle_tb +scenario=$$case +table=$$case +log=$$log +verilator+coverage+file+$@.tmp \
  > $$log/sim.log 2>&1 || { grep -E -m4 'error|summary' $$log/sim.log; exit 1; }
@mv $@.tmp $@
endef

$(TB_COVERAGE)/ci/%.dat: $(TB_BUILD)/ci/.generated $(TB_COV_IMAGES)
	$(TB_COVERAGE_RUN)

$(TB_COVERAGE)/netlist/%.dat: $(TB_BUILD)/netlist/.generated $(TB_COV_IMAGES)
	$(TB_COVERAGE_RUN)

$(TB_COVERAGE)/resets/%.dat: $(TB_BUILD)/resets/.generated $(TB_COV_IMAGES)
	$(TB_COVERAGE_RUN)

TB_UNIT_UPDATE := rtl/le_pkg.sv rtl/core/le_hash_pkg.sv rtl/core/le_ecc_pkg.sv rtl/core/le_core_pkg.sv rtl/core/le_update.sv
TB_UNIT_REGS := rtl/le_pkg.sv rtl/common/le_sync.sv rtl/shell/le_spi_target.sv rtl/shell/le_regs_agent.sv \
  rtl/shell/le_regs_request.sv rtl/shell/le_sram_counters.sv rtl/shell/le_regs.sv
TB_UNIT_VERILATOR := verilator --binary --timing -j $(TB_JOBS) -Wno-fatal --coverage-line --coverage-toggle -Itb/unit/mgmt

$(TB_COVERAGE)/unit/update-%.dat: $(TB_UNIT_UPDATE) tb/unit/mgmt/tb_update.sv tb/unit/mgmt/update_cases.py
	@mkdir -p $(@D)
	python3 tb/unit/mgmt/update_cases.py $* $(@D)/update-$*.cases
	$(TB_UNIT_VERILATOR) -GVARIANT=$(TB_VARIANT_$*) --top-module tb_update -Mdir $(@D)/update-$* -o tb_update \
	  $(TB_UNIT_UPDATE) tb/unit/mgmt/tb_update.sv > $(@D)/update-$*.build.log 2>&1 || { tail -20 $(@D)/update-$*.build.log; false; }
	$(@D)/update-$*/tb_update +cases=$(@D)/update-$*.cases +verilator+coverage+file+$@.tmp > $(@D)/update-$*.log 2>&1 \
	  || { tail -20 $(@D)/update-$*.log; false; }
	@grep -E '^[a-z_]+: [1-9][0-9]* passed, 0 failed$$' $(@D)/update-$*.log
	@mv $@.tmp $@

$(TB_COVERAGE)/unit/regs-%.dat: $(TB_UNIT_REGS) tb/unit/mgmt/tb_regs.sv
	@mkdir -p $(@D)
	$(TB_UNIT_VERILATOR) --top-module tb_regs -Mdir $(@D)/regs-$* -o tb_regs $(TB_UNIT_REGS) tb/unit/mgmt/tb_regs.sv \
	  > $(@D)/regs-$*.build.log 2>&1 || { tail -20 $(@D)/regs-$*.build.log; false; }
	$(@D)/regs-$*/tb_regs +flow=$(TB_VARIANT_$*) +verilator+coverage+file+$@.tmp > $(@D)/regs-$*.log 2>&1 \
	  || { tail -20 $(@D)/regs-$*.log; false; }
	@grep -E '^[a-z_]+: [1-9][0-9]* passed, 0 failed$$' $(@D)/regs-$*.log
	@mv $@.tmp $@

# the board reset pin pulled low while the clocks run, which no scenario does
TB_UNIT_CLOCKS := rtl/common/le_reset_sync.sv rtl/shell/le_clocks.sv sim/EHXPLLL.sv sim/FD1S3BX.sv

$(TB_COVERAGE)/unit/clocks.dat: $(TB_UNIT_CLOCKS) tb/unit/clocks/tb_clocks.sv
	@mkdir -p $(@D)
	$(TB_UNIT_VERILATOR) --timescale 1ps/1ps --top-module tb_clocks -Mdir $(@D)/clocks -o tb_clocks $(TB_UNIT_CLOCKS) \
	  tb/unit/clocks/tb_clocks.sv > $(@D)/clocks.build.log 2>&1 || { tail -20 $(@D)/clocks.build.log; false; }
	$(@D)/clocks/tb_clocks +verilator+coverage+file+$@.tmp > $(@D)/clocks.log 2>&1 || { tail -20 $(@D)/clocks.log; false; }
	@grep -E '^[a-z_]+: [1-9][0-9]* passed, 0 failed$$' $(@D)/clocks.log
	@mv $@.tmp $@

# the scenario runs of each image merged; the unit testbenches add their lines but not their
# toggle points, whose instances lie outside the image
TB_COV_UNIT_ARGS := $(foreach i,$(TB_IMAGES_NAMES),--unit $(i) $(TB_COVERAGE)/unit/update-$(i).dat \
  --unit $(i) $(TB_COVERAGE)/unit/regs-$(i).dat --unit $(i) $(TB_COVERAGE)/unit/clocks.dat)

$(TB_COVERAGE)/summary.txt: $(TB_COV_RUNS) $(TB_COV_UNITS) tb/coverage.py tests/cases/coverage.waived
	@set -e; for image in $(TB_IMAGES_NAMES); do \
	  runs=$$(for file in $(TB_COV_RUNS); do \
	    group=$$(basename $$(dirname $$file)); name=$$(basename $$file .dat); \
	    if grep -q "^variant $$image$$" $(TB_BUILD)/$$group/$$name/params.txt; then echo $$file; fi; done); \
	  verilator_coverage --write $(TB_COVERAGE)/$$image.dat $$runs; \
	done
	python3 tb/coverage.py --image l2 $(TB_COVERAGE)/l2.dat --image flow $(TB_COVERAGE)/flow.dat \
	  --uncovered > $(TB_COVERAGE)/scenarios.txt
	python3 tb/coverage.py --image l2 $(TB_COVERAGE)/l2.dat --image flow $(TB_COVERAGE)/flow.dat $(TB_COV_UNIT_ARGS) \
	  --threshold 90 --waived tests/cases/coverage.waived --uncovered > $@.tmp || { cat $@.tmp; false; }
	@mv $@.tmp $@

sim-coverage: $(TB_COVERAGE)/summary.txt
	@cat $<

coverage-selftest:
	python3 tb/coverage.py --self-test

# the empty-table scenario on the stitched netlist, with yosys's cell models and the
# project's own for the primitives yosys leaves as black boxes (sim/, sim/netlist/); yosys's
# library is read without its Diamond wrappers, which sim/ models with their own delays.
# The netlist's C++ is compiled at -O1, because at -O2 a single unit of it ran for over 14 minutes.
# The netlist has no backdoor into its bank RAMs, so the table is not read back after its run.
NETLIST_LIB = $(firstword $(shell yosys-config --datdir))/ecp5
NETLIST_MODELS := $(sort $(wildcard sim/netlist/*.sv))

$(TB_BUILD)/netlist-l2/Vle_tb $(TB_BUILD)/netlist-flow/Vle_tb: $(TB_BUILD)/netlist-%/Vle_tb: $(BUILD)/netlist/%.v \
    $(TB_SOURCES) $(SIM_MODELS) $(NETLIST_MODELS)
	@echo "verilator $@"
	@mkdir -p $(@D)
	@test -f $(NETLIST_LIB)/common_sim.vh || (echo "no yosys ECP5 cell library in $(NETLIST_LIB)"; false)
	@$(TB_VERILATOR) -CFLAGS -O1 --build-jobs $(TB_JOBS) -GVARIANT=$(TB_VARIANT_$*) +define+LE_DUT_PARAMETERS= +define+NO_INCLUDES \
	  --Mdir $(@D)/obj -o ../Vle_tb $(NETLIST_LIB)/common_sim.vh $(NETLIST_LIB)/ccu2c_sim.vh $< \
	  $(SIM_MODELS) $(NETLIST_MODELS) $(TB_SOURCES) > $(@D)/build.log 2>&1 || (tail -30 $(@D)/build.log; false)

define TB_NETLIST_RUN
sim-netlist-$(1): $(TB_BUILD)/netlist-$(1)/Vle_tb $(TB_BUILD)/netlist/.generated
	@log=$(TB_BUILD)/log/netlist-$(1); case=$(TB_BUILD)/netlist/empty-$(1); rm -rf $$$$log; mkdir -p $$$$log; \
	echo "run $$$$case on the $(1) netlist"; start=$$$$(date +%s); \
	$(TB_BUILD)/netlist-$(1)/Vle_tb +scenario=$$$$case +log=$$$$log $(TB_ARGS) > $$$$log/sim.log 2>&1; status=$$$$?; \
	echo "simulation took $$$$(( $$$$(date +%s) - start )) s"; grep -E 'error|summary' $$$$log/sim.log | head -20; \
	test $$$$status = 0 || exit 1; \
	python3 model/check.py --no-readback $$$$case $$$$log > $$$$log/check.log 2>&1 || { tail -30 $$$$log/check.log; exit 1; }; \
	tail -8 $$$$log/check.log
endef
$(foreach i,$(TB_IMAGES_NAMES),$(eval $(call TB_NETLIST_RUN,$(i))))
