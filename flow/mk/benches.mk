# ===========================================================================
# benches.mk  Benches outside the sign-off bench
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
	python3 flow/scripts/own_bench.py d2d_port $(DEPTH_DIR) --copy $(DEPTH_DIR)/d2d_port.sv --swap rtl/port/d2d_port.sv \
	  $(if $(DEPTH_TESTS),$(foreach test,$(DEPTH_TESTS),--test $(test)))

# The top bench wrapped with checks on the toggle crossings of power
# control. The checks reach inside the design, which the sign-off bench
# may not, so this bench runs here and in CI alone.
CROSSING_DIR = build/bench_crossings

.PHONY: bench-crossings

bench-crossings:
	rm -rf $(CROSSING_DIR)
	python3 flow/scripts/own_bench.py albireo_d2d $(CROSSING_DIR) --add tb/albireo_d2d_cdc_tb.sv \
	  --top albireo_d2d_cdc_tb --runs +test=fab_reset_hold --runs +test=epochs
