# ===========================================================================
# figures.mk  Flat timing and layout figures
# ===========================================================================

.PHONY: flat-timing flat-timing-selftest flat-dev-netlists figures figures-selftest

# ---------------------------------------------------------------------------
# Flat timing
# ---------------------------------------------------------------------------
# The top and its six partitions are timed flat in OpenSTA, one session per
# mode and corner, four at once. FLAT_STAGE=final reads build/LEVEL/final.v
# and final.spef. Any other stage (10_detail_place) writes both netlists
# from its databases into build/flat/dev, and has no SPEF, so it must be run
# with FLAT_SPEF=0. A run without parasitics is for development only and
# never passes. FLAT_ALLOW_NEGATIVE=1 records negative slack without failing,
# for runs that only report figures.
FLAT_STAGE          ?= final
FLAT_SPEF           ?= 1
FLAT_ALLOW_NEGATIVE ?= 0
FLAT_RUNS            = func_slow func_fast shift_slow shift_fast
FLAT_TIMEOUT         = 1800

flat_netlist      = $(if $(filter final,$(FLAT_STAGE)),build/$(1)/final.v,build/flat/dev/$(1)_$(FLAT_STAGE).v)
FLAT_TOP_NETLIST  = $(call flat_netlist,albireo_d2d)
FLAT_PORT_NETLIST = $(call flat_netlist,d2d_port)
FLAT_TOP_SPEF     = build/albireo_d2d/$(FLAT_STAGE).spef
FLAT_PORT_SPEF    = build/d2d_port/$(FLAT_STAGE).spef

# Environment of one session: mode, corner, report, then any overrides
flat_session = MODE=$(1) CORNER=$(2) REPORT=$(3) FLAT_SPEF=$(FLAT_SPEF) \
  FLAT_ALLOW_NEGATIVE=$(FLAT_ALLOW_NEGATIVE) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  PORT_NETLIST=$(FLAT_PORT_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PORT_SPEF=$(FLAT_PORT_SPEF) $(4) \
  timeout $(FLAT_TIMEOUT) sta -no_init -exit flow/scripts/flat_timing.tcl > $(3:.rpt=.log) 2>&1

# Development netlists, written afresh on each run. The databases are no
# prerequisite, so that this never starts a layout stage.
flat-dev-netlists:
	mkdir -p build/flat/dev
	for level in d2d_port albireo_d2d; do \
	  STAGE_INPUT=build/$$level/$(FLAT_STAGE).odb NETLIST=build/flat/dev/$${level}_$(FLAT_STAGE).v \
	    openroad -threads 1 -no_init -no_splash -exit flow/scripts/figures_netlist.tcl \
	    > build/flat/dev/$${level}_$(FLAT_STAGE).log 2>&1 || { cat build/flat/dev/$${level}_$(FLAT_STAGE).log; exit 1; }; \
	done

# Each session's report holds its own result, which the summary reads. A
# session that stops, crashes or times out leaves no result and fails there.
flat-timing: $(if $(filter final,$(FLAT_STAGE)),,flat-dev-netlists)
	mkdir -p build/flat
	for run in $(FLAT_RUNS); do \
	  ( $(call flat_session,$${run%_*},$${run#*_},build/flat/$$run.rpt) ) & \
	done; wait
	python3 flow/scripts/figures_report.py flat build/flat/summary.rpt $(FLAT_RUNS:%=build/flat/%.rpt)

# Each bad input must fail its session for its own reason, on the
# development netlists of the placed databases
FLAT_SELFTEST = build/flat/selftest
flat-timing-selftest: FLAT_STAGE = 10_detail_place
flat-timing-selftest: FLAT_SPEF = 0
flat-timing-selftest: flat-dev-netlists
	rm -rf $(FLAT_SELFTEST)
	mkdir -p $(FLAT_SELFTEST)
	! $(call flat_session,func,slow,$(FLAT_SELFTEST)/missing.rpt,TOP_NETLIST=$(FLAT_SELFTEST)/absent.v)
	grep -q "FAIL missing file $(FLAT_SELFTEST)/absent.v" $(FLAT_SELFTEST)/missing.rpt
	( ! $(call flat_session,func,slow,$(FLAT_SELFTEST)/unlinked.rpt,PORT_NETLIST=tests/cases/figures/no_partition.v) ) & \
	( ! $(call flat_session,func,slow,$(FLAT_SELFTEST)/unannotated.rpt,FLAT_SPEF=1 \
	    TOP_SPEF=tests/cases/figures/one_net.spef PORT_SPEF=tests/cases/figures/one_net.spef) ) & \
	( ! $(call flat_session,func,fast,$(FLAT_SELFTEST)/negative.rpt,EXTRA_SDC=tests/cases/figures/tight_clocks.sdc) ) & \
	wait
	grep -q "FAIL partition instance u_port0 is unlinked" $(FLAT_SELFTEST)/unlinked.rpt
	grep -qE "FAIL [0-9]+ drivers not fully annotated" $(FLAT_SELFTEST)/unannotated.rpt
	grep -qE "FAIL setup slack is negative \(-[0-9]" $(FLAT_SELFTEST)/negative.rpt
	grep -qE "FAIL hold slack is negative \(-[0-9]" $(FLAT_SELFTEST)/negative.rpt
	! python3 flow/scripts/figures_report.py flat $(FLAT_SELFTEST)/summary.rpt tests/cases/figures/flat_truncated.rpt
	grep -q "missing section Slack" $(FLAT_SELFTEST)/summary.rpt
	grep -q "figure setup_wns not parsed" $(FLAT_SELFTEST)/summary.rpt
	@echo "flat timing self-test: every bad input failed for its reason"

# ---------------------------------------------------------------------------
# Layout figures
# ---------------------------------------------------------------------------
# One openroad session per level and corner, in mode func with clocks
# propagated, three at once. The slow session also takes the layout
# figures. The final stage reads its SPEF, and earlier stages estimate
# wires from placement.
FIGURES_STAGE   ?= final
FIGURES_CORNERS  = slow fast typical
FIGURES_TIMEOUT  = 900

# The top times its partitions by the views its stage was built with: the
# placed views up to detailed placement, the routed ones after. The placed
# views have no typical corner, so the top's typical session fails there.
FIGURES_PORT_VIEW ?= $(if $(filter final 11_% 12_% 13_% 14_%,$(FIGURES_STAGE)),,placed)

# Environment of one session: level, corner, part file, then any overrides
figures_session = LEVEL=$(1) CORNERS=$(2) FIGURES_PART=$(3) STAGE_INPUT=build/$(1)/$(FIGURES_STAGE).odb \
  FIGURES_SPEF=$(if $(filter final,$(FIGURES_STAGE)),build/$(1)/final.spef) PORT_VIEW=$(FIGURES_PORT_VIEW) $(4) \
  timeout $(FIGURES_TIMEOUT) openroad -threads 1 -no_init -no_splash -exit flow/scripts/figures.tcl \
  > $(3:.part=.log) 2>&1

figures:
	mkdir -p build/figures
	for level in d2d_port albireo_d2d; do \
	  for corner in $(FIGURES_CORNERS); do \
	    ( $(call figures_session,$$level,$$corner,build/figures/$${level}_$$corner.part) ) & \
	  done; wait; \
	done
	status=0; \
	for level in d2d_port albireo_d2d; do \
	  python3 flow/scripts/figures_report.py level $$level build/figures/$$level.rpt \
	    $(FIGURES_CORNERS:%=build/figures/$${level}_%.part) || status=1; \
	done; exit $$status

# Each bad input must fail for its own reason on the placed databases. The
# edits change the database in memory only.
FIGURES_SELFTEST = build/figures/selftest
figures-selftest: FIGURES_STAGE = 10_detail_place
figures-selftest:
	rm -rf $(FIGURES_SELFTEST)
	mkdir -p $(FIGURES_SELFTEST)
	! $(call figures_session,d2d_port,typical,$(FIGURES_SELFTEST)/missing_typical.part,STAGE_INPUT=$(FIGURES_SELFTEST)/absent.odb)
	grep -q "FAIL missing database $(FIGURES_SELFTEST)/absent.odb" $(FIGURES_SELFTEST)/missing_typical.part
	( ! $(call figures_session,d2d_port,slow,$(FIGURES_SELFTEST)/slvt_slow.part,FIGURES_EDIT=tests/cases/figures/slvt_swap.tcl) ) & \
	( ! $(call figures_session,d2d_port,slow,$(FIGURES_SELFTEST)/flop_slow.part,FIGURES_EDIT=tests/cases/figures/flop_rvt.tcl) ) & \
	( ! $(call figures_session,albireo_d2d,slow,$(FIGURES_SELFTEST)/channel_slow.part,FIGURES_EDIT=tests/cases/figures/wide_channel.tcl) ) & \
	( ! $(call figures_session,d2d_port,fast,$(FIGURES_SELFTEST)/slew_fast.part,EXTRA_SDC=tests/cases/figures/clock_slew.sdc) ) & \
	wait
	grep -qE "FAIL SLVT share [0-9.]+% over 35%" $(FIGURES_SELFTEST)/slvt_slow.part
	grep -qE "^  u_.* \(SDFH[^ ]*_R\)$$" $(FIGURES_SELFTEST)/flop_slow.part
	grep -qE "FAIL [0-9]+ flops not LVT" $(FIGURES_SELFTEST)/flop_slow.part
	grep -q "FAIL channel between u_port4 and u_port5 is 13.952 um, over 12 um" $(FIGURES_SELFTEST)/channel_slow.part
	grep -qE "FAIL [0-9]+ clock tree pins over the 5(\.0+)? ps slew limit" $(FIGURES_SELFTEST)/slew_fast.part
	! python3 flow/scripts/figures_report.py level d2d_port $(FIGURES_SELFTEST)/garbled.rpt \
	  tests/cases/figures/garbled_typical.part
	grep -q "figure not parsed" $(FIGURES_SELFTEST)/garbled.rpt
	grep -q "missing section Clock slew typical" $(FIGURES_SELFTEST)/garbled.rpt
	grep -q "no session for corner slow" $(FIGURES_SELFTEST)/garbled.rpt
	@echo "figures self-test: every bad input failed for its reason"
