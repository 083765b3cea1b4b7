# gate-level runs on a netlist: scan shift, X after reset, BIST from the TAP
GATE_NETLIST ?= build/flow/results/asap7/handan_trm/base/6_final.v
GATE_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)
GATE_WORK := build/gate
GATE_THREADS := 3
GATE_PLACED_ODB ?= build/flow/results/asap7/handan_trm/base/3_place.odb

include scripts/test_access/test_access.mk

.PHONY: gate gate-scan gate-xprop gate-bist gate-faults gate-placed-netlist

gate: gate-scan gate-xprop gate-bist

# the runs take their chains and TAP sequences from the test access description
gate-scan: $(TEST_ACCESS_FILE)
	$(GATE_PYTHON) scripts/gate/gate_scan.py $(GATE_NETLIST) --work $(GATE_WORK)/scan --access $(TEST_ACCESS_DIR)

gate-xprop: $(TEST_ACCESS_FILE)
	$(GATE_PYTHON) scripts/gate/gate_xprop.py $(GATE_NETLIST) --work $(GATE_WORK)/xprop --access $(TEST_ACCESS_DIR)

gate-bist: $(TEST_ACCESS_FILE)
	$(GATE_PYTHON) scripts/gate/gate_bist.py $(GATE_NETLIST) --work $(GATE_WORK)/bist --threads $(GATE_THREADS) \
		--access $(TEST_ACCESS_DIR)

# each run must fail on its planted fault, and for that reason
gate-faults: $(TEST_ACCESS_FILE) test-access-faults
	! $(GATE_PYTHON) scripts/gate/gate_scan.py $(GATE_NETLIST) --work $(GATE_WORK)/faults/scan --plant-fault \
		--access $(TEST_ACCESS_DIR)
	grep -q "FAIL at .* chain 5 (length" $(GATE_WORK)/faults/scan/report.txt
	! $(GATE_PYTHON) scripts/gate/gate_xprop.py $(GATE_NETLIST) --work $(GATE_WORK)/faults/xprop --plant-fault \
		--access $(TEST_ACCESS_DIR)
	grep -q "FAIL at .* s_axis_tready" $(GATE_WORK)/faults/xprop/report.txt
	! $(GATE_PYTHON) scripts/gate/gate_bist.py $(GATE_NETLIST) --work $(GATE_WORK)/faults/bist \
		--threads $(GATE_THREADS) --plant-fault --access $(TEST_ACCESS_DIR)
	grep -q "clean: gate-bist: FAIL at .* fail flags" $(GATE_WORK)/faults/bist/report.txt

# before the final netlist exists:
# make gate GATE_NETLIST=build/gate/placed.v TEST_ACCESS_ODB=build/flow/results/asap7/handan_trm/base/3_place.odb
gate-placed-netlist:
	test -f $(GATE_PLACED_ODB)
	mkdir -p $(GATE_WORK)
	GATE_ODB=$(GATE_PLACED_ODB) GATE_VERILOG=$(GATE_WORK)/placed.v openroad -no_init -exit scripts/gate/write_netlist.tcl
