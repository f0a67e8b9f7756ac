# ===========================================================================
# Makefile  Albireo-D2D synthesis, layout and checks
# ===========================================================================

export FLOW_HOME ?= /opt/orfs/flow

# Runs are pinned to eight threads so that they repeat exactly.
THREADS  ?= 8
OPENROAD  = openroad -threads $(THREADS) -no_init -no_splash -exit

# The platform sets its own list on every read, so synthesis gets the whole
# list on make's command line. DFFHQx4 has no scan twin.
SYNTH_DONT_USE        = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

PORT_RTL = $(wildcard rtl/port/*.sv) $(wildcard rtl/common/*.sv)
TOP_RTL  = $(wildcard rtl/top/*.sv) $(PORT_RTL)

.SECONDARY:
.DELETE_ON_ERROR:

# Sign-off scripts of the project, one file a group
include $(wildcard flow/mk/*.mk)
.PHONY: synth-d2d_port place-d2d_port synth-albireo_d2d place-albireo_d2d \
        model test mutants coverage ci ci-flow ci-flow-selftest ci-early early exception-endpoints check-floorplan \
        check-floorplan-selftest pin-order reset-sim reset-sim-selftest reset-sim-d2d_port-netlist \
        scan-sim-d2d_port scan-sim-albireo_d2d scan-sim-selftest handoff scan-sim-final signoff \
        signoff-d2d_port signoff-albireo_d2d own-checks bus-tracks-selftest

# ===========================================================================
# Synthesis
# ===========================================================================
build/%/1_synth.v: flow/%/config.mk flow/synth.tcl flow/%/flow.sdc
	rm -rf build/$*/orfs
	mkdir -p build/$*
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$*/config.mk WORK_HOME=build/$*/orfs \
	  NUM_CORES=$(THREADS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
	  build/$*/orfs/results/asap7/$*/base/1_2_yosys.v > build/$*/1_synth.log 2>&1 \
	  || (tail -30 build/$*/1_synth.log; exit 1)
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/1_synth_stat.txt
	grep -E "^ +[0-9]+ +[0-9.E+]+ +cells$$" build/$*/1_synth_stat.txt | tail -1

build/d2d_port/1_synth.v: $(PORT_RTL)
build/albireo_d2d/1_synth.v: $(TOP_RTL)

synth-d2d_port: build/d2d_port/1_synth.v
synth-albireo_d2d: build/albireo_d2d/1_synth.v

# ===========================================================================
# Layout stages
# ===========================================================================
# Each stage reads the one before it and writes a database and a log.
level = $(word 2,$(subst /, ,$@))
run = LEVEL=$(level) STAGE_INPUT=$< $(OPENROAD) $(1) > $(@:.odb=.log) 2>&1 || (tail -30 $(@:.odb=.log); exit 1)

build/%/2_floorplan.odb: build/%/1_synth.v flow/%/floorplan.tcl flow/scripts/load.tcl flow/%/flow.sdc
	$(call run,flow/$*/floorplan.tcl)
build/%/3_macros.odb: build/%/2_floorplan.odb flow/%/macros.tcl
	$(call run,flow/$*/macros.tcl)
build/%/4_pins.odb: build/%/3_macros.odb flow/scripts/pins.tcl flow/%/pins.order
	$(call run,flow/scripts/pins.tcl)
build/%/5_taps.odb: build/%/4_pins.odb flow/scripts/taps.tcl
	$(call run,flow/scripts/taps.tcl)
build/%/6_pdn.odb: build/%/5_taps.odb flow/%/pdn.tcl
	$(call run,flow/$*/pdn.tcl)
build/%/7_scan.odb: build/%/6_pdn.odb flow/scripts/scan.tcl
	$(call run,flow/scripts/scan.tcl)
build/%/8_global_place.odb: build/%/7_scan.odb flow/scripts/global_place.tcl
	$(call run,flow/scripts/global_place.tcl)
build/%/9_chains.odb: build/%/8_global_place.odb flow/scripts/chains.tcl
	$(call run,flow/scripts/chains.tcl)
build/%/10_detail_place.odb: build/%/9_chains.odb flow/scripts/detail_place.tcl
	$(call run,flow/scripts/detail_place.tcl)

# The top fixes its mesh stage flops ahead of global placement, so that the
# placer buffers the bus where its flops stand. Fixed after it, they left
# the placer's buffers on the D nets of the first stage up to 260 um away,
# and the bus crossed the centre twice (run T17).
build/albireo_d2d/7_mesh.odb: build/albireo_d2d/7_scan.odb flow/albireo_d2d/mesh.tcl
	$(call run,flow/albireo_d2d/mesh.tcl)
build/albireo_d2d/8_global_place.odb: build/albireo_d2d/7_mesh.odb flow/scripts/global_place.tcl
	$(call run,flow/scripts/global_place.tcl)

build/albireo_d2d/11_cts.odb: $(PORT_VIEWS) flow/albireo_d2d/clock_tree.tcl

# Clock trees and routing
build/%/11_cts.odb: build/%/10_detail_place.odb flow/scripts/cts.tcl flow/scripts/repair.tcl
	$(call run,flow/scripts/cts.tcl)
build/%/12_global_route.odb: build/%/11_cts.odb flow/scripts/global_route.tcl flow/scripts/repair.tcl
	$(call run,flow/scripts/global_route.tcl)
build/%/13_detail_route.odb: build/%/12_global_route.odb flow/scripts/detail_route.tcl flow/scripts/repair.tcl
	$(call run,flow/scripts/detail_route.tcl)

# Extraction, netlist and GDS. The fakeram macros ship no layout, so their
# cells stay empty in the stream. KLayout would also read every LEF beside
# the DEF, the partition's placed and routed views among them, and stop on
# the duplicate macro.
build/%/14_eco.odb: build/%/13_detail_route.odb flow/scripts/eco.tcl flow/scripts/repair.tcl
	$(call run,flow/scripts/eco.tcl)
build/%/15_eco.odb: build/%/14_eco.odb flow/scripts/eco.tcl flow/scripts/repair.tcl
	$(call run,flow/scripts/eco.tcl)
build/%/final.odb: build/%/15_eco.odb flow/scripts/final.tcl flow/scripts/repair.tcl
	$(call run,flow/scripts/final.tcl)
# The final stage also writes the netlist, DEF, SPEF and the partition's
# clock latency
build/%/final.v build/%/final.def build/%/final.spef build/%/final_latency.tcl: build/%/final.odb ;

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
CELL_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CELL_GDS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
build/%/final.gds: build/%/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output build/$*/final.lyt --reference-dir build/$* \
	  --lef-files $(CELL_LEFS) $(if $(findstring albireo,$*),build/d2d_port/d2d_port.lef) > build/$*/final_gds.log 2>&1
	sed -i 's|<read-all-layers>true</read-all-layers>|&<read-lef-with-def>false</read-lef-with-def>|' build/$*/final.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(CELL_GDS) $(if $(findstring albireo,$*),build/d2d_port/final.gds)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=build/$*/final.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> build/$*/final_gds.log 2>&1 || (tail -20 build/$*/final_gds.log; rm -f $@; exit 1)
build/albireo_d2d/final.gds: build/d2d_port/final.gds

# Placed timing in mode func, and a picture
build/%/10_detail_place.timing: build/%/10_detail_place.odb flow/scripts/report_timing.tcl flow/%/func.sdc
	LEVEL=$* MODE=func STAGE_INPUT=$< $(OPENROAD) flow/scripts/report_timing.tcl > $@ 2>&1
	grep "^slack" $@
build/%.png: build/%.odb flow/scripts/picture.tcl flow/scripts/picture.py
	BOXES=$(@:.png=.boxes) STAGE_INPUT=$< $(OPENROAD) flow/scripts/picture.tcl > $(@:.png=_png.log) 2>&1
	klayout -zz -r flow/scripts/picture.py -rd boxes=$(@:.png=.boxes) -rd png=$@ \
	  -rd width=$(if $(findstring albireo,$@),1200,600) -rd height=$(if $(findstring albireo,$@),320,800) >> $(@:.png=_png.log) 2>&1

# ===========================================================================
# Partition abstract
# ===========================================================================
# The top is built with the routed partition's views from its floorplan on.
# Routed with the placed partition's LEF, whose obstructions differ, the top
# touched the routed partition's wires in four places (run T17, 5 LVS
# shorts). The placed views remain for an early start of the top, with
# PORT_VIEW=placed. Each timing view is written in a session with its corner
# alone, because a view written with both loaded takes the slow
# clock-to-output.
build/d2d_port/d2d_port_placed.lef: build/d2d_port/10_detail_place.odb flow/scripts/abstract.tcl
	LEVEL=d2d_port STAGE_INPUT=$< OUTPUT=$@ VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl > build/d2d_port/abstract_placed_lef.log 2>&1
build/d2d_port/d2d_port_placed_%.lib: build/d2d_port/10_detail_place.odb flow/scripts/abstract.tcl
	LEVEL=d2d_port STAGE_INPUT=$< OUTPUT=$@ VIEW=lib CORNERS=$* $(OPENROAD) flow/scripts/abstract.tcl > build/d2d_port/abstract_placed_$*.log 2>&1
build/d2d_port/d2d_port.lef: build/d2d_port/final.odb flow/scripts/abstract.tcl
	LEVEL=d2d_port STAGE_INPUT=$< OUTPUT=$@ VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl > build/d2d_port/abstract_lef.log 2>&1
build/d2d_port/d2d_port_%.lib: build/d2d_port/final.odb flow/scripts/abstract.tcl
	LEVEL=d2d_port STAGE_INPUT=$< OUTPUT=$@ VIEW=lib CORNERS=$* $(OPENROAD) flow/scripts/abstract.tcl > build/d2d_port/abstract_$*.log 2>&1

PORT_VIEWS   = build/d2d_port/d2d_port.lef build/d2d_port/d2d_port_slow.lib build/d2d_port/d2d_port_fast.lib \
               build/d2d_port/d2d_port_typical.lib
build/albireo_d2d/2_floorplan.odb: $(PORT_VIEWS) flow/albireo_d2d/outline.tcl
build/albireo_d2d/3_macros.odb: flow/albireo_d2d/outline.tcl

# ===========================================================================
# Targets
# ===========================================================================
place-d2d_port: build/d2d_port/10_detail_place.timing build/d2d_port/10_detail_place.png check-floorplan
place-albireo_d2d: build/albireo_d2d/10_detail_place.timing build/albireo_d2d/10_detail_place.png

# ===========================================================================
# Hand-off and sign-off
# ===========================================================================
# The views that sign-off and the own checks read: GDS, netlist, SPEF and
# the constraints of each mode as written from the routed layout of both
# levels, and the partition's LEF and Liberty for each corner. The hand-off
# adds the top's LEF and Liberty and gathers every view of a level in
# build/handoff/LEVEL (flow/mk/handoff.mk).
HANDOFF = $(foreach level,d2d_port albireo_d2d,$(foreach file,final.gds final.v final.spef final_func.sdc final_shift.sdc,build/$(level)/$(file))) \
          $(PORT_VIEWS)
build/%/final_func.sdc build/%/final_shift.sdc: build/%/final.odb flow/scripts/write_sdc.tcl
	LEVEL=$* STAGE_INPUT=$< MODE=func $(OPENROAD) flow/scripts/write_sdc.tcl > build/$*/final_func_sdc.log 2>&1
	LEVEL=$* STAGE_INPUT=$< MODE=shift $(OPENROAD) flow/scripts/write_sdc.tcl > build/$*/final_shift_sdc.log 2>&1
handoff: $(HANDOFF) $(HANDOFF_FILES)

# Scan shift through every chain of the routed levels
scan-sim-final: build/d2d_port/final.odb build/albireo_d2d/final.odb
	python3 flow/scripts/scan_sim.py d2d_port --stage final
	python3 flow/scripts/scan_sim.py albireo_d2d --stage final

# Everything from the sources to GDS, both sign-off runs, then the
# project's own checks on the routed levels. With make -j3 the partition's
# sign-off runs beside the top's layout, and the top's beside the own
# checks; the top's run reads the partition's verdict, so it comes after.
# Each part records its exit status, so that one failure does not stop the
# others, and the target fails at the end if any part failed.
PORT_SIGNOFF_JOBS ?= 2
TOP_SIGNOFF_JOBS  ?= 10
PORT_HANDOFF = $(filter build/d2d_port/%,$(HANDOFF))
TOP_HANDOFF  = $(filter build/albireo_d2d/%,$(HANDOFF))
signoff-d2d_port: $(PORT_HANDOFF)
	status=0; signoff run signoff/d2d_port.toml -j $(PORT_SIGNOFF_JOBS) || status=$$?; \
	  echo $$status > build/signoff_d2d_port.status
signoff-albireo_d2d: signoff-d2d_port $(TOP_HANDOFF)
	status=0; signoff run signoff/albireo_d2d.toml -j $(TOP_SIGNOFF_JOBS) || status=$$?; \
	  echo $$status > build/signoff_albireo_d2d.status
# ir runs after the rest, since it and power both run power.py's
# measurement in the same folders, and each removes the other's simulation
# build when they run side by side.
own-checks: $(HANDOFF)
	status=0; $(MAKE) -k scan-sim-final bist-final reset-sim flat-timing figures power || status=$$?; \
	  $(MAKE) ir || status=$$?; \
	  echo $$status > build/own_checks.status
signoff: signoff-d2d_port signoff-albireo_d2d own-checks
	@status=0; for part in signoff_d2d_port signoff_albireo_d2d own_checks; do \
	  echo "$$part: exit $$(cat build/$$part.status)"; \
	  [ "$$(cat build/$$part.status)" = 0 ] || status=1; \
	done; exit $$status

# Pin orders are committed, and rewritten from the RTL only on request
pin-order:
	python3 flow/pin_order.py

model:
	$(MAKE) -C model

test:
	signoff run signoff/d2d_port.toml --only lock,design,bench --out build/so/test_port
	signoff run signoff/albireo_d2d.toml --only lock,design,bench --out build/so/test_albireo_d2d

mutants:
	signoff run signoff/d2d_port.toml --only mutants -j $(THREADS) --out build/so/mutants_port
	signoff run signoff/albireo_d2d.toml --only mutants -j $(THREADS) --out build/so/mutants_albireo_d2d

# Coverage of both levels, part of CI from the proposed RTL freeze on
coverage:
	signoff run signoff/d2d_port.toml --only coverage -j $(THREADS) --out build/so/coverage_port
	signoff run signoff/albireo_d2d.toml --only coverage -j $(THREADS) --out build/so/coverage_albireo_d2d

# Four-state reset simulation in Icarus, at both levels on the RTL and at
# the partition on its synthesized netlist
reset-sim:
	python3 flow/scripts/reset_sim.py d2d_port
	python3 flow/scripts/reset_sim.py albireo_d2d
reset-sim-selftest:
	python3 flow/scripts/reset_sim.py selftest
reset-sim-d2d_port-netlist: build/d2d_port/1_synth.v
	python3 flow/scripts/reset_sim.py d2d_port --netlist $<

# Scan shift through every chain of a placed level, zero delay in Icarus.
# The self-test must fail on a chain whose SI pin is left open and on one
# whose SI pin is tied low, each for that reason.
scan-sim-d2d_port: build/d2d_port/10_detail_place.odb
	python3 flow/scripts/scan_sim.py d2d_port
scan-sim-albireo_d2d: build/albireo_d2d/10_detail_place.odb build/d2d_port/10_detail_place.odb
	python3 flow/scripts/scan_sim.py albireo_d2d
scan-sim-selftest: build/d2d_port/10_detail_place.odb
	! python3 flow/scripts/scan_sim.py d2d_port --break-si open
	grep -q "still X" build/scan_sim/d2d_port_open/shift.log
	! python3 flow/scripts/scan_sim.py d2d_port --break-si low
	grep -qE "^ +[0-9]+ +[0-9]+ +(yes|no) +[1-9]" build/scan_sim/d2d_port_low/shift.log

# Continuous integration: benches, mutants and coverage at both levels, the
# partition's bench at the smallest staging depth, the partition's flow
# through global placement with its checks, the early checks of both levels,
# the floorplan check with its self-test and the self-test of the top grid's
# mesh bus track check.
ci: test bench-depth4 bench-crossings mutants coverage reset-sim reset-sim-selftest ci-flow ci-flow-selftest ci-early \
    check-floorplan-selftest bus-tracks-selftest

# Partition through global placement and chain stitching, failing on
# unconstrained endpoints, unmatched constraints, illegal macros and open
# supplies. Unstitched SI pins would count as unconstrained. STA-1111, 1140
# and 1212 are the kit's own Liberty warnings.
ci-flow: build/d2d_port/9_chains.odb check-floorplan
	LEVEL=d2d_port STAGE_INPUT=$< $(OPENROAD) flow/scripts/ci_checks.tcl > build/d2d_port/ci_checks.log 2>&1 \
	  || (cat build/d2d_port/ci_checks.log; exit 1)
	! grep -E "WARNING STA-" build/d2d_port/ci_checks.log | grep -vE "STA-(1111|1140|1212)"

# The checks must fail on a constraint that matches nothing and on
# registers without a clock
ci-flow-selftest: build/d2d_port/9_chains.odb
	! LEVEL=d2d_port STAGE_INPUT=$< EXTRA_SDC=tests/cases/ci/unclocked.sdc $(OPENROAD) \
	  flow/scripts/ci_checks.tcl > build/d2d_port/ci_selftest_unclocked.log 2>&1
	grep -q "unconstrained endpoint" build/d2d_port/ci_selftest_unclocked.log
	LEVEL=d2d_port STAGE_INPUT=$< EXTRA_SDC=tests/cases/ci/unmatched.sdc $(OPENROAD) \
	  flow/scripts/ci_checks.tcl > build/d2d_port/ci_selftest_unmatched.log 2>&1 || true
	grep -E "WARNING STA-" build/d2d_port/ci_selftest_unmatched.log | grep -qvE "STA-(1111|1140|1212)"

# CI places the partition through chains and takes the top at synthesis
ci-early: build/d2d_port/9_chains.odb build/albireo_d2d/1_synth.v
	signoff run signoff/d2d_port.toml --early build/d2d_port/9_chains.odb --out build/so/early_port
	signoff run signoff/albireo_d2d.toml --early build/albireo_d2d/1_synth.v --out build/so/early_albireo_d2d

early: build/d2d_port/10_detail_place.odb build/albireo_d2d/10_detail_place.odb
	signoff run signoff/d2d_port.toml --early build/d2d_port/10_detail_place.odb --out build/so/early_port
	signoff run signoff/albireo_d2d.toml --early build/albireo_d2d/10_detail_place.odb --out build/so/early_albireo_d2d

# The endpoints that each of the top's exceptions covers, in both modes, for
# reading against the exceptions' written reasons; it judges nothing
exception-endpoints: build/albireo_d2d/final.odb $(PORT_VIEWS)
	for mode in func shift; do \
	  LEVEL=albireo_d2d STAGE_INPUT=$< MODE=$$mode CORNERS=slow OUTPUT=build/albireo_d2d/exceptions_$$mode.txt \
	    $(OPENROAD) flow/scripts/exception_endpoints.tcl > build/albireo_d2d/exceptions_$$mode.log 2>&1 || exit 1; \
	  grep -A9999 "^exception_endpoints:" build/albireo_d2d/exceptions_$$mode.log; \
	done

check-floorplan: build/d2d_port/10_detail_place.odb
	LEVEL=d2d_port STAGE_INPUT=$< $(OPENROAD) flow/check_floorplan.tcl

# The check must fail on a utilization target that the layout cannot meet
check-floorplan-selftest: build/d2d_port/10_detail_place.odb
	! LEVEL=d2d_port STAGE_INPUT=$< UTILIZATION_TARGET=0.30 $(OPENROAD) flow/check_floorplan.tcl

# The top's grid must stop the flow when the mesh pins are spread evenly
# over the die height, as before their track plan. The top is built through
# its grid in a folder of its own, from the placed partition's views and the
# committed pin order less its track plans, so build/albireo_d2d stays as
# it is.
PLACED_VIEWS = build/d2d_port/d2d_port_placed.lef build/d2d_port/d2d_port_placed_slow.lib \
               build/d2d_port/d2d_port_placed_fast.lib
BUS_SELFTEST = build/bus_tracks_selftest
bus_stage    = cd $(BUS_SELFTEST) && LEVEL=albireo_d2d PORT_VIEW=placed STAGE_INPUT=build/albireo_d2d/$(1) \
               $(OPENROAD) flow/$(2).tcl > build/albireo_d2d/$(3).log 2>&1
bus-tracks-selftest: build/albireo_d2d/1_synth.v $(PLACED_VIEWS)
	rm -rf $(BUS_SELFTEST)
	mkdir -p $(BUS_SELFTEST)/flow/albireo_d2d $(BUS_SELFTEST)/build/albireo_d2d
	ln -s $(CURDIR)/flow/scripts $(BUS_SELFTEST)/flow/scripts
	ln -s $(filter-out %/pins.order,$(wildcard $(CURDIR)/flow/albireo_d2d/*)) $(BUS_SELFTEST)/flow/albireo_d2d
	ln -s $(CURDIR)/build/d2d_port $(BUS_SELFTEST)/build/d2d_port
	ln -s $(CURDIR)/build/albireo_d2d/1_synth.v $(BUS_SELFTEST)/build/albireo_d2d/1_synth.v
	sed '/^group /s/ tracks .*//' flow/albireo_d2d/pins.order > $(BUS_SELFTEST)/flow/albireo_d2d/pins.order
	test $$(diff flow/albireo_d2d/pins.order $(BUS_SELFTEST)/flow/albireo_d2d/pins.order | grep -c "^> group") = 2
	$(call bus_stage,1_synth.v,albireo_d2d/floorplan,2_floorplan)
	$(call bus_stage,2_floorplan.odb,albireo_d2d/macros,3_macros)
	$(call bus_stage,3_macros.odb,scripts/pins,4_pins)
	$(call bus_stage,4_pins.odb,scripts/taps,5_taps)
	! ($(call bus_stage,5_taps.odb,albireo_d2d/pdn,6_pdn))
	grep -E "M6 straps block the tracks of [1-9][0-9]* mesh bus pins" $(BUS_SELFTEST)/build/albireo_d2d/6_pdn.log
