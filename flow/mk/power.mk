# ===========================================================================
# power.mk  Workload power, ratios and IR drop sums
# ===========================================================================

# The routed databases are the default. Placed ones can stand in with
# POWER_STAGE=10_detail_place, with parasitics estimated from placement.
# Nothing under build/ is a prerequisite, so that these targets never start
# a flow stage. power.py measures again whenever a database, view or source
# has changed since its last measurement.
POWER_STAGE ?= final
POWER        = python3 flow/scripts/power.py --stage $(POWER_STAGE)

.PHONY: power power-selftest ir ir-selftest

# ===========================================================================
# Power
# ===========================================================================
# Gate-level runs of both benches and OpenSTA on every window
power:
	$(POWER) measure
	$(POWER) report

# The check must fail on an activity file that is missing and on one that
# names no net of the design, each for that reason.
power-selftest:
	mkdir -p build/power/selftest
	rm -f build/power/selftest/absent.saif
	! $(POWER) annotate d2d_port build/power/selftest/absent.saif > build/power/selftest/absent.log 2>&1
	grep -q "activity file build/power/selftest/absent.saif is missing" build/power/selftest/absent.log
	$(POWER) foreign build/power/selftest/foreign.saif
	! $(POWER) annotate d2d_port build/power/selftest/foreign.saif > build/power/selftest/foreign.log 2>&1
	grep -q "names no net of the design" build/power/selftest/foreign.log

# ===========================================================================
# IR drop
# ===========================================================================
# Full load, partial load and idle, each at both levels
ir:
	$(POWER) measure
	$(POWER) ir

# The check must fail with the bump feed points moved off the M9 straps and
# with a limit below the measured drop, each for that reason. One workload
# each is enough: the off-grid case at full load, the limit in idle, whose
# drop is the smallest.
ir-selftest:
	$(POWER) measure
	mkdir -p build/power/selftest
	! $(POWER) ir --workload full --feed-shift 10 --output build/power/selftest/ir_off_grid \
	  > build/power/selftest/ir_off_grid.log 2>&1
	grep -q "no feed point of VDD lies on its grid" build/power/selftest/ir_off_grid.log
	! $(POWER) ir --workload idle --limit-pct 0.01 --output build/power/selftest/ir_limit \
	  > build/power/selftest/ir_limit.log 2>&1
	grep -q "idle VDD drop of .* mV over the limit of 0.07 mV" build/power/selftest/ir_limit.log
