PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
FLOW_HOME ?= /opt/orfs/flow

# implementation flow (ORFS)
NUM_CORES := 8
LANES ?= 6
FLOW_VARIANT ?= base

# placeholder top for trying the scripts before the RTL exists: make place STUB=1
ifeq ($(STUB),1)
FLOW_VARIANT := stub
STUB_SOURCES := build/flow/stub/handan_trm_stub.sv
FLOW_EXTRA := VERILOG_FILES=$(CURDIR)/$(STUB_SOURCES)
endif
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/handan_trm/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/handan_trm/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
GLOBAL_PLACED_ODB := $(FLOW_RESULTS)/3_3_place_gp.odb
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# DFFHQx4 has no scan twin, and the platform's own list would overwrite one set in config.mk
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*
FLOW_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) LANES=$(LANES) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_EXTRA)
FLOW_STAGE = OMP_NUM_THREADS=$(NUM_CORES) $(PYTHON) scripts/flow_stage.py --stamps $(FLOW_STAMPS) \
	--setting "lanes=$(LANES)" --setting "dont_use=$(FLOW_DONT_USE)" --setting "extra=$(FLOW_EXTRA)"

RTL_SOURCES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
SYNTH_INPUTS = $(CONSTRAINTS) $(RTL_SOURCES) $(STUB_SOURCES)
FLOORPLAN_INPUTS := flow/plan.py flow/protect.tcl flow/scan_clock.tcl flow/scan_swap.tcl flow/pins.tcl \
	flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/supplies.tcl flow/layer_rc.tcl
PLACE_INPUTS := flow/global_place.tcl flow/detail_place.tcl flow/scan_enable.tcl flow/test_buffers.tcl flow/supplies.tcl flow/layer_rc.tcl flow/scan_clock.tcl flow/scan_stitch.tcl flow/scan_order.py
CTS_INPUTS := flow/macro_clocks.tcl flow/post_cts.tcl flow/band_clocks.tcl flow/scan_clock.tcl flow/supplies.tcl flow/layer_rc.tcl
GRT_INPUTS := flow/supplies.tcl
ECO_INPUTS := flow/eco.tcl flow/eco_extract.tcl flow/supplies.tcl
ROUTE_INPUTS := flow/supplies.tcl scripts/route_gate.py


.PHONY: synth floorplan global-place place cts grt route eco eco-steps gds early check-flow check-floorplan check-faults ci-flow place-report picture

synth:
	$(FLOW_STAGE) --stage synth --config flow/config.mk --before "# floorplan" --inputs $(SYNTH_INPUTS) \
		--outputs $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc \
		-- $(FLOW_MAKE) do-yosys-canonicalize do-yosys do-1_synth

floorplan: synth
	$(FLOW_STAGE) --stage floorplan --after synth --config flow/config.mk --before "# placement" --inputs $(FLOORPLAN_INPUTS) \
		--outputs $(FLOW_RESULTS)/2_floorplan.odb \
		-- $(FLOW_MAKE) do-floorplan

global-place: floorplan
	$(FLOW_STAGE) --stage global-place --after floorplan --config flow/config.mk --before "# clock tree" --inputs $(PLACE_INPUTS) \
		--outputs $(GLOBAL_PLACED_ODB) \
		-- $(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place: global-place
	$(FLOW_STAGE) --stage place --after global-place --config flow/config.mk --before "# clock tree" --inputs $(PLACE_INPUTS) \
		--outputs $(PLACED_ODB) \
		-- $(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts: place
	$(FLOW_STAGE) --stage cts --after place --config flow/config.mk --before "# global and detailed routing" --inputs $(CTS_INPUTS) \
		--outputs $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
		-- $(FLOW_MAKE) do-cts

grt: cts
	$(FLOW_STAGE) --stage grt --after cts --config flow/config.mk --inputs $(GRT_INPUTS) \
		--outputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
		-- $(FLOW_MAKE) do-5_1_grt

# detailed routing starts only from a global route without overflow and with timing nearly met
route: grt
	$(PYTHON) scripts/route_gate.py --logs $(FLOW_LOGS) --reports $(FLOW_WORK)/reports/asap7/handan_trm/$(FLOW_VARIANT)
	$(FLOW_STAGE) --stage route --after grt --config flow/config.mk --inputs $(ROUTE_INPUTS) \
		--outputs $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc \
		-- $(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# repair on the extracted parasitics of the routed design, rerouting only the nets it touches
ECO_SPEF := $(FLOW_WORK)/objects/asap7/handan_trm/$(FLOW_VARIANT)/5_4_eco.spef
eco: route
	$(FLOW_STAGE) --stage eco --after route --config flow/config.mk --inputs $(ECO_INPUTS) \
		--outputs $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb \
		-- $(MAKE) --no-print-directory eco-steps

eco-steps:
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
		ECO_INPUT=5_3_fillcell.odb ECO_SPEF=$(ECO_SPEF)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_INPUT=5_3_fillcell.odb ECO_SPEF=$(ECO_SPEF)

# ECO=0 streams the routed database without the ECO stage
ECO ?= 1
GDS_AFTER := $(if $(filter 1,$(ECO)),eco,route)
gds: $(GDS_AFTER)
	$(FLOW_STAGE) --stage gds --after $(GDS_AFTER) --config flow/config.mk --inputs $(GRT_INPUTS) \
		--outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v \
		-- $(FLOW_MAKE) do-finish do-gds

FLOW_SETTINGS := $(FLOW_WORK)/settings.$(FLOW_VARIANT).txt

# the checks and the early sign-off run read the placed database, or with
# CHECK_AT=global-place the one from global placement, where the chains are already stitched
CHECK_AT ?= place
CHECKED_ODB = $(if $(filter global-place,$(CHECK_AT)),$(GLOBAL_PLACED_ODB),$(if $(filter final,$(CHECK_AT)),$(FINAL_ODB),$(PLACED_ODB)))
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

.PHONY: final
final: gds

early: $(CHECK_AT)
	signoff run signoff/handan_trm.toml -j $(NUM_CORES) --out build/signoff-early/$(FLOW_VARIANT) --early $(CHECKED_ODB)

$(FLOW_SETTINGS): flow/config.mk
	$(FLOW_MAKE) print-MAX_ROUTING_LAYER print-MIN_ROUTING_LAYER print-MACRO_ROWS_HALO_X \
		print-MACRO_ROWS_HALO_Y print-SCAN_CHAINS print-SLOW_LIB_FILES print-FAST_LIB_FILES > $@

check-floorplan: $(CHECK_AT) $(FLOW_SETTINGS)
	$(PYTHON) flow/bumps.py --lanes $(LANES) --check flow/bumps.toml
	openroad -python -no_init -exit scripts/check_floorplan.py --odb $(CHECKED_ODB) \
		--settings $(FLOW_SETTINGS) --lanes $(LANES) --stage $(CHECK_AT)

check-flow: $(CHECK_AT) $(FLOW_SETTINGS)
	CHECK_ODB=$(CHECKED_ODB) CHECK_SDC=constraints/handan_trm.sdc CHECK_SETTINGS=$(FLOW_SETTINGS) \
		CHECK_STAGE=$(CHECK_AT) openroad -no_init -exit scripts/check_flow.tcl

# CI stops after global placement: resizing and legalization would take it past 15 minutes
ci-flow:
	$(MAKE) --no-print-directory check-flow check-floorplan early CHECK_AT=global-place

check-faults: place $(FLOW_SETTINGS)
	$(PYTHON) scripts/check_faults.py --odb $(PLACED_ODB) --settings $(FLOW_SETTINGS) \
		--lanes $(LANES) --work $(FLOW_WORK)/faults/$(FLOW_VARIANT)

place-report: place $(FLOW_SETTINGS)
	REPORT_ODB=$(PLACED_ODB) REPORT_SETTINGS=$(FLOW_SETTINGS) REPORT_OUT=$(FLOW_WORK)/reports/$(FLOW_VARIANT)/place \
		DESIGN_FLOW_DIR=$(CURDIR)/flow LANES=$(LANES) openroad -no_init -exit scripts/place_report.tcl \
		> $(FLOW_WORK)/reports/$(FLOW_VARIANT)/place.log
	cat $(FLOW_WORK)/reports/$(FLOW_VARIANT)/place/summary.txt

PICTURE ?= $(FLOW_WORK)/reports/$(FLOW_VARIANT)/placement.png
picture: $(CHECK_AT)
	openroad -python -no_init -exit scripts/place_picture.py --dump $(CHECKED_ODB) $(FLOW_WORK)/shapes.$(FLOW_VARIANT).txt
	$(PYTHON) scripts/place_picture.py --draw $(FLOW_WORK)/shapes.$(FLOW_VARIANT).txt $(PICTURE)

# verification and sign-off
include model/model.mk
include scripts/gate/gate.mk

SIGNOFF := signoff run signoff/handan_trm.toml
SIGNOFF_OUT := build/signoff-runs

.PHONY: bench mutants ci

bench:
	$(SIGNOFF) --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only coverage,mutants -j 8 --out $(SIGNOFF_OUT)/mutants

ci: model-test bench mutants ci-flow

# the whole flow to GDS, the sign-off run and the project's own scripts; a miss
# of one still runs the others, and any miss fails the target. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
.PHONY: signoff
signoff: gds
	status=0; \
	$(SIGNOFF) -j 12 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory peak-ir || status=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_AT=final || status=1; \
	$(MAKE) --no-print-directory gate gate-faults peak-ir-faults || status=1; \
	exit $$status

# power and IR under the march on every macro, the other half of peak draw; the traffic
# load's figures come from the full run
.PHONY: bist-power peak-ir peak-ir-faults
bist-power:
	$(SIGNOFF) -D load=bist --only power,ir -j 8 --out $(SIGNOFF_OUT)/bist-power

peak-ir: bist-power
	$(PYTHON) scripts/peak_ir.py --load traffic build/signoff/handan_trm/report.json \
		--load bist $(SIGNOFF_OUT)/bist-power/report.json --out $(SIGNOFF_OUT)/peak-ir.txt

# the peak IR script must fail on a drop over the limit and on a report without IR
peak-ir-faults:
	! $(PYTHON) scripts/peak_ir.py --load traffic tests/cases/peak_ir/within_limit.json \
		--load bist tests/cases/peak_ir/over_limit.json
	! $(PYTHON) scripts/peak_ir.py --load traffic tests/cases/peak_ir/within_limit.json \
		--load bist tests/cases/peak_ir/ir_not_run.json
	$(PYTHON) scripts/peak_ir.py --load traffic tests/cases/peak_ir/within_limit.json \
		--load bist tests/cases/peak_ir/within_limit.json

# hand-off views for chip integration: GDS, netlist, extracted parasitics, an abstract LEF,
# and for every mode its SDC and a timing model at the slow and fast corners
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_MODES := func shift capture bist tap

.PHONY: handoff
handoff: gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	for mode in $(HANDOFF_MODES); do \
		for corner in slow fast; do \
			$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${mode}_$${corner} \
				CORNERS=$$corner HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) > $(HANDOFF_DIR)/$${mode}_$${corner}.log || exit 1; \
			test -s $(HANDOFF_DIR)/handan_trm_$${mode}_$${corner}.lib || exit 1; \
		done; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/handan_trm.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF_DIR)/handan_trm.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF_DIR)/handan_trm.spef
	ls $(HANDOFF_DIR)
