DESIGN ?= design.json
OUT ?= build/flow
THREADS ?= 8
# a configuration's own flow settings, read over flow/settings.tcl
FLOW_SETTINGS ?=
export DESIGN OUT THREADS FLOW_SETTINGS

DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
export DESIGN_FILES

VIEWS ?= build/views
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the whole run
SIGNOFF_ARGS ?=
# parallel tool runs of the whole sign-off command
SIGNOFF_JOBS ?= 8
PYTHON_EXE ?= python3
export VIEWS

OPENROAD = openroad -no_splash -exit
CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py
# a configuration's own flow inputs beside its settings, such as foe_lp's pin table
FLOW_INPUTS ?=
FLOW_COMMON = flow/setup.tcl flow/settings.tcl flow/common.tcl $(FLOW_SETTINGS) $(FLOW_INPUTS)

.PHONY: synth floorplan pdn gpl scan place cts grt route eco final early check-floorplan check-floorplan-selftest paths image image-final

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pdn: $(OUT)/3_pdn.odb
gpl: $(OUT)/4_gpl.odb
scan: $(OUT)/4_scan.odb
place: $(OUT)/5_place.odb
cts: $(OUT)/6_cts.odb
grt: $(OUT)/7_grt.odb
route: $(OUT)/8_route.odb
eco: $(OUT)/8_eco.odb
final: $(OUT)/9_final.gds

# the register names come from a run of their own, since writing the design out part way
# through synthesis reorders it and changes what abc maps
$(OUT)/1_synth.v: $(DESIGN) $(DESIGN_FILES) flow/synth.tcl flow/synth_read.tcl flow/register_names.tcl flow/register_names.py flow/clock_gate_map.v flow/setup.tcl flow/settings.tcl
	mkdir -p $(OUT)
	TMPDIR=/tmp yosys -q -l $(OUT)/synth.log -c flow/synth.tcl
	TMPDIR=/tmp yosys -q -l $(OUT)/register_names.log -c flow/register_names.tcl
	cat $(OUT)/synth_stat.txt

$(OUT)/2_floorplan.odb: $(OUT)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl

$(OUT)/3_pdn.odb: $(OUT)/2_floorplan.odb flow/pdn.tcl $(FLOW_COMMON)
	$(OPENROAD) -log $(OUT)/pdn.log flow/pdn.tcl

$(OUT)/4_gpl.odb: $(OUT)/3_pdn.odb flow/global_place.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/gpl.log flow/global_place.tcl

$(OUT)/4_scan.odb: $(OUT)/4_gpl.odb flow/scan.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/scan.log flow/scan.tcl

$(OUT)/5_place.odb: $(OUT)/4_scan.odb flow/place.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/place.log flow/place.tcl

$(OUT)/6_cts.odb: $(OUT)/5_place.odb flow/cts.tcl $(FLOW_COMMON) constraints/foe_func.sdc constraints/foe_shift.sdc
	$(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl

$(OUT)/7_grt.odb: $(OUT)/6_cts.odb flow/grt.tcl $(FLOW_COMMON) constraints/foe_func.sdc constraints/foe_shift.sdc
	$(OPENROAD) -log $(OUT)/grt.log flow/grt.tcl

# the router's memory is held by the design rather than its threads (41.4 GB peak at 6 threads in
# a0-7, 41.9 GB at 8 in a0-8), and it runs alone in the chain, so it takes 12 of the 15 cores
ROUTE_THREADS ?= 12
# a detailed route holds about 41 GB, so the routes of A0 and foe_lp take turns under one lock
ROUTE_LOCK = flock build/.route.lock
$(OUT)/8_route.odb: $(OUT)/7_grt.odb flow/route.tcl $(FLOW_COMMON)
	THREADS=$(ROUTE_THREADS) $(ROUTE_LOCK) $(OPENROAD) -log $(OUT)/route.log flow/route.tcl

# an ECO detailed route holds the whole routed design, about 41 GB, so it runs alone; like the route
# stage it takes 12 threads, since its memory follows the wires and not the threads, and at 6 threads
# each of its iterations took 13 to 18 minutes in a0-17
ECO_THREADS ?= 12

# threshold-voltage swaps and hold buffers on the unfilled routed database, which route writes beside 8_route
# the swaps are chosen on the extracted database and applied to the routed one in a session of its
# own, since extraction drops the router's patches
$(OUT)/8_eco.odb: $(OUT)/8_route.odb flow/eco.tcl flow/eco_shift.tcl flow/eco_apply.tcl flow/eco_common.tcl scripts/setup_by_unit.tcl $(FLOW_COMMON) constraints/foe_func.sdc constraints/foe_shift.sdc
	$(OPENROAD) -log $(OUT)/eco.log flow/eco.tcl
	$(OPENROAD) -log $(OUT)/eco_shift.log flow/eco_shift.tcl
	THREADS=$(ECO_THREADS) $(ROUTE_LOCK) $(OPENROAD) -log $(OUT)/eco_apply.log flow/eco_apply.tcl

$(OUT)/9_final.gds: $(OUT)/8_eco.odb flow/final.tcl flow/gds.py scripts/setup_by_unit.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	$(OPENROAD) -log $(OUT)/final.log flow/final.tcl
	$(PYTHON_EXE) flow/gds.py $(OUT)/9_final.def $(OUT)/9_final.gds

# B0: timing ECO rounds on A0's routed database, each reading the round before it, then fill, the final
# extraction and GDS; A0's build folder is only read
B0 ?= build/b0
B0_PERIOD = 943
B0_ROUNDS = $(B0)/round1.odb
B0_COMMON = eco/b0_common.tcl flow/eco_common.tcl $(FLOW_COMMON) constraints/foe_func.sdc

.PHONY: b0 b0-bench b0-selftest
b0: $(B0)/9_final.gds

$(B0)/design.json: design.json scripts/design_variant.py
	mkdir -p $(B0)
	python3 scripts/design_variant.py design.json $@ $(B0_PERIOD)

# each round reads the one before it, and a new round gets a rule of its own at the end of B0_ROUNDS
# a round chooses its changes on the extracted database, and eco/b0_apply.tcl applies them, and
# routes what they touch, in a session without extraction
$(B0)/round1.odb: $(OUT)/8_eco.odb eco/b0_round1.tcl eco/b0_apply.tcl $(B0_COMMON)
	mkdir -p $(B0)
	A0_OUT=$(OUT) B0_OUT=$(B0) THREADS=4 $(OPENROAD) -log $(B0)/round1.log eco/b0_round1.tcl
	A0_OUT=$(OUT) B0_OUT=$(B0) ROUND=1 THREADS=$(ECO_THREADS) $(OPENROAD) -log $(B0)/round1_apply.log eco/b0_apply.tcl

$(B0)/8_eco.odb: $(lastword $(B0_ROUNDS)) eco/b0_fill.tcl $(B0_COMMON)
	A0_OUT=$(OUT) B0_OUT=$(B0) ROUND_DATABASE=$(lastword $(B0_ROUNDS)) $(OPENROAD) -log $(B0)/fill.log eco/b0_fill.tcl

$(B0)/9_final.gds: $(B0)/8_eco.odb flow/final.tcl flow/gds.py scripts/setup_by_unit.tcl $(FLOW_COMMON) constraints/foe_func.sdc
	OUT=$(B0) CLK_PERIOD=$(B0_PERIOD) $(OPENROAD) -log $(B0)/final.log flow/final.tcl
	$(PYTHON_EXE) flow/gds.py $(B0)/9_final.def $(B0)/9_final.gds

# the round's limits must stop a round over the cell budget or the SLVT cap, and its wire check a
# database with a net whose wires are gone
b0-selftest: $(OUT)/8_eco.odb
	B0_OUT=$(B0) THREADS=1 $(OPENROAD) tests/cases/eco_limits_selftest.tcl
	B0_OUT=$(B0) THREADS=1 DATABASE=$(OUT)/8_eco.odb $(OPENROAD) tests/cases/b0_wires_selftest.tcl

b0-bench: $(B0)/design.json
	signoff run signoff/foe_b0.toml --only lock,design,bench --out build/signoff/foe_b0-bench -j $(THREADS) -D a0=$(OUT) -D b0=$(B0)

# foe_lp: the clock-gated configuration at B0's period, built from synthesis by the same flow in a
# folder of its own; its design file defines FOE_CLOCK_GATING
LP ?= build/lp
LP_PERIOD = 943
LP_MAKE = CLK_PERIOD=$(LP_PERIOD) $(MAKE) DESIGN=$(LP)/design.json OUT=$(LP) FLOW_SETTINGS=flow/settings_lp.tcl FLOW_INPUTS=constraints/foe_pins.tsv

.PHONY: lp lp-%
lp: $(LP)/design.json
	$(LP_MAKE) final

# any stage of foe_lp, as lp-place or lp-cts
lp-%: $(LP)/design.json
	$(LP_MAKE) $*

# the stages decide in the flow's own make what is out of date
ifneq ($(OUT),$(LP))
$(LP)/9_final.gds: $(LP)/design.json FORCE
	$(LP_MAKE) final
endif

.PHONY: FORCE
FORCE:

$(LP)/design.json: design.json scripts/design_variant.py
	mkdir -p $(LP)
	python3 scripts/design_variant.py design.json $@ $(LP_PERIOD) FOE_CLOCK_GATING=1

# hand-off views of each revision: GDS, LEF abstract, Liberty at each corner in a session of its own,
# netlist, SPEF and SDC
VIEW_FILES = foe.gds foe.lef foe_SS.lib foe_TT.lib foe_FF.lib foe.v foe.spef foe_func.sdc
.PHONY: views views-a0 views-b0 views-lp
views: views-a0 views-b0
views-a0: $(addprefix $(VIEWS)/a0/,$(VIEW_FILES))
views-b0: $(addprefix $(VIEWS)/b0/,$(VIEW_FILES))
views-lp: $(addprefix $(VIEWS)/lp/,$(VIEW_FILES))

# arguments: revision, its build folder, its clock period in ps
define revision_views
$(VIEWS)/$(1)/foe.gds $(VIEWS)/$(1)/foe.v $(VIEWS)/$(1)/foe.spef $(VIEWS)/$(1)/foe_func.sdc &: $(2)/9_final.gds
	mkdir -p $(VIEWS)/$(1)
	cp $(2)/9_final.gds $(VIEWS)/$(1)/foe.gds
	cp $(2)/9_final.v $(VIEWS)/$(1)/foe.v
	cp $(2)/9_final.spef $(VIEWS)/$(1)/foe.spef
	cp $(2)/9_final.sdc $(VIEWS)/$(1)/foe_func.sdc

$(VIEWS)/$(1)/foe_TT.lib $(VIEWS)/$(1)/foe.lef &: $(2)/9_final.gds flow/views.tcl constraints/foe_func.sdc
	OUT=$(2) VIEWS=$(VIEWS)/$(1) CLK_PERIOD=$(3) VIEW_CORNER=TT $(OPENROAD) -log $(2)/views_TT.log flow/views.tcl

$(VIEWS)/$(1)/foe_SS.lib: $(2)/9_final.gds flow/views.tcl constraints/foe_func.sdc $(VIEWS)/$(1)/foe_TT.lib
	OUT=$(2) VIEWS=$(VIEWS)/$(1) CLK_PERIOD=$(3) VIEW_CORNER=SS $(OPENROAD) -log $(2)/views_SS.log flow/views.tcl

$(VIEWS)/$(1)/foe_FF.lib: $(2)/9_final.gds flow/views.tcl constraints/foe_func.sdc $(VIEWS)/$(1)/foe_SS.lib
	OUT=$(2) VIEWS=$(VIEWS)/$(1) CLK_PERIOD=$(3) VIEW_CORNER=FF $(OPENROAD) -log $(2)/views_FF.log flow/views.tcl
endef

$(eval $(call revision_views,a0,$(OUT),980))
$(eval $(call revision_views,b0,$(B0),$(B0_PERIOD)))
$(eval $(call revision_views,lp,$(LP),$(LP_PERIOD)))

# early timing reads the stitched database, so that the scan ports drive their chains
early: $(OUT)/4_scan.odb
	signoff run signoff/foe.toml --early $(OUT)/4_scan.odb --out build/signoff/early -j $(THREADS)

check-floorplan: $(OUT)/4_scan.odb
	$(CHECK_FLOORPLAN) $(OUT)/4_scan.odb flow/settings.tcl

# the check must fail on a corrupted placement and on corrupted settings
check-floorplan-selftest: $(OUT)/4_scan.odb
	$(OPENROAD) tests/cases/floorplan_corrupt_placement.tcl
	$(CHECK_FLOORPLAN) $(OUT)/selftest_corrupt.odb flow/settings.tcl > $(OUT)/selftest_corrupt.log; test $$? -eq 1
	grep -q "^FAIL  macro orientation" $(OUT)/selftest_corrupt.log
	grep -q "^FAIL  pin sides .*mac_rx_tvalid" $(OUT)/selftest_corrupt.log
	$(CHECK_FLOORPLAN) $(OUT)/4_scan.odb tests/cases/floorplan_bad_settings.tcl > $(OUT)/selftest_settings.log; test $$? -eq 1
	grep -q "^FAIL  setting signal layers" $(OUT)/selftest_settings.log
	grep -q "^FAIL  setting scan chains" $(OUT)/selftest_settings.log
	@echo "check_floorplan failed on both corrupted inputs, as it must"

paths: $(OUT)/5_place.odb
	CLK_PERIOD=980 $(OPENROAD) flow/report_paths.tcl
	CLK_PERIOD=943 $(OPENROAD) flow/report_paths.tcl

image: $(OUT)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

image-final: $(OUT)/9_final.gds
	IMAGE_STAGE=9_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

# verification
.PHONY: model cases bench function check

model:
	bash model/murphi/run.sh

cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/foe.toml --only lock,design,bench --out build/signoff/bench -j $(THREADS)

function:
	signoff run signoff/foe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(THREADS)

# runs whose stall check fails on the present design, listed in signoff/pending; the target fails
# while any of them fails
MISSED_RUNS = rx_gap_fill_runs
.PHONY: bench-misses
bench-misses: bench
	status=0; for run in $(MISSED_RUNS); do for period in 0.98 0.943; do \
	  build/signoff/bench/bench/obj/bench +test=$$run +period_ns=$$period > build/signoff/bench/$$run-$$period.log 2>&1; \
	  line=$$(grep -E '^BENCH (PASS|FAIL)' build/signoff/bench/$$run-$$period.log | head -1); \
	  echo "$$run at $$period ns: $${line:-no verdict}"; \
	  case "$$line" in "BENCH PASS"*) ;; *) status=1 ;; esac; \
	done; done; exit $$status

# the test command: function checks beside the flow through global placement and scan, then the checks
# on the stitched database
check:
	python3 scripts/run_checks.py \
	  "function=$(MAKE) function" :: \
	  "scan=$(MAKE) scan" \
	  "early=$(MAKE) early" \
	  "floorplan=$(MAKE) check-floorplan" \
	  "floorplan-selftest=$(MAKE) check-floorplan-selftest"

# four-state reset check in Icarus, and its check on planted faults
.PHONY: xcheck xcheck-selftest

xcheck:
	bash scripts/xcheck.sh

xcheck-selftest:
	bash scripts/xcheck_selftest.sh

# layout, clock and scan targets on the final database and netlist
CHECK_LAYOUT = openroad -python -exit scripts/check_layout.py
CHECK_CLOCKS = $(OPENROAD) scripts/check_clocks.tcl
CHECKS = build/checks
LAYOUT_FAILURES = "slvt share" "scan coverage" "scan balance" "scan chain ends" "lockup latches" \
  "macro orientation" "signal routing" "supply layers" "power-only layers"

.PHONY: check-layout check-layout-selftest check-clocks check-clocks-selftest scan-shift scan-shift-selftest

check-layout: $(OUT)/9_final.gds
	$(CHECK_LAYOUT) $(OUT)/9_final.odb flow/settings.tcl flow/pdn.tcl

# the check must fail on a copy of the final database with each target broken
check-layout-selftest: $(OUT)/9_final.gds
	mkdir -p $(CHECKS)
	openroad -python -exit tests/cases/layout_corrupt.py $(OUT)/9_final.odb $(CHECKS)/layout_corrupt.odb
	$(CHECK_LAYOUT) $(CHECKS)/layout_corrupt.odb flow/settings.tcl flow/pdn.tcl > $(CHECKS)/layout_corrupt.log; test $$? -eq 1
	for item in $(LAYOUT_FAILURES); do \
	  grep -q "^FAIL  $$item" $(CHECKS)/layout_corrupt.log || { echo "check_layout passed $$item on the corrupted database"; exit 1; }; \
	done
	@echo "check_layout failed on the corrupted database, as it must"

# one session for each corner, both on the one extracted SPEF
check-clocks: $(OUT)/9_final.gds
	status=0; for corner in SS FF; do \
	  DATABASE=$(OUT)/9_final.odb CORNER=$$corner SPEF=$(OUT)/9_final.spef $(CHECK_CLOCKS) || status=1; \
	done; exit $$status

# the check must fail without a clock tree, and with one port register moved down its clock branch
check-clocks-selftest: $(OUT)/5_place.odb $(OUT)/9_final.gds
	mkdir -p $(CHECKS)
	DATABASE=$(OUT)/5_place.odb CORNER=SS $(CHECK_CLOCKS) > $(CHECKS)/clocks_no_tree.log; test $$? -eq 1
	grep -q "^FAIL  insertion delay clk .*not built" $(CHECKS)/clocks_no_tree.log
	DATABASE=$(OUT)/9_final.odb TARGET=$(CHECKS)/clock_skew_corrupt.odb $(OPENROAD) tests/cases/clock_skew_corrupt.tcl
	DATABASE=$(CHECKS)/clock_skew_corrupt.odb CORNER=SS $(CHECK_CLOCKS) > $(CHECKS)/clocks_skew.log; test $$? -eq 1
	grep -q "^FAIL  port skew mac_rx inputs" $(CHECKS)/clocks_skew.log
	@echo "check_clocks failed on both bad inputs, as it must"

scan-shift: $(OUT)/9_final.gds
	python3 scripts/scan_shift.py $(OUT)/9_final.v $(CHECKS)/scan_shift

# the shift must pass on the small netlist and fail on copies with two links swapped, a scan input cut
# and a scan enable held low
scan-shift-selftest: $(OUT)/9_final.gds
	mkdir -p $(CHECKS)/scan_small_corrupt $(CHECKS)/scan_shift_corrupt
	python3 scripts/scan_shift.py tests/cases/scan_chain_small.v $(CHECKS)/scan_small
	python3 tests/cases/scan_shift_corrupt.py tests/cases/scan_chain_small.v $(CHECKS)/scan_small_corrupt/netlist.v
	python3 scripts/scan_shift.py $(CHECKS)/scan_small_corrupt/netlist.v $(CHECKS)/scan_small_corrupt > $(CHECKS)/scan_small_corrupt.log; test $$? -eq 1
	python3 tests/cases/scan_shift_corrupt.py $(OUT)/9_final.v $(CHECKS)/scan_shift_corrupt/netlist.v
	python3 scripts/scan_shift.py $(CHECKS)/scan_shift_corrupt/netlist.v $(CHECKS)/scan_shift_corrupt > $(CHECKS)/scan_shift_corrupt.log; test $$? -eq 1
	for log in $(CHECKS)/scan_small_corrupt.log $(CHECKS)/scan_shift_corrupt.log; do \
	  grep -q "^FAIL  chain 0 .*ends on scan_out\[1\]" $$log && grep -q "^FAIL  chain 2 .*reaches 0 scan inputs" $$log \
	    && grep -q "^FAIL  chain 3 .*simulation shows" $$log || { echo "scan_shift missed a fault in $$log"; exit 1; }; \
	done
	@echo "scan_shift failed on both corrupted netlists, as it must"

# setup slack at SS by unit, at the A0 and B0 periods
.PHONY: setup-report setup-report-selftest

setup-report: $(OUT)/9_final.gds
	mkdir -p $(CHECKS)
	DATABASE=$(OUT)/9_final.odb SPEF=$(OUT)/9_final.spef REPORT=$(CHECKS)/setup_by_unit.txt \
	  $(OPENROAD) scripts/setup_by_unit.tcl

# the report must fail without a database, and on an SDC whose period no longer follows CLK_PERIOD
setup-report-selftest: $(OUT)/9_final.gds
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/missing.odb
	DATABASE=$(CHECKS)/missing.odb SPEF=$(OUT)/9_final.spef REPORT=$(CHECKS)/setup_missing.txt \
	  $(OPENROAD) scripts/setup_by_unit.tcl > $(CHECKS)/setup_missing.log 2>&1; test $$? -eq 1
	grep -q "missing.odb does not exist" $(CHECKS)/setup_missing.log
	sed -f tests/cases/sdc_fixed_period.sed constraints/foe_func.sdc > $(CHECKS)/foe_func_fixed_period.sdc
	SDC=$(CHECKS)/foe_func_fixed_period.sdc DATABASE=$(OUT)/9_final.odb SPEF=$(OUT)/9_final.spef \
	  REPORT=$(CHECKS)/setup_fixed_period.txt $(OPENROAD) scripts/setup_by_unit.tcl > $(CHECKS)/setup_fixed_period.log 2>&1; \
	  test $$? -eq 1
	grep -q "clk has a period of 980.* at 943 ps" $(CHECKS)/setup_fixed_period.log
	@echo "setup_by_unit failed on both bad inputs, as it must"

# B0's own checks on its final database and netlist, at its period
.PHONY: check-layout-b0 check-clocks-b0 scan-shift-b0

check-layout-b0: $(B0)/9_final.gds
	$(CHECK_LAYOUT) $(B0)/9_final.odb flow/settings.tcl flow/pdn.tcl

# the clock check at SS and FF on a revision's final database: build folder, period in ps
revision_clocks = status=0; for corner in SS FF; do \
	  DATABASE=$(1)/9_final.odb CORNER=$$corner SPEF=$(1)/9_final.spef CLK_PERIOD=$(2) $(CHECK_CLOCKS) || status=1; \
	done; exit $$status

check-clocks-b0: $(B0)/9_final.gds
	$(call revision_clocks,$(B0),$(B0_PERIOD))

scan-shift-b0: $(B0)/9_final.gds
	python3 scripts/scan_shift.py $(B0)/9_final.v $(CHECKS)/scan_shift_b0

# foe_lp's own checks on its final database and netlist, at its period; the layout check also holds
# the standard cells placed and routed, fill and taps not counted, to the configuration's limit
LP_MAX_CELLS = 100000
.PHONY: check-layout-lp check-layout-lp-selftest check-clocks-lp scan-shift-lp

check-layout-lp: $(LP)/9_final.gds
	$(CHECK_LAYOUT) $(LP)/9_final.odb flow/settings.tcl flow/pdn.tcl $(LP_MAX_CELLS)

# the cell count must fail under a limit below the database's count
check-layout-lp-selftest: $(LP)/9_final.gds
	mkdir -p $(CHECKS)
	$(CHECK_LAYOUT) $(LP)/9_final.odb flow/settings.tcl flow/pdn.tcl 1000 > $(CHECKS)/layout_lp_cells.log; test $$? -eq 1
	grep -q "^FAIL  standard cells" $(CHECKS)/layout_lp_cells.log
	@echo "check_layout failed on a cell limit below the count, as it must"

check-clocks-lp: $(LP)/9_final.gds
	$(call revision_clocks,$(LP),$(LP_PERIOD))

scan-shift-lp: $(LP)/9_final.gds
	python3 scripts/scan_shift.py $(LP)/9_final.v $(CHECKS)/scan_shift_lp

# measurements: hold buffers by the class of endpoint that each serves, hold endpoints on the tree before
# its repair, and power by group and unit from a sign-off run's instance table
MEASURE = build/measure
HOLD_DATABASE ?= $(OUT)/6_cts.odb
HOLD_TREE ?= $(OUT)/6_cts_tree.odb
POWER_RUN ?= build/signoff/foe_lp
POWER_NETLIST ?= $(LP)/9_final.v
.PHONY: hold-buffers hold-endpoints power-groups

hold-buffers:
	mkdir -p $(MEASURE)
	DATABASE=$(HOLD_DATABASE) SPEF=placement REPORT=$(MEASURE)/hold_buffers.txt $(OPENROAD) scripts/hold_buffers.tcl

hold-endpoints:
	mkdir -p $(MEASURE)
	DATABASE=$(HOLD_TREE) REPORT=$(MEASURE)/hold_endpoints.txt $(OPENROAD) scripts/hold_endpoints.tcl

power-groups:
	python3 scripts/power_groups.py $(POWER_RUN) --netlist $(POWER_NETLIST) --limits signoff/foe.limits.toml

# foe_lp from synthesis to its sign-off and own checks
SIGNOFF_LP_JOBS ?= 6
.PHONY: signoff-lp
signoff-lp: $(LP)/9_final.gds
	python3 scripts/run_checks.py \
	  "signoff-lp=signoff run signoff/foe_lp.toml --out build/signoff/foe_lp -j $(SIGNOFF_LP_JOBS) $(SIGNOFF_ARGS) -D a0=$(OUT) -D lp=$(LP)" :: \
	  "layout-lp=$(MAKE) check-layout-lp THREADS=$(CHECK_THREADS)" \
	  "layout-lp-selftest=$(MAKE) check-layout-lp-selftest THREADS=$(CHECK_THREADS)" \
	  "clocks-lp=$(MAKE) check-clocks-lp THREADS=$(CHECK_THREADS)" \
	  "scan-shift-lp=$(MAKE) scan-shift-lp THREADS=$(CHECK_THREADS)" \
	  "views-lp=$(MAKE) views-lp"

# the whole sign-off: A0 to GDS, then in four chains side by side: the sign-off command on A0; B0's
# rounds, then the command on B0; the hand-off views and A0's own checks (at CHECK_THREADS each);
# B0's own checks and the four-state checks. A0's run starts at its GDS, since B0 and the views add
# about 30 minutes before B0's run can start. The two sign-off runs of a0-8 and b0-2 ran side by
# side within 35 GB, and each is bound by its routing check of about 95 minutes. The build of B0
# holds a lock that the chains which need B0 wait for, so that only one make builds it.
CHECK_THREADS ?= 2
SIGNOFF_B0_JOBS ?= 6
B0_LOCK = flock build/.b0.lock
.PHONY: signoff-a0
signoff-a0: $(OUT)/9_final.gds
	python3 scripts/run_checks.py \
	  "signoff=signoff run signoff/foe.toml --out build/signoff/foe -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)" :: \
	  "b0=$(B0_LOCK) $(MAKE) $(B0)/9_final.gds $(B0)/design.json" \
	  "signoff-b0=signoff run signoff/foe_b0.toml --out build/signoff/foe_b0 -j $(SIGNOFF_B0_JOBS) $(SIGNOFF_ARGS) -D a0=$(OUT) -D b0=$(B0)" :: \
	  "floorplan=$(MAKE) check-floorplan THREADS=$(CHECK_THREADS)" \
	  "floorplan-selftest=$(MAKE) check-floorplan-selftest THREADS=$(CHECK_THREADS)" \
	  "layout=$(MAKE) check-layout THREADS=$(CHECK_THREADS)" \
	  "layout-selftest=$(MAKE) check-layout-selftest THREADS=$(CHECK_THREADS)" \
	  "clocks=$(MAKE) check-clocks THREADS=$(CHECK_THREADS)" \
	  "clocks-selftest=$(MAKE) check-clocks-selftest THREADS=$(CHECK_THREADS)" \
	  "scan-shift=$(MAKE) scan-shift THREADS=$(CHECK_THREADS)" \
	  "scan-shift-selftest=$(MAKE) scan-shift-selftest THREADS=$(CHECK_THREADS)" \
	  "views=$(B0_LOCK) $(MAKE) views" :: \
	  "xcheck=$(MAKE) xcheck THREADS=$(CHECK_THREADS)" \
	  "xcheck-selftest=$(MAKE) xcheck-selftest THREADS=$(CHECK_THREADS)" \
	  "layout-b0=$(B0_LOCK) $(MAKE) check-layout-b0 THREADS=$(CHECK_THREADS)" \
	  "clocks-b0=$(B0_LOCK) $(MAKE) check-clocks-b0 THREADS=$(CHECK_THREADS)" \
	  "scan-shift-b0=$(B0_LOCK) $(MAKE) scan-shift-b0 THREADS=$(CHECK_THREADS)" \
	  "eco-limits-selftest=$(B0_LOCK) $(MAKE) b0-selftest"

# every configuration: A0 and B0 in one chain, foe_lp in another from its synthesis on, side by side.
# The two flows share the machine until their detailed routes, which take turns under the route lock.
# foe_lp's sign-off holds its outline to A0's final database, so its chain waits for A0's build, which
# the first chain makes under a lock of its own.
A0_LOCK = flock build/.a0.lock
.PHONY: signoff
signoff:
	mkdir -p build
	python3 scripts/run_checks.py \
	  "a0=$(A0_LOCK) $(MAKE) $(OUT)/9_final.gds" \
	  "signoff-a0=$(MAKE) signoff-a0" :: \
	  "lp=$(MAKE) lp" \
	  "a0-for-lp=$(A0_LOCK) $(MAKE) $(OUT)/9_final.gds" \
	  "signoff-lp=$(MAKE) signoff-lp"

# releases: the same whole build and sign-off as `make signoff`, with the release bars on every
# configuration (an open item fails); without --record, the record check compares the run's figures
# with runs/signoff.csv
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"
