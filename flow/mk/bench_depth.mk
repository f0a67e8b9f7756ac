# ===========================================================================
# bench_depth.mk  Partition bench at a reduced staging depth
# ===========================================================================

# The bench may not override parameters, so the partition is copied with
# another default. STAGE_DEPTH may be 4 to 7; the RTL's default is 7.
STAGE_DEPTH ?= 4
DEPTH_DIR    = build/bench_depth/stage$(STAGE_DEPTH)
DEPTH_LINE   = ^( *parameter int STAGE_DEPTH *= *)[0-9]+$$

.PHONY: bench-depth4

bench-depth4:
	rm -rf $(DEPTH_DIR)
	mkdir -p $(DEPTH_DIR)
	test $$(grep -cE '$(DEPTH_LINE)' rtl/port/d2d_port.sv) = 1
	sed -E 's/$(DEPTH_LINE)/\1$(STAGE_DEPTH)/' rtl/port/d2d_port.sv > $(DEPTH_DIR)/d2d_port.sv
	grep -qE '^ *parameter int STAGE_DEPTH *= *$(STAGE_DEPTH)$$' $(DEPTH_DIR)/d2d_port.sv
	python3 flow/scripts/bench_depth.py $(DEPTH_DIR)/d2d_port.sv $(DEPTH_DIR) $(if $(DEPTH_TESTS),$(foreach test,$(DEPTH_TESTS),--test $(test)))
