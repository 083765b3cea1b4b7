# test access description from the final database, and its fault runs
TEST_ACCESS_ODB ?= build/flow/results/asap7/handan_trm/base/6_final.odb
TEST_ACCESS_DIR ?= build/test_access
TEST_ACCESS_FILE := $(TEST_ACCESS_DIR)/test_access.json
TEST_ACCESS_INPUTS := $(wildcard scripts/test_access/*.py) scripts/gate/netlist.py scripts/gate/cell_models.py \
	rtl/jtag_tap.sv rtl/mbist_controller.sv rtl/sync_2ff.sv doc/interface.rst doc/plan.rst \
	constraints/clocks.sdc constraints/modes.sdc constraints/scan.sdc
TEST_ACCESS_WRITE = openroad -python -no_init -exit scripts/test_access/write_test_access.py --odb $(TEST_ACCESS_ODB)

.PHONY: test-access

test-access: $(TEST_ACCESS_FILE)

# no rule makes the database here, so a missing one stops the target rather than starting the flow
$(TEST_ACCESS_FILE): $(TEST_ACCESS_ODB) $(TEST_ACCESS_INPUTS)
	$(TEST_ACCESS_WRITE) --out $(TEST_ACCESS_DIR)
