# Traffic analyzer build and test

SHELL    := /bin/bash
# Debian's Python (with the packages of tools/setup.sh) ahead of any other python3 on PATH
export PATH := /usr/local/bin:/usr/bin:$(PATH)
BUILD    ?= build
PYTHON   ?= python3
SEEDS    ?= 1 2 3 4
RTL_PKG  := rtl/pkg/tpa_pkg.sv
RTL      := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(shell find rtl -name '*.sv')))
SIM_ECP5 := $(sort $(wildcard sim/ecp5/*.v))


.PHONY: test docs regmap lint model-test unit tb synth pack split crossings start-values pins mutants model full full-pnr tb-full release clean setup check-tools release-coverage release-netlist release-four-state release-power-up release-compat unit-link-taps release-flash
UNITS := link core tracker host capture

# CI entry point; runs its stages side by side under make -j
test: docs regmap lint model-test unit tb pack split crossings start-values pins mutants
	@echo "make test: every stage finished"

# register tables and C header as the register source gives them, and both
# images compatible with the fixed maps of earlier releases
regmap:
	$(PYTHON) tools/regmap.py check
	$(PYTHON) tools/regmap.py compat

# every document parses as reStructuredText
docs:
	@set -e; for doc in doc/*.rst; do echo "docs: $$doc"; $(PYTHON) -m docutils --halt=2 --report=2 $$doc /dev/null; done

# lint every RTL file under the top level
lint:
	@echo "lint: verilator -Wall on $(words $(RTL)) RTL files"
	verilator --lint-only -Wall --timing tools/lint.vlt $(RTL) $(SIM_ECP5) --top-module tpa_top

# reference model unit tests
model-test:
	cd model && $(PYTHON) -m pytest -q tests

# unit testbenches
unit: $(addprefix unit-,$(UNITS))
unit-%:
	bash tb/unit/$*/run.sh

# eye measurement at trained taps across the range and at other tap sizes
unit-link-taps:
	JOBS=$${EYE_JOBS:-3} bash tb/unit/link/eye.sh --taps

# top-level testbench, short cases
tb:
	bash tb/top/run.sh --ci

# synthesis of both images
synth: synth-shipping synth-upgrade
synth-%:
	tools/cached $(BUILD)/stamps synth-$* "rtl sim/ecp5 flow/synth.sh" -- bash flow/synth.sh $*

# pack both images for the device
pack: pack-shipping pack-upgrade
pack-%: synth-%
	bash flow/pack.sh $*

# no net from one port half into the other, before any placement
split: split-self-check split-shipping split-upgrade
split-self-check:
	$(PYTHON) flow/port_split.py --self-check tests/cases/port_split
split-%: synth-%
	$(PYTHON) flow/port_split.py $(BUILD)/$*/tpa_top.json --image $*

# no logic between a Gray count's register and its synchronizer, before any placement
crossings: crossings-self-check crossings-shipping crossings-upgrade
crossings-self-check:
	$(PYTHON) flow/crossings.py --self-check tests/cases/crossings
crossings-%: synth-%
	$(PYTHON) flow/crossings.py --netlist $(BUILD)/$*/tpa_top.json --structure-only

# no reset flip-flop without a declared start value feeds declared state, at the RTL
start-values: start-values-shipping start-values-upgrade
start-values-%:
	$(PYTHON) flow/start_values.py --image $* --out $(BUILD)/start_values

# pin plan against its rules, with the pin document and the pin list
pins:
	$(PYTHON) flow/pinplan.py --check constraints/tpa.lpf --doc doc/pins.rst --pinlist doc/pinlist.csv

# planted faults must be caught
mutants:
	$(PYTHON) tools/mutants.py run

# protocol models, outside CI
model:
	bash model/murphi/run.sh

# full-size runs, outside CI: place and route of both images on every seed,
# every top-level case at full length, the release checks, and the flash
# image with its check and the bundle from the committed seed's bitstreams
full: check-tools full-pnr tb-full release release-flash
full-pnr: check-tools
	bash flow/full.sh $(SEEDS)
tb-full: check-tools
	bash tb/top/run.sh --full

# release checks, outside CI
release: check-tools release-coverage release-netlist release-four-state release-power-up release-compat
release-coverage: check-tools
	bash tb/release/coverage.sh
release-netlist: check-tools
	bash tb/release/netlist_smoke.sh
release-four-state: check-tools
	bash tb/release/four_state.sh
release-power-up: check-tools
	bash tb/release/power_up.sh
# both runs always run, and the target fails if either does
release-compat: check-tools
	@status=0; \
	bash tb/top/compat.sh --all-v1 e1ea3f0 || status=1; \
	OUT=$(BUILD)/compat-swapped bash tb/top/compat.sh --all-v1 --swap-images e1ea3f0 || status=1; \
	exit $$status

# flash image, its check with three bad images, and the bundle, after the
# place and route
release-flash: full-pnr
	$(MAKE) flash
	$(MAKE) flash-check SELF_CHECK=1
	$(MAKE) bundle

# Debian packages of every target, and the tool check of the long runs
setup:
	bash tools/setup.sh
check-tools:
	bash tools/setup.sh --check

# Configuration flash image from the committed seed's bitstreams, its
# read-back check (SELF_CHECK=1 adds three bad images that must fail) and the
# release bundle, outside CI after full-pnr
.PHONY: flash flash-check bundle
FLASH_SEED ?= 1
FLASH      ?= $(BUILD)/flash/tpa_flash.bin
FLASH_RUNS := $(BUILD)/pnr-shipping-s$(FLASH_SEED) $(BUILD)/pnr-upgrade-s$(FLASH_SEED)
flash:
	$(PYTHON) flow/flash.py --shipping $(word 1,$(FLASH_RUNS))/tpa_top.bit \
	  --upgrade $(word 2,$(FLASH_RUNS))/tpa_top.bit --out $(BUILD)/flash/tpa_flash.bin
FLASH_INPUTS := --work $(BUILD)/flash/check \
  --shipping-config $(word 1,$(FLASH_RUNS))/tpa_top_identity.config \
  --upgrade-config $(word 2,$(FLASH_RUNS))/tpa_top_identity.config
flash-check:
	$(PYTHON) flow/flash_check.py $(FLASH) $(FLASH_INPUTS) \
	  $(if $(SELF_CHECK),--self-check --upgrade-bit $(word 2,$(FLASH_RUNS))/tpa_top.bit)
bundle: flash
	$(PYTHON) flow/flash_check.py $(BUILD)/flash/tpa_flash.bin $(FLASH_INPUTS)
	@set -e; for file in doc/pinlist.csv include/tpa_regs.h; do \
	  [ -s $$file ] || { echo "bundle: FAIL: no $$file"; exit 1; }; done
	rm -rf $(BUILD)/bundle && mkdir -p $(BUILD)/bundle
	cp $(word 1,$(FLASH_RUNS))/tpa_top.bit $(BUILD)/bundle/tpa_shipping.bit
	cp $(word 2,$(FLASH_RUNS))/tpa_top.bit $(BUILD)/bundle/tpa_upgrade.bit
	cp $(BUILD)/flash/tpa_flash.bin doc/pinlist.csv include/tpa_regs.h $(BUILD)/bundle/
	cd $(BUILD)/bundle && sha256sum tpa_shipping.bit tpa_upgrade.bit tpa_flash.bin pinlist.csv tpa_regs.h > SHA256SUMS
	@echo "bundle: wrote $(BUILD)/bundle"; cat $(BUILD)/bundle/SHA256SUMS

clean:
	rm -rf $(BUILD)/*
