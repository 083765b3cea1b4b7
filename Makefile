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
PLACE_INPUTS := flow/global_place.tcl flow/spare_cells.tcl flow/detail_place.tcl flow/scan_enable.tcl flow/test_buffers.tcl flow/supplies.tcl flow/layer_rc.tcl flow/scan_clock.tcl flow/scan_stitch.tcl flow/scan_order.py
CTS_INPUTS := flow/macro_clocks.tcl flow/post_cts.tcl flow/band_clocks.tcl flow/port_registers.tcl flow/scan_clock.tcl flow/supplies.tcl flow/layer_rc.tcl
GRT_INPUTS := flow/supplies.tcl
ECO_INPUTS := flow/eco.tcl flow/eco_extract.tcl flow/port_registers.tcl flow/cut_keepouts.tcl flow/supplies.tcl
ROUTE_INPUTS := flow/detail_route.tcl flow/cut_keepouts.tcl flow/supplies.tcl scripts/route_gate.py


.PHONY: synth floorplan global-place place cts grt route eco eco-steps gds early check-flow check-floorplan check-faults hop-fault scan-port-fault ci-flow place-report picture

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

# The routed wires ran longer than the global route's, and the ECO stage found 247 pins over
# the slew limit on the routed database of the last run, so the repair at global route
# keeps a fifth of the limit in hand.
GRT_SLEW_MARGIN := 20
grt: cts
	$(FLOW_STAGE) --stage grt --after cts --config flow/config.mk --inputs $(GRT_INPUTS) \
		--setting "slew_margin=$(GRT_SLEW_MARGIN)" \
		--outputs $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
		-- $(FLOW_MAKE) SLEW_MARGIN=$(GRT_SLEW_MARGIN) do-5_1_grt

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
# the ECO writes its database over 5_route.odb, which ECO=0 lays again from the routed one
GDS_STEPS := $(if $(filter 1,$(ECO)),,do-5_route do-5_route.sdc) do-finish do-gds
gds: $(GDS_AFTER)
	$(FLOW_STAGE) --stage gds --after $(GDS_AFTER) --config flow/config.mk --inputs $(GRT_INPUTS) \
		--outputs $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v \
		-- $(FLOW_MAKE) $(GDS_STEPS)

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
	$(MAKE) --no-print-directory check-flow check-floorplan hop-fault scan-port-fault early CHECK_AT=global-place

# the hop check must fail once a chain cell is moved to the far corner of the die
HOP_FAULT := $(FLOW_WORK)/faults/$(FLOW_VARIANT)/hop_long
hop-fault: $(CHECK_AT) $(FLOW_SETTINGS)
	mkdir -p $(dir $(HOP_FAULT))
	openroad -python -no_init -exit scripts/flow_fault.py --fault hop_long --input $(CHECKED_ODB) --output $(HOP_FAULT).odb
	! openroad -python -no_init -exit scripts/check_floorplan.py --odb $(HOP_FAULT).odb \
		--settings $(FLOW_SETTINGS) --lanes $(LANES) --stage $(CHECK_AT) > $(HOP_FAULT).log
	grep -qE "FAIL chains: chain [0-9]+ hops [0-9]{3,}\.[0-9] um from" $(HOP_FAULT).log

# the entry and exit checks must fail once the first chain's scan_in and the last chain's
# scan_out are moved to the far ends of the south edge
PORT_FAULT := $(FLOW_WORK)/faults/$(FLOW_VARIANT)/scan_port_far
scan-port-fault: $(CHECK_AT) $(FLOW_SETTINGS)
	mkdir -p $(dir $(PORT_FAULT))
	openroad -python -no_init -exit scripts/flow_fault.py --fault scan_port_far --input $(CHECKED_ODB) --output $(PORT_FAULT).odb
	! openroad -python -no_init -exit scripts/check_floorplan.py --odb $(PORT_FAULT).odb \
		--settings $(FLOW_SETTINGS) --lanes $(LANES) --stage $(CHECK_AT) > $(PORT_FAULT).log
	grep -qE "FAIL chains: chain 0 enters [0-9]{3,}\.[0-9] um from scan_in\[0\] to" $(PORT_FAULT).log
	grep -qE "FAIL chains: chain [0-9]+ leaves [0-9]{3,}\.[0-9] um from .* to scan_out\[[0-9]+\]$$" $(PORT_FAULT).log

# hand-off list of the spare cells, from the final database or with SPARE_AT=place or cts from
# an earlier one, against the list that placement wrote as it created them
SPARE_AT ?= final
SPARE_ODB = $(FLOW_RESULTS)/$(patsubst place,3_place,$(patsubst cts,4_cts,$(patsubst final,6_final,$(SPARE_AT)))).odb
SPARE_MANIFEST := $(FLOW_WORK)/objects/asap7/handan_trm/$(FLOW_VARIANT)/spare_cells.txt
# written beside the hand-off views, which make handoff-release commits with it
SPARE_LIST = $(HANDOFF_DIR)/spare_cells.txt
.PHONY: spare-list spare-list-fault
spare-list: $(SPARE_AT)
	openroad -python -no_init -exit scripts/handoff/spare_list.py --odb $(SPARE_ODB) --manifest $(SPARE_MANIFEST) \
		--lanes $(LANES) --out $(SPARE_LIST)

# the spare list must fail once a spare gate is resized and once one loses its tie
SPARE_FAULT := $(FLOW_WORK)/faults/$(FLOW_VARIANT)/spare
spare-list-fault: $(SPARE_AT)
	mkdir -p $(dir $(SPARE_FAULT))
	openroad -python -no_init -exit scripts/flow_fault.py --fault spare_resized --input $(SPARE_ODB) \
		--output $(SPARE_FAULT)_resized.odb
	! openroad -python -no_init -exit scripts/handoff/spare_list.py --odb $(SPARE_FAULT)_resized.odb \
		--manifest $(SPARE_MANIFEST) --lanes $(LANES) --out $(SPARE_FAULT)_resized.txt > $(SPARE_FAULT)_resized.log
	grep -q "FAIL spare_.* was created as NAND2x1_ASAP7_75t_R and is now NAND2x2_ASAP7_75t_R" $(SPARE_FAULT)_resized.log
	openroad -python -no_init -exit scripts/flow_fault.py --fault spare_untied --input $(SPARE_ODB) \
		--output $(SPARE_FAULT)_untied.odb
	! openroad -python -no_init -exit scripts/handoff/spare_list.py --odb $(SPARE_FAULT)_untied.odb \
		--manifest $(SPARE_MANIFEST) --lanes $(LANES) --out $(SPARE_FAULT)_untied.txt > $(SPARE_FAULT)_untied.log
	grep -q "FAIL spare_.*_nor_0 input A is not tied" $(SPARE_FAULT)_untied.log

check-faults: place $(FLOW_SETTINGS)
	$(PYTHON) scripts/check_faults.py --odb $(PLACED_ODB) --settings $(FLOW_SETTINGS) \
		--lanes $(LANES) --work $(FLOW_WORK)/faults/$(FLOW_VARIANT)

place-report: place $(FLOW_SETTINGS)
	REPORT_ODB=$(PLACED_ODB) REPORT_SETTINGS=$(FLOW_SETTINGS) REPORT_OUT=$(FLOW_WORK)/reports/$(FLOW_VARIANT)/place \
		DESIGN_FLOW_DIR=$(CURDIR)/flow LANES=$(LANES) openroad -no_init -exit scripts/place_report.tcl \
		> $(FLOW_WORK)/reports/$(FLOW_VARIANT)/place.log
	cat $(FLOW_WORK)/reports/$(FLOW_VARIANT)/place/summary.txt

# guide demand in the channels beside the macro pins, and M6 crossings over the macro row
GRT_GUIDES := $(FLOW_WORK)/reports/$(FLOW_VARIANT)/grt.guide
.PHONY: grt-report
grt-report: grt
	mkdir -p $(dir $(GRT_GUIDES))
	GUIDE_ODB=$(FLOW_RESULTS)/5_1_grt.odb GUIDE_FILE=$(GRT_GUIDES) openroad -no_init -exit scripts/write_guides.tcl
	$(PYTHON) scripts/grt_report.py --lanes $(LANES) $(GRT_GUIDES)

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

# the whole flow to GDS, the hand-off views that sign-off compares with the committed
# ones, the sign-off run and the project's own scripts; a miss
# of one still runs the others, and any miss fails the target. SIGNOFF_FLAGS=--record
# writes the run's figures to runs/signoff.csv.
.PHONY: signoff
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory handoff HANDOFF_AFTER= || status=1; \
	$(SIGNOFF) -j 12 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory peak-ir || status=1; \
	$(MAKE) --no-print-directory check-floorplan hop-fault scan-port-fault CHECK_AT=final || status=1; \
	$(MAKE) --no-print-directory gate gate-faults peak-ir-faults handoff-faults || status=1; \
	$(MAKE) --no-print-directory spare-list spare-list-fault power-breakdown worst-paths clock-report || status=1; \
	exit $$status

# excerpts of each mode's worst setup path at SS and hold path at FF from the sign-off run,
# for the release record: make worst-paths WORST_PATHS=runs/NAME.rst
WORST_PATHS ?= $(SIGNOFF_OUT)/worst_paths.rst
.PHONY: worst-paths
worst-paths:
	mkdir -p $(dir $(WORST_PATHS))
	$(PYTHON) scripts/worst_paths.py build/signoff/handan_trm/timing --out $(WORST_PATHS) \
		--title "Worst paths of the sign-off run"

# clock arrivals by group and the port registers' spread around their mean on the final
# database with the sign-off run's parasitics, one corner a session
CLOCK_REPORT := $(SIGNOFF_OUT)/clocks
.PHONY: clock-report
clock-report: $(FLOW_SETTINGS)
	mkdir -p $(CLOCK_REPORT)
	for corner in slow:SS typical:TT fast:FF; do \
		REPORT_ODB=$(FINAL_ODB) REPORT_SETTINGS=$(FLOW_SETTINGS) REPORT_OUT=$(CLOCK_REPORT)/$${corner%%:*} \
		REPORT_CORNERS=$${corner%%:*} REPORT_SPEF=build/signoff/handan_trm/parasitics/$${corner##*:}.spef \
		DESIGN_FLOW_DIR=$(CURDIR)/flow LANES=$(LANES) openroad -no_init -exit -threads $(NUM_CORES) scripts/tree_report.tcl \
		> $(CLOCK_REPORT)-$${corner%%:*}.log 2>&1 || exit 1; \
		test -s $(CLOCK_REPORT)/$${corner%%:*}/summary.txt || exit 1; \
	done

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

# power by group, by place and by threshold voltage, from the sign-off power runs of the
# traffic and BIST loads; the breakdown must refuse a load whose instances do not add up
# to its run's total
POWER_REPORT := build/power
POWER_TRAFFIC ?= build/signoff/handan_trm
POWER_BIST ?= $(SIGNOFF_OUT)/bist-power
POWER_CELL_LIBS = $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_TT_nldm_2*.lib*)))
# the sign-off run's own copy of the macro view, whose read data OpenSTA annotates
POWER_LIBS = $(POWER_CELL_LIBS) $(abspath $(POWER_TRAFFIC))/power/macro0.lib
POWER_TABLE = PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_LIBS="$(POWER_LIBS)" \
	openroad -no_init -no_splash -threads 1 -exit scripts/power/power_table.tcl
POWER_BREAKDOWN = $(PYTHON) scripts/power/breakdown.py
.PHONY: power-breakdown stage-power
power-breakdown:
	mkdir -p $(POWER_REPORT)
	openroad -python -no_init -exit scripts/power/cell_facts.py --odb $(POWER_TRAFFIC)/layout/final.odb \
		--lanes $(LANES) --out $(POWER_REPORT)/cells.tsv > $(POWER_REPORT)/cells.log
	for load in traffic bist; do \
		run=$$(test $$load = traffic && echo $(POWER_TRAFFIC) || echo $(POWER_BIST)); \
		POWER_ODB=$$run/layout/final.odb POWER_SPEF=$$run/parasitics/TT.spef \
			POWER_ACTIVITY=$$run/activity/activity.tcl POWER_OUT=$(abspath $(POWER_REPORT))/$$load \
			$(POWER_TABLE) > $(POWER_REPORT)/$$load.log || exit 1; \
		$(POWER_BREAKDOWN) --facts $(POWER_REPORT)/cells.tsv --power $$run/power/instances.tsv \
			--clock-pins $(POWER_REPORT)/$$load.clock_pins.tsv --activity $$run/activity/activity.tcl \
			--report $$run/report.json --label $$load > $(POWER_REPORT)/$$load.rst || exit 1; \
	done
	! $(POWER_BREAKDOWN) --facts $(POWER_REPORT)/cells.tsv --power $(POWER_TRAFFIC)/power/instances.tsv \
		--clock-pins $(POWER_REPORT)/traffic.clock_pins.tsv --activity $(POWER_TRAFFIC)/activity/activity.tcl \
		--report $(POWER_BIST)/report.json --label mismatched > /dev/null 2> $(POWER_REPORT)/mismatched.txt
	grep -q "not the run's" $(POWER_REPORT)/mismatched.txt

# power of a stage's database before routing, to judge a change before it is routed: the
# workload's activity on the stage's netlist comes from the sign-off power run on a copy of
# the configuration that names that database (the run then stops at extraction, because
# nothing is routed, and its verdict is not read), and the wires are estimated from the
# placement; on the final database this estimate was within 0.1 mW of the sign-off run's
STAGE ?= cts
STAGE_ODB ?= $(FLOW_RESULTS)/4_$(STAGE).odb
STAGE_WORK = $(POWER_REPORT)/$(STAGE)
stage-power:
	rm -rf $(STAGE_WORK) && mkdir -p $(STAGE_WORK)
	sed -e 's|^odb = .*|odb = "$(abspath $(STAGE_ODB))"|' signoff/handan_trm.toml > $(STAGE_WORK)/stage.toml
	grep -q '^odb = "$(abspath $(STAGE_ODB))"' $(STAGE_WORK)/stage.toml
	-signoff run $(STAGE_WORK)/stage.toml --only power -j 4 --out $(STAGE_WORK)/signoff > $(STAGE_WORK)/signoff.log 2>&1
	grep -q "set_power_pin_activity" $(STAGE_WORK)/signoff/activity/activity.tcl
	test -s $(STAGE_WORK)/signoff/activity/activity.tcl
	openroad -python -no_init -exit scripts/power/cell_facts.py --odb $(STAGE_ODB) --lanes $(LANES) \
		--out $(STAGE_WORK)/cells.tsv > $(STAGE_WORK)/cells.log
	POWER_ODB=$(abspath $(STAGE_ODB)) POWER_ACTIVITY=$(abspath $(STAGE_WORK))/signoff/activity/activity.tcl \
		POWER_OUT=$(abspath $(STAGE_WORK))/traffic $(POWER_TABLE) > $(STAGE_WORK)/traffic.log
	$(POWER_BREAKDOWN) --facts $(STAGE_WORK)/cells.tsv --power $(STAGE_WORK)/traffic.instances.tsv \
		--clock-pins $(STAGE_WORK)/traffic.clock_pins.tsv --activity $(STAGE_WORK)/signoff/activity/activity.tcl \
		--report $(STAGE_WORK)/traffic.json --label "$(STAGE), traffic" > $(STAGE_WORK)/traffic.rst
	head -20 $(STAGE_WORK)/traffic.rst

# hand-off views for chip integration, from the final database: GDS, netlists with and
# without physical cells, parasitics, abstract LEF, and for every mode its SDC and late and
# early timing models at the slow, typical and fast corners, one session each; then their checks
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_MODES := func shift capture bist tap
HANDOFF_CORNERS := slow typical fast
HANDOFF_RELEASE := handoff
HANDOFF_JOBS ?= 3
# HANDOFF_AFTER= makes the views from the final database as it stands, without the flow's stages
HANDOFF_AFTER ?= gds
# the sign-off's allowance for rebuilt Liberty figures
HANDOFF_TOLERANCE_PS := 0.5

HANDOFF_SDCS := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/handan_trm_%.sdc)
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/handan_trm_$(mode)_%.lib))
HANDOFF_EARLY_LIBS := $(HANDOFF_LIBS:%.lib=%_early.lib)
HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/flat_$(mode)_%.tsv))
HANDOFF_ENV = HANDOFF_SETTINGS=$(HANDOFF_DIR)/settings.txt HANDOFF_ODB=$(FINAL_ODB) \
	HANDOFF_SPEF=$(HANDOFF_DIR)/handan_trm.spef CONSTRAINTS_DIR=$(CURDIR)/constraints PROJECT_DIR=$(CURDIR)
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
HANDOFF_STA := sta -no_init -no_splash -threads 2 -exit
HANDOFF_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_TOP := tests/cases/chip_top
# release 1.0's abstract, which release 1.1 keeps but for the scan ports
HANDOFF_FOOTPRINT := tests/cases/footprint/handan_trm_1.0.txt
HANDOFF_FOOTPRINT_COMMIT := 08234db

.PHONY: handoff handoff-views handoff-checks handoff-check-lef handoff-check-footprint handoff-check-models \
	handoff-check-top handoff-faults handoff-release handoff-top-case handoff-footprint-case
# a mode's SDC session holds all three corners (2.7 GB), so two of them run at a time
handoff: $(HANDOFF_AFTER)
	rm -rf $(HANDOFF_DIR)
	$(MAKE) --no-print-directory -j 2 $(HANDOFF_SDCS)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-views
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-checks
	ls $(HANDOFF_DIR)

handoff-views: $(HANDOFF_SDCS) $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(HANDOFF_DIR)/handan_trm.lef \
	$(HANDOFF_DIR)/handan_trm.gds

handoff-checks: handoff-check-lef handoff-check-footprint handoff-check-models handoff-check-top

$(HANDOFF_DIR)/settings.txt:
	mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_WORK)
	$(FLOW_MAKE) print-SLOW_LIB_FILES print-FAST_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS > $@.part
	mv $@.part $@

# ASAP7 has one set of RC rules, so one extraction serves the slow, typical and fast corners
$(HANDOFF_DIR)/handan_trm.spef: $(HANDOFF_DIR)/settings.txt
	cp $(FLOW_RESULTS)/6_final.spef $@

$(HANDOFF_DIR)/handan_trm.gds: $(HANDOFF_DIR)/settings.txt
	cp $(FLOW_RESULTS)/6_final.gds $@

$(HANDOFF_DIR)/handan_trm.lef: $(HANDOFF_DIR)/settings.txt
	HANDOFF_ODB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF_DIR) \
		$(HANDOFF_OPENROAD) flow/handoff_layout.tcl > $(HANDOFF_DIR)/logs/layout.log 2>&1
	test -s $(HANDOFF_DIR)/handan_trm.v -a -s $(HANDOFF_DIR)/handan_trm_physical.v -a -s $@

$(HANDOFF_DIR)/handan_trm_%.sdc: $(HANDOFF_DIR)/handan_trm.spef
	$(HANDOFF_ENV) HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_OUT=$@ \
		$(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log 2>&1
	! grep -n "^source\|/opt/" $@

define handoff_model
$(HANDOFF_DIR)/handan_trm_%_$(1).lib $(HANDOFF_DIR)/handan_trm_%_$(1)_early.lib: $(HANDOFF_DIR)/handan_trm_%.sdc
	$(HANDOFF_ENV) HANDOFF_MODE=$$* HANDOFF_CORNERS=$(1) HANDOFF_SDC=$$< HANDOFF_OUT=$(HANDOFF_WORK)/$$*_$(1) \
		$(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/logs/model_$$*_$(1).log 2>&1
	$(PYTHON) scripts/handoff/fold_derates.py --raw $(HANDOFF_WORK)/$$*_$(1).raw.lib \
		--figures $(HANDOFF_WORK)/$$*_$(1).derated.tsv --sdc $$< \
		--out $(HANDOFF_DIR)/handan_trm_$$*_$(1).lib --early-out $(HANDOFF_DIR)/handan_trm_$$*_$(1)_early.lib

# the flat reference reads the delivered netlist, parasitics and SDC, not the database
$(HANDOFF_WORK)/flat_%_$(1).tsv: $(HANDOFF_DIR)/handan_trm_%.sdc $(HANDOFF_DIR)/handan_trm.lef
	$(HANDOFF_ENV) HANDOFF_CORNERS=$(1) HANDOFF_NETLIST=$(HANDOFF_DIR)/handan_trm.v HANDOFF_SDC=$$< HANDOFF_OUT=$$@ \
		$(HANDOFF_STA) scripts/handoff/flat_boundary.tcl > $(HANDOFF_DIR)/logs/flat_$$*_$(1).log 2>&1
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(corner))))

$(HANDOFF_WORK)/layout.json: $(HANDOFF_DIR)/handan_trm.lef
	openroad -python -no_init -no_splash -exit scripts/handoff/layout_facts.py --odb $(FINAL_ODB) --out $@ \
		> $(HANDOFF_DIR)/logs/layout_facts.log 2>&1

$(HANDOFF_WORK)/gds.json: $(HANDOFF_DIR)/handan_trm.gds
	$(PYTHON) scripts/handoff/gds_facts.py --gds $< --layers $(HANDOFF_LAYERS) --out $@

handoff-check-lef: $(HANDOFF_DIR)/handan_trm.lef $(HANDOFF_WORK)/layout.json $(HANDOFF_WORK)/gds.json
	$(PYTHON) scripts/handoff/check_lef.py --lef $< --layout $(HANDOFF_WORK)/layout.json \
		--gds $(HANDOFF_WORK)/gds.json --lanes $(LANES)

handoff-check-footprint: $(HANDOFF_DIR)/handan_trm.lef
	$(PYTHON) scripts/handoff/footprint.py --lef $< --reference $(HANDOFF_FOOTPRINT)

HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	--case $(mode)_$(corner) $(HANDOFF_DIR)/handan_trm_$(mode)_$(corner).lib \
	$(HANDOFF_WORK)/flat_$(mode)_$(corner).tsv $(HANDOFF_DIR)/handan_trm_$(mode).sdc \
	--early $(mode)_$(corner)_early $(HANDOFF_DIR)/handan_trm_$(mode)_$(corner)_early.lib \
	$(HANDOFF_WORK)/flat_$(mode)_$(corner).tsv $(HANDOFF_DIR)/handan_trm_$(mode).sdc))
HANDOFF_REQUIRED = $(foreach corner,$(HANDOFF_CORNERS),$(foreach case,$(corner) $(corner)_early,\
	$(foreach group,stream ring-in tap-in verdicts tready ring-out tdo clock-tree,func_$(case):$(group)) \
	shift_$(case):scan-in shift_$(case):scan-out shift_$(case):clock-tree))
handoff-check-models: $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(HANDOFF_FLAT)
	$(PYTHON) scripts/handoff/check_models.py $(HANDOFF_CASES) --tolerance $(HANDOFF_TOLERANCE_PS) --percent 0 \
		--require $(HANDOFF_REQUIRED)

handoff-check-top: $(HANDOFF_LIBS) $(HANDOFF_EARLY_LIBS) $(HANDOFF_DIR)/handan_trm.lef
	for corner in $(HANDOFF_CORNERS); do \
		rm -f $(HANDOFF_WORK)/top_$$corner.txt*; \
		HANDOFF_LIB=$(HANDOFF_DIR)/handan_trm_func_$$corner.lib \
		HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/handan_trm_func_$${corner}_early.lib HANDOFF_LEF=$(HANDOFF_DIR)/handan_trm.lef \
		HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/chip_top.v \
		HANDOFF_TOP_SDC=$(HANDOFF_TOP)/chip_top.sdc HANDOFF_OUT=$(HANDOFF_WORK)/top_$$corner.txt \
		$(HANDOFF_OPENROAD) scripts/handoff/chip_top.tcl > $(HANDOFF_DIR)/logs/top_$$corner.log 2>&1 || exit 1; \
		$(PYTHON) scripts/handoff/check_top.py --report $(HANDOFF_WORK)/top_$$corner.txt --corner $$corner || exit 1; \
	done

handoff-top-case:
	$(PYTHON) scripts/handoff/chip_top.py --lanes $(LANES) --out $(HANDOFF_TOP)

handoff-footprint-case:
	mkdir -p build
	git show $(HANDOFF_FOOTPRINT_COMMIT):handoff/handan_trm.lef > build/footprint_reference.lef
	$(PYTHON) scripts/handoff/footprint.py --lef build/footprint_reference.lef \
		--source "handoff/handan_trm.lef of release 1.0 (commit $(HANDOFF_FOOTPRINT_COMMIT)) by make handoff-footprint-case" \
		> $(HANDOFF_FOOTPRINT).part
	mv $(HANDOFF_FOOTPRINT).part $(HANDOFF_FOOTPRINT)

# each check must fail on its own broken input, and for that reason
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults
handoff-faults:
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	$(PYTHON) scripts/handoff/plant.py moved-pin $(HANDOFF_DIR)/handan_trm.lef $(HANDOFF_FAULTS)/moved_pin.lef
	! $(PYTHON) scripts/handoff/check_lef.py --lef $(HANDOFF_FAULTS)/moved_pin.lef --layout $(HANDOFF_WORK)/layout.json \
		--gds $(HANDOFF_WORK)/gds.json --lanes $(LANES) > $(HANDOFF_FAULTS)/moved_pin.txt
	grep -q "LEF shapes .* against the database" $(HANDOFF_FAULTS)/moved_pin.txt
	! $(PYTHON) scripts/handoff/footprint.py --lef $(HANDOFF_FAULTS)/moved_pin.lef --reference $(HANDOFF_FOOTPRINT) \
		> $(HANDOFF_FAULTS)/moved_pin_footprint.txt
	grep -q "check_footprint: pin .*: shapes .* reference" $(HANDOFF_FAULTS)/moved_pin_footprint.txt
	$(PYTHON) scripts/handoff/plant.py moved-scan-port $(HANDOFF_DIR)/handan_trm.lef $(HANDOFF_FAULTS)/moved_scan_port.lef
	$(PYTHON) scripts/handoff/footprint.py --lef $(HANDOFF_FAULTS)/moved_scan_port.lef --reference $(HANDOFF_FOOTPRINT) \
		> $(HANDOFF_FAULTS)/moved_scan_port.txt
	grep -q "PASS: .* [1-9][0-9]* of 24 scan ports moved" $(HANDOFF_FAULTS)/moved_scan_port.txt
	$(PYTHON) scripts/handoff/plant.py moved-strap $(HANDOFF_DIR)/handan_trm.lef $(HANDOFF_FAULTS)/moved_strap.lef
	! $(PYTHON) scripts/handoff/check_lef.py --lef $(HANDOFF_FAULTS)/moved_strap.lef --layout $(HANDOFF_WORK)/layout.json \
		--gds $(HANDOFF_WORK)/gds.json --lanes $(LANES) > $(HANDOFF_FAULTS)/moved_strap.txt
	grep -q "supply pin VSS: M9 straps at" $(HANDOFF_FAULTS)/moved_strap.txt
	! $(PYTHON) scripts/handoff/check_models.py --case func_slow_raw $(HANDOFF_WORK)/func_slow.raw.lib \
		$(HANDOFF_WORK)/flat_func_slow.tsv $(HANDOFF_DIR)/handan_trm_func.sdc --tolerance $(HANDOFF_TOLERANCE_PS) \
		--percent 0 > $(HANDOFF_FAULTS)/underated.txt
	grep -q "FAIL: func_slow_raw" $(HANDOFF_FAULTS)/underated.txt
	! $(PYTHON) scripts/handoff/check_models.py --case func_fast_as_slow $(HANDOFF_DIR)/handan_trm_func_fast.lib \
		$(HANDOFF_WORK)/flat_func_slow.tsv $(HANDOFF_DIR)/handan_trm_func.sdc --tolerance $(HANDOFF_TOLERANCE_PS) \
		--percent 0 > $(HANDOFF_FAULTS)/wrong_corner.txt
	grep -q "FAIL: func_fast_as_slow" $(HANDOFF_FAULTS)/wrong_corner.txt
	grep -v "^unchecked_hold" $(HANDOFF_WORK)/capture_slow.derated.tsv > $(HANDOFF_FAULTS)/hold_unread.tsv
	! $(PYTHON) scripts/handoff/fold_derates.py --raw $(HANDOFF_WORK)/capture_slow.raw.lib \
		--figures $(HANDOFF_FAULTS)/hold_unread.tsv --sdc $(HANDOFF_DIR)/handan_trm_capture.sdc \
		--out $(HANDOFF_FAULTS)/hold_unread.lib --early-out $(HANDOFF_FAULTS)/hold_unread_early.lib \
		2> $(HANDOFF_FAULTS)/hold_unread.txt
	grep -q "model arc without a measured figure: hold scan_en rise ring_clk rise" $(HANDOFF_FAULTS)/hold_unread.txt
	! $(PYTHON) scripts/handoff/check_models.py --early func_slow_late_as_early $(HANDOFF_DIR)/handan_trm_func_slow.lib \
		$(HANDOFF_WORK)/flat_func_slow.tsv $(HANDOFF_DIR)/handan_trm_func.sdc --tolerance $(HANDOFF_TOLERANCE_PS) \
		--percent 0 > $(HANDOFF_FAULTS)/late_as_early.txt
	grep -q "func_slow_late_as_early: output ring_out_.*model .* flat" $(HANDOFF_FAULTS)/late_as_early.txt
	grep -q "FAIL: func_slow_late_as_early" $(HANDOFF_FAULTS)/late_as_early.txt
	$(PYTHON) scripts/handoff/plant.py raw-latency $(HANDOFF_DIR)/handan_trm_func_slow.lib \
		$(HANDOFF_FAULTS)/raw_latency.lib --raw $(HANDOFF_WORK)/func_slow.raw.lib
	! $(PYTHON) scripts/handoff/check_models.py --case func_slow_raw_latency $(HANDOFF_FAULTS)/raw_latency.lib \
		$(HANDOFF_WORK)/flat_func_slow.tsv $(HANDOFF_DIR)/handan_trm_func.sdc --tolerance $(HANDOFF_TOLERANCE_PS) \
		--percent 0 > $(HANDOFF_FAULTS)/raw_latency.txt
	grep -q "func_slow_raw_latency: tree_max clk rise clk rise" $(HANDOFF_FAULTS)/raw_latency.txt
	! $(PYTHON) scripts/handoff/check_models.py --early func_slow_early $(HANDOFF_DIR)/handan_trm_func_slow_early.lib \
		$(HANDOFF_WORK)/flat_func_slow.tsv $(HANDOFF_DIR)/handan_trm_func.sdc --tolerance $(HANDOFF_TOLERANCE_PS) \
		--percent 0 --require func_slow_erly:verdicts > $(HANDOFF_FAULTS)/require_typo.txt
	grep -q "FAIL: func_slow_erly:verdicts names no case" $(HANDOFF_FAULTS)/require_typo.txt
	grep -v "set_input_delay .*ring_in_valid" $(HANDOFF_TOP)/chip_top.sdc > $(HANDOFF_FAULTS)/chip_top_open.sdc
	! HANDOFF_LIB=$(HANDOFF_DIR)/handan_trm_func_slow.lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/handan_trm_func_slow_early.lib \
		HANDOFF_LEF=$(HANDOFF_DIR)/handan_trm.lef \
		HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/chip_top.v \
		HANDOFF_TOP_SDC=$(HANDOFF_FAULTS)/chip_top_open.sdc HANDOFF_OUT=$(HANDOFF_FAULTS)/top_open.txt \
		$(HANDOFF_OPENROAD) scripts/handoff/chip_top.tcl > $(HANDOFF_FAULTS)/top_open.log 2>&1 \
		|| ! $(PYTHON) scripts/handoff/check_top.py --report $(HANDOFF_FAULTS)/top_open.txt --corner slow \
		> $(HANDOFF_FAULTS)/top_open_check.txt
	grep -q "ring_in_valid" $(HANDOFF_FAULTS)/top_open_check.txt
	sed 's/handan_trm u_matcher3/handan_trm_old u_matcher3/' $(HANDOFF_TOP)/chip_top.v > $(HANDOFF_FAULTS)/chip_top_unlinked.v
	! HANDOFF_LIB=$(HANDOFF_DIR)/handan_trm_func_slow.lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/handan_trm_func_slow_early.lib \
		HANDOFF_LEF=$(HANDOFF_DIR)/handan_trm.lef \
		HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_TOP_NETLIST=$(HANDOFF_FAULTS)/chip_top_unlinked.v \
		HANDOFF_TOP_SDC=$(HANDOFF_TOP)/chip_top.sdc HANDOFF_OUT=$(HANDOFF_FAULTS)/top_unlinked.txt \
		$(HANDOFF_OPENROAD) scripts/handoff/chip_top.tcl > $(HANDOFF_FAULTS)/top_unlinked.log 2>&1 \
		|| ! $(PYTHON) scripts/handoff/check_top.py --report $(HANDOFF_FAULTS)/top_unlinked.txt --corner slow \
		> $(HANDOFF_FAULTS)/top_unlinked_check.txt
	grep -q "handan_trm_old\|u_matcher3" $(HANDOFF_FAULTS)/top_unlinked.log $(HANDOFF_FAULTS)/top_unlinked_check.txt
	grep -v "^set_propagated_clock" $(HANDOFF_TOP)/chip_top.sdc > $(HANDOFF_FAULTS)/chip_top_ideal.sdc
	HANDOFF_LIB=$(HANDOFF_DIR)/handan_trm_func_slow.lib HANDOFF_EARLY_LIB=$(HANDOFF_DIR)/handan_trm_func_slow_early.lib \
		HANDOFF_LEF=$(HANDOFF_DIR)/handan_trm.lef \
		HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_TOP_NETLIST=$(HANDOFF_TOP)/chip_top.v \
		HANDOFF_TOP_SDC=$(HANDOFF_FAULTS)/chip_top_ideal.sdc HANDOFF_OUT=$(HANDOFF_FAULTS)/top_ideal.txt \
		$(HANDOFF_OPENROAD) scripts/handoff/chip_top.tcl > $(HANDOFF_FAULTS)/top_ideal.log 2>&1
	! $(PYTHON) scripts/handoff/check_top.py --report $(HANDOFF_FAULTS)/top_ideal.txt --corner slow \
		> $(HANDOFF_FAULTS)/top_ideal_check.txt
	grep -q "clock ring_clk is ideal" $(HANDOFF_FAULTS)/top_ideal_check.txt

# refreshes the committed abstract and the late and early timing models from a passing make handoff
handoff-release:
	test -s $(HANDOFF_DIR)/handan_trm.lef
	$(PYTHON) scripts/handoff/release.py --built $(HANDOFF_DIR) --odb $(FINAL_ODB) --gds $(FLOW_RESULTS)/6_final.gds \
		--out $(HANDOFF_RELEASE) $(HANDOFF_LIBS:$(HANDOFF_DIR)/%=%) $(HANDOFF_EARLY_LIBS:$(HANDOFF_DIR)/%=%) handan_trm.lef \
		spare_cells.txt
