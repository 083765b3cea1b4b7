# test access description from the final database, and its fault runs
TEST_ACCESS_ODB ?= build/flow/results/asap7/handan_trm/base/6_final.odb
TEST_ACCESS_DIR ?= build/test_access
TEST_ACCESS_FILE := $(TEST_ACCESS_DIR)/test_access.json
TEST_ACCESS_INPUTS := $(wildcard scripts/test_access/*.py) scripts/gate/netlist.py scripts/gate/cell_models.py \
	rtl/jtag_tap.sv rtl/mbist_controller.sv rtl/sync_2ff.sv doc/interface.rst doc/plan.rst \
	constraints/clocks.sdc constraints/modes.sdc constraints/scan.sdc
TEST_ACCESS_WRITE = openroad -python -no_init -exit scripts/test_access/write_test_access.py --odb $(TEST_ACCESS_ODB)
TEST_ACCESS_FAULTS := $(GATE_WORK)/faults/access

.PHONY: test-access test-access-faults

test-access: $(TEST_ACCESS_FILE)

# no rule makes the database here, so a missing one stops the target rather than starting the flow
$(TEST_ACCESS_FILE): $(TEST_ACCESS_ODB) $(TEST_ACCESS_INPUTS)
	$(TEST_ACCESS_WRITE) --out $(TEST_ACCESS_DIR)

# the generator must refuse a manual whose IDCODE differs from the RTL's, and each gate run
# must fail on a description with a known error, and for that reason
test-access-faults: $(TEST_ACCESS_FILE)
	rm -rf $(TEST_ACCESS_FAULTS)
	mkdir -p $(TEST_ACCESS_FAULTS)
	sed -E 's/^(     - 32 bits, ``0x)[0-8A-F]/\19/' doc/interface.rst > $(TEST_ACCESS_FAULTS)/interface.rst
	! $(TEST_ACCESS_WRITE) --source interface=$(TEST_ACCESS_FAULTS)/interface.rst --out $(TEST_ACCESS_FAULTS)/manual \
		> $(TEST_ACCESS_FAULTS)/manual.log 2>&1
	grep -q "FAIL the RTL and the interface manual disagree: IDCODE 0x[0-9a-f]* of 32 bits in the RTL, 0x9" \
		$(TEST_ACCESS_FAULTS)/manual.log
	$(GATE_PYTHON) scripts/test_access/wrong_description.py $(TEST_ACCESS_DIR) $(TEST_ACCESS_FAULTS)/scan --longer 5 --swap 7:100
	! $(GATE_PYTHON) scripts/gate/gate_scan.py $(GATE_NETLIST) --work $(TEST_ACCESS_FAULTS)/scan_run \
		--access $(TEST_ACCESS_FAULTS)/scan
	length=$$($(GATE_PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["chains"][5]["length"] + 1)' \
		$(TEST_ACCESS_DIR)/scan_chains.json) && \
	grep -q "FAIL at .* chain 5 (length $$length): [1-9]" $(TEST_ACCESS_FAULTS)/scan_run/report.txt && \
	grep -qE "description: chain 5: the description gives $$length bits and lists $$((length - 1)) cells, the netlist has" \
		$(TEST_ACCESS_FAULTS)/scan_run/report.txt
	grep -q "FAIL at .* chain 7 bit 100 (.*): QN [01] after load [0-9]*, expected [01]" $(TEST_ACCESS_FAULTS)/scan_run/report.txt
	grep -q "description: chain 7: 2 cells out of the netlist's order, first at bit 100" $(TEST_ACCESS_FAULTS)/scan_run/report.txt
	$(GATE_PYTHON) scripts/test_access/wrong_description.py $(TEST_ACCESS_DIR) $(TEST_ACCESS_FAULTS)/bist --code BIST_CTRL=0x4
	! $(GATE_PYTHON) scripts/gate/gate_bist.py $(GATE_NETLIST) --work $(TEST_ACCESS_FAULTS)/bist_run \
		--threads $(GATE_THREADS) --access $(TEST_ACCESS_FAULTS)/bist
	grep -q "clean: gate-bist: FAIL at .* TAP step 5 (dr BIST_CTRL: set the start bit.*) cycle 4: tdo 1, expected 0" \
		$(TEST_ACCESS_FAULTS)/bist_run/report.txt
	! $(GATE_PYTHON) scripts/gate/gate_xprop.py $(GATE_NETLIST) --work $(TEST_ACCESS_FAULTS)/xprop_run \
		--access $(TEST_ACCESS_FAULTS)/bist
	grep -q "FAIL at .* TAP step 5 (dr BIST_CTRL: no run, .*) cycle 5: tdo 1, expected 0" \
		$(TEST_ACCESS_FAULTS)/xprop_run/report.txt
