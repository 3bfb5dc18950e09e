DESIGN ?= design.json
OUT ?= build/flow
THREADS ?= 8
export OUT THREADS

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export DESIGN_FILES

OPENROAD = openroad -no_splash -exit
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py
FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/common.tcl

.PHONY: synth floorplan pdn place early check-floorplan check-floorplan-selftest paths image

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
place: $(OUT)/4_place.odb

$(OUT)/1_synth.v: $(DESIGN) $(DESIGN_FILES) flow/synth.tcl flow/clock_gate_map.v flow/setup.tcl flow/settings.tcl
	mkdir -p $(OUT)
	TMPDIR=/tmp yosys -q -l $(OUT)/synth.log -c flow/synth.tcl
	cat $(OUT)/synth_stat.txt

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl

$(OUT)/3_pdn.odb: $(OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(OUT)/pdn.log flow/pdn.tcl

$(OUT)/4_place.odb: $(OUT)/3_pdn.odb flow/place.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/place.log flow/place.tcl

early: $(OUT)/4_place.odb
	signoff run signoff/foe.toml --early $(OUT)/4_place.odb --out build/signoff/early

check-floorplan: $(OUT)/4_place.odb
	$(CHECK_FLOORPLAN) $(OUT)/4_place.odb flow/settings.tcl

# the check must fail on a corrupted placement and on corrupted settings
check-floorplan-selftest: $(OUT)/4_place.odb
	$(OPENROAD) tests/cases/floorplan_corrupt_placement.tcl
	$(CHECK_FLOORPLAN) $(OUT)/selftest_corrupt.odb flow/settings.tcl > $(OUT)/selftest_corrupt.log; test $$? -eq 1
	grep -q "^FAIL  macro orientation" $(OUT)/selftest_corrupt.log
	grep -q "^FAIL  pin sides .*mac_rx_tvalid" $(OUT)/selftest_corrupt.log
	$(CHECK_FLOORPLAN) $(OUT)/4_place.odb tests/cases/floorplan_bad_settings.tcl > $(OUT)/selftest_settings.log; test $$? -eq 1
	grep -q "^FAIL  setting signal layers" $(OUT)/selftest_settings.log
	grep -q "^FAIL  setting scan chains" $(OUT)/selftest_settings.log
	@echo "check_floorplan failed on both corrupted inputs, as it must"

paths: $(OUT)/4_place.odb
	CLK_PERIOD=980 $(OPENROAD) flow/report_paths.tcl
	CLK_PERIOD=943 $(OPENROAD) flow/report_paths.tcl

image: $(OUT)/4_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

# verification
.PHONY: model cases bench function check

model:
	bash model/murphi/run.sh

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/foe.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

function:
	signoff run signoff/foe.toml --only lock,design,bench,mutants --out build/signoff/function -j $(THREADS)

# the test command: function checks, the flow through placement and the checks on the placed database
check:
	python3 scripts/run_checks.py \
	  "function=$(MAKE) function" \
	  "place=$(MAKE) place" \
	  "early=$(MAKE) early" \
	  "floorplan=$(MAKE) check-floorplan" \
	  "floorplan-selftest=$(MAKE) check-floorplan-selftest"

# four-state reset check in Icarus, and its check on planted faults
.PHONY: xcheck xcheck-selftest

xcheck:
	bash scripts/xcheck.sh

xcheck-selftest:
	bash scripts/xcheck_selftest.sh
