DESIGN := chert_dll
BUILD_DIR ?= build/$(DESIGN)
SDC_DIR ?= constraints
OPENROAD ?= openroad
YOSYS ?= yosys
export BUILD_DIR SDC_DIR

# RTL for synthesis, without the behavioural macro models
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
SYNTH_RTL := $(filter-out rtl/macros/%,$(RTL_FILES))

SETTINGS := flow/settings.tcl
run = $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
openroad_run = $(call run,$(OPENROAD) -exit -no_init $(1),$(2))

.PHONY: synth floorplan global_place place cts global_route detail_route eco final gds ci-place timing image image-final image-floorplan clean-flow

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
global_place: $(BUILD_DIR)/3_1_global.odb
place: $(BUILD_DIR)/3_place.odb $(BUILD_DIR)/reports/place_gen4.summary

# SYNTHESIS
$(BUILD_DIR)/1_synth.v: $(SYNTH_RTL) flow/synth.tcl $(SETTINGS)
	mkdir -p $(BUILD_DIR)
	$(call run,RTL_FILES="$(SYNTH_RTL)" $(YOSYS) -c flow/synth.tcl,$(BUILD_DIR)/1_synth.log)
	tail -n 4 $(BUILD_DIR)/synth_stat.txt

# FLOORPLAN
$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/1_synth.v flow/floorplan.tcl flow/scan_swap.tcl $(SETTINGS)
	$(call openroad_run,-threads 4 flow/floorplan.tcl,$(BUILD_DIR)/2_floorplan.log)
	grep "^floorplan:\|^scan:" $(BUILD_DIR)/2_floorplan.log | head -n 8

# PLACEMENT
$(BUILD_DIR)/3_1_global.odb: $(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call openroad_run,flow/global_place.tcl,$(BUILD_DIR)/3_1_global.log)
	grep "^place:\|^scan:" $(BUILD_DIR)/3_1_global.log

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_1_global.odb flow/place.tcl flow/report.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call openroad_run,flow/place.tcl,$(BUILD_DIR)/3_place.log)
	cat $(BUILD_DIR)/reports/place_gen5.summary

$(BUILD_DIR)/reports/place_%.summary: $(BUILD_DIR)/3_place.odb flow/timing.tcl flow/gate_libraries.tcl flow/report.tcl $(SDC_DIR)/%.sdc
	$(call run,MODE=$* $(OPENROAD) -exit -no_init flow/timing.tcl,$(BUILD_DIR)/3_place_$*.log)
	cat $@

$(BUILD_DIR)/reports/cts_%.mode: $(BUILD_DIR)/4_cts.odb flow/timing.tcl flow/gate_libraries.tcl flow/report.tcl $(SDC_DIR)/%.sdc
	$(call run,MODE=$* STAGE=cts $(OPENROAD) -exit -no_init flow/timing.tcl,$(BUILD_DIR)/4_cts_$*.log)
	cp $(BUILD_DIR)/reports/cts_$*.summary $@

$(BUILD_DIR)/reports/grt_%.mode: $(BUILD_DIR)/5_1_grt.odb flow/timing.tcl flow/gate_libraries.tcl flow/report.tcl $(SDC_DIR)/%.sdc
	$(call run,MODE=$* STAGE=grt $(OPENROAD) -exit -no_init flow/timing.tcl,$(BUILD_DIR)/5_1_grt_$*.log)
	cp $(BUILD_DIR)/reports/grt_$*.summary $@

$(BUILD_DIR)/reports/final_%.mode: $(BUILD_DIR)/6_final.odb flow/timing.tcl flow/gate_libraries.tcl flow/report.tcl $(SDC_DIR)/%.sdc
	$(call run,MODE=$* STAGE=final $(OPENROAD) -exit -no_init flow/timing.tcl,$(BUILD_DIR)/6_final_$*.log)
	cp $(BUILD_DIR)/reports/final_$*.summary $@

# CLOCK TREE
cts: $(BUILD_DIR)/4_cts.odb

$(BUILD_DIR)/4_1_tree.odb: $(BUILD_DIR)/3_place.odb flow/cts.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call openroad_run,flow/cts.tcl,$(BUILD_DIR)/4_1_tree.log)
	grep "^cts:" $(BUILD_DIR)/4_1_tree.log | head -n 5

$(BUILD_DIR)/4_2_setup.odb: $(BUILD_DIR)/4_1_tree.odb flow/cts_repair.tcl flow/strips.tcl flow/report.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call openroad_run,flow/cts_repair.tcl,$(BUILD_DIR)/4_2_setup.log)
	cat $(BUILD_DIR)/reports/cts_setup_gen5.summary

# Hold is repaired in one session for each corner and mode, since the shift
# SDC can't be read over a functional one.
HOLD_INPUTS := flow/cts_hold.tcl flow/gate_libraries.tcl flow/strips.tcl $(SDC_DIR)/gen5.sdc $(SDC_DIR)/shift.sdc $(SETTINGS)

$(BUILD_DIR)/4_3_hold_ff.odb: $(BUILD_DIR)/4_2_setup.odb $(HOLD_INPUTS)
	$(call run,CORNER=FF MODE=gen5 $(OPENROAD) -exit -no_init flow/cts_hold.tcl,$(BUILD_DIR)/4_3_hold_ff_gen5.log)
	$(call run,CORNER=FF MODE=shift $(OPENROAD) -exit -no_init flow/cts_hold.tcl,$(BUILD_DIR)/4_3_hold_ff.log)
	head -n 3 $(BUILD_DIR)/reports/cts_hold_FF_gen5.summary $(BUILD_DIR)/reports/cts_hold_FF_shift.summary

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_3_hold_ff.odb flow/scan_enable_tree.tcl $(HOLD_INPUTS)
	$(call run,CORNER=SS MODE=shift $(OPENROAD) -exit -no_init flow/cts_hold.tcl,$(BUILD_DIR)/4_3_hold_ss_shift.log)
	$(call run,CORNER=SS MODE=gen5 $(OPENROAD) -exit -no_init flow/cts_hold.tcl,$(BUILD_DIR)/4_cts.log)
	head -n 3 $(BUILD_DIR)/reports/cts_hold_SS_shift.summary
	cat $(BUILD_DIR)/reports/cts_hold_SS_gen5.summary

# ROUTING
global_route: $(BUILD_DIR)/5_1_grt.odb
detail_route: $(BUILD_DIR)/5_2_route.odb

$(BUILD_DIR)/5_1_route.odb: $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/strips.tcl flow/report.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call openroad_run,flow/global_route.tcl,$(BUILD_DIR)/5_1_route.log)
	cat $(BUILD_DIR)/reports/grt_setup_gen5.summary

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/5_1_route.odb flow/grt_hold.tcl flow/gate_libraries.tcl flow/strips.tcl flow/report.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call run,$(OPENROAD) -exit -no_init flow/grt_hold.tcl,$(BUILD_DIR)/5_1_grt.log)
	cat $(BUILD_DIR)/reports/grt_slew_gen5.summary

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl $(SETTINGS)
	$(call openroad_run,flow/detail_route.tcl,$(BUILD_DIR)/5_2_route.log)
	tail -n 3 $(BUILD_DIR)/reports/antennas.rpt

# ECO
# The routed misses are mended on extracted parasitics in one session for
# each corner and mode. Every hold session writes the SPEF of its result for
# the next, and the setup session routes every net that any of them changed.
# Hold at FF is then checked on the routed result in both modes, and what
# that mends is routed in a round of its own. A last session swaps the
# threshold voltage of cells on paths that the routes left short, with no
# route after it.
ECO_INPUTS := flow/eco.tcl flow/gate_libraries.tcl flow/strips.tcl $(SDC_DIR)/gen5.sdc $(SDC_DIR)/shift.sdc $(SETTINGS)
eco: $(BUILD_DIR)/5_3_10_slew.odb

$(BUILD_DIR)/5_3_0_route.spef: $(BUILD_DIR)/5_2_route.odb flow/eco.tcl flow/gate_libraries.tcl $(SETTINGS)
	$(call run,ECO_STEP=extract $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_0_extract.log)

$(BUILD_DIR)/5_3_1_hold.odb: $(BUILD_DIR)/5_2_route.odb $(BUILD_DIR)/5_3_0_route.spef $(ECO_INPUTS)
	$(call run,ECO_STEP=hold $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_1_hold.log)
	grep "^eco:" $(BUILD_DIR)/5_3_1_hold.log

$(BUILD_DIR)/5_3_2_hold_shift_ff.odb: $(BUILD_DIR)/5_3_1_hold.odb $(ECO_INPUTS)
	$(call run,ECO_STEP=hold_shift_ff $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_2_hold_shift_ff.log)
	grep "^eco:" $(BUILD_DIR)/5_3_2_hold_shift_ff.log

$(BUILD_DIR)/5_3_3_hold_shift_ss.odb: $(BUILD_DIR)/5_3_2_hold_shift_ff.odb $(ECO_INPUTS)
	$(call run,ECO_STEP=hold_shift_ss $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_3_hold_shift_ss.log)
	grep "^eco:" $(BUILD_DIR)/5_3_3_hold_shift_ss.log

$(BUILD_DIR)/5_3_eco_edit.odb: $(BUILD_DIR)/5_3_3_hold_shift_ss.odb $(ECO_INPUTS)
	$(call run,ECO_STEP=setup $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_eco.log)
	grep "^eco:" $(BUILD_DIR)/5_3_eco.log

# An attempt that stops on DRT-1231 exits with 3 and leaves a new route input.
ECO_ROUTE_ATTEMPTS := 4
define eco_route
	cp $(BUILD_DIR)/$(2).odb $(BUILD_DIR)/$(3)_input.odb
	for attempt in $$(seq $(ECO_ROUTE_ATTEMPTS)); do \
	  log=$(BUILD_DIR)/$(3)_$$attempt.log; \
	  ECO_STEP=$(1) ECO_ROUTE_ATTEMPT=$$attempt $(OPENROAD) -exit -no_init flow/eco.tcl > $$log 2>&1; status=$$?; \
	  grep "^eco:" $$log; \
	  [ $$status -eq 3 ] || break; \
	done; \
	if [ $$status -ne 0 ]; then tail -n 40 $$log; exit 1; fi; \
	grep "DRT-0199\|^Total wire length =" $$log | tail -n 2 || true
endef

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco_edit.odb $(ECO_INPUTS)
	$(call eco_route,route,5_3_eco_edit,5_3_eco_route)

$(BUILD_DIR)/5_3_5_recheck.odb: $(BUILD_DIR)/5_3_eco.odb $(ECO_INPUTS)
	$(call run,ECO_STEP=recheck $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_5_recheck.log)
	grep "^eco:" $(BUILD_DIR)/5_3_5_recheck.log

$(BUILD_DIR)/5_3_6_recheck_shift.odb: $(BUILD_DIR)/5_3_5_recheck.odb $(ECO_INPUTS)
	$(call run,ECO_STEP=recheck_shift $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_6_recheck_shift.log)
	grep "^eco:" $(BUILD_DIR)/5_3_6_recheck_shift.log

$(BUILD_DIR)/5_3_7_recheck_route.odb: $(BUILD_DIR)/5_3_6_recheck_shift.odb $(ECO_INPUTS)
	$(call eco_route,recheck_route,5_3_6_recheck_shift,5_3_7_recheck_route)

$(BUILD_DIR)/5_3_8_vt.odb: $(BUILD_DIR)/5_3_7_recheck_route.odb $(ECO_INPUTS)
	$(call run,ECO_STEP=vt $(OPENROAD) -exit -no_init flow/eco.tcl,$(BUILD_DIR)/5_3_8_vt.log)
	grep "^eco:" $(BUILD_DIR)/5_3_8_vt.log

# The capture flops of paths still short after the swaps above take their
# SLVT flavour, with every wire kept, and hold at FF is read in gen5 and
# shift on the paths from and to them.
$(BUILD_DIR)/5_3_9_flop.odb: $(BUILD_DIR)/5_3_8_vt.odb flow/eco_flop.tcl flow/gate_libraries.tcl flow/strips.tcl $(SDC_DIR)/gen5.sdc $(SDC_DIR)/shift.sdc $(SETTINGS)
	FLOP_STEP=swap $(OPENROAD) -exit -no_init flow/eco_flop.tcl > $(BUILD_DIR)/5_3_9_flop.log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/5_3_9_flop.log; rm -f $@; exit 1; }
	grep "^eco_flop:" $(BUILD_DIR)/5_3_9_flop.log
	for mode in gen5 shift; do \
	  FLOP_STEP=check FLOP_MODE=$$mode $(OPENROAD) -exit -no_init flow/eco_flop.tcl > $(BUILD_DIR)/5_3_9_flop_$$mode.log 2>&1 \
	    || { tail -n 40 $(BUILD_DIR)/5_3_9_flop_$$mode.log; rm -f $@; exit 1; }; \
	  grep "^eco_flop: FF $$mode, worst" $(BUILD_DIR)/5_3_9_flop_$$mode.log; \
	done

# FINAL DATABASE AND GDS
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# Loads of nets that the routes left over the slew limit get a buffer of
# their own, clock sinks at TT first, and only the changed nets are routed.
SLEW_INPUTS := flow/eco_slew.tcl flow/gate_libraries.tcl flow/strips.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)

$(BUILD_DIR)/5_3_10_clock.odb: $(BUILD_DIR)/5_3_9_flop.odb $(SLEW_INPUTS)
	$(call run,SLEW_STEP=clock $(OPENROAD) -exit -no_init flow/eco_slew.tcl,$(BUILD_DIR)/5_3_10_clock.log)
	grep "^eco_slew:" $(BUILD_DIR)/5_3_10_clock.log

$(BUILD_DIR)/5_3_10_slew.odb: $(BUILD_DIR)/5_3_10_clock.odb $(SLEW_INPUTS)
	$(call run,SLEW_STEP=data $(OPENROAD) -exit -no_init flow/eco_slew.tcl,$(BUILD_DIR)/5_3_10_slew.log)
	grep "^eco_slew:" $(BUILD_DIR)/5_3_10_slew.log

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/5_3_10_slew.odb flow/final.tcl flow/report.tcl $(SDC_DIR)/gen5.sdc $(SETTINGS)
	$(call openroad_run,flow/final.tcl,$(BUILD_DIR)/6_final.log)
	cat $(BUILD_DIR)/reports/final_gen5.summary

# The layer file names its LEFs relative to the DEF's folder, so it is made
# for the build folder that holds the DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef

$(BUILD_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(BUILD_DIR) --map-files $(wildcard $(PLATFORM_DIR)/*map)

# The macros have no layout, so their cells stay empty in the GDS.
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	$(call run,GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map=$(wildcard $(PLATFORM_DIR)/*map) -r $(FLOW_HOME)/util/def2stream.py,$(BUILD_DIR)/6_gds.log)
	tail -n 2 $(BUILD_DIR)/6_gds.log

# HAND-OFF VIEWS
# Each timing view and each SPEF is written in a session of its own corner.
# Each mode's SDC is written at SS from that corner's SPEF, and names the run
# whose figures it holds.
HANDOFF_DIR := $(BUILD_DIR)/handoff
VIEW_RUN ?= clean_$(shell git rev-parse --short=7 HEAD)
CORNERS := SS TT FF
MODES := gen5 gen4 shift
.PHONY: handoff signoff

handoff: $(BUILD_DIR)/6_final.gds
	mkdir -p $(HANDOFF_DIR)
	$(call run,$(OPENROAD) -exit -no_init flow/views.tcl,$(HANDOFF_DIR)/views.log)
	for corner in $(CORNERS); do \
	  CORNER=$$corner $(OPENROAD) -exit -no_init flow/views_spef.tcl > $(HANDOFF_DIR)/spef_$$corner.log 2>&1 || exit 1; \
	  for mode in $(MODES); do \
	    MODE=$$mode CORNER=$$corner $(OPENROAD) -exit -no_init flow/views_liberty.tcl \
	      > $(HANDOFF_DIR)/liberty_$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	for mode in $(MODES); do \
	  MODE=$$mode CORNER=SS VIEW_RUN=$(VIEW_RUN) $(OPENROAD) -exit -no_init flow/views_sdc.tcl \
	    > $(HANDOFF_DIR)/sdc_$$mode.log 2>&1 || exit 1; \
	done
	cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	cp runs/runs.csv $(HANDOFF_DIR)/$(DESIGN)_runs.csv
	ls $(HANDOFF_DIR)

# SIGN-OFF
# The sign-off command judges the level in every mode and corner. The
# project's own scripts then cover the targets that it does not measure.
# Every check runs, and the target fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff/$(DESIGN)
OWN_DIR := build/own_checks

signoff: handoff timing-final
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/failed
	signoff run signoff/$(DESIGN).toml --record -j 8 > $(OWN_DIR)/signoff.log 2>&1 || echo signoff >> $(OWN_DIR)/failed
	tail -n 3 $(OWN_DIR)/signoff.log
	for mode in gen5 gen4; do for corner in $(CORNERS); do \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$$corner.spef \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl > $(OWN_DIR)/clocks_$${mode}_$$corner.log 2>&1 \
	    || echo clocks_$${mode}_$$corner >> $(OWN_DIR)/failed; \
	done; done
	$(OPENROAD) -exit -no_init scripts/check_shares.tcl > $(OWN_DIR)/shares.log 2>&1 || echo shares >> $(OWN_DIR)/failed
	scripts/scan_shift.sh --db $(BUILD_DIR)/6_final.odb --chains $(BUILD_DIR)/scan_chains.txt --work $(OWN_DIR)/scan_shift \
	  > $(OWN_DIR)/scan_shift.log 2>&1 || echo scan_shift >> $(OWN_DIR)/failed
	scripts/four_state.sh --work $(OWN_DIR)/four_state > $(OWN_DIR)/four_state.log 2>&1 || echo four_state >> $(OWN_DIR)/failed
	scripts/rate_change_pulse.sh --work $(OWN_DIR)/pulse_rtl > $(OWN_DIR)/pulse_rtl.log 2>&1 || echo rate_change_pulse_rtl >> $(OWN_DIR)/failed
	scripts/rate_change_pulse.sh --db $(BUILD_DIR)/6_final.odb --spef $(HANDOFF_DIR)/$(DESIGN)_SS.spef --work $(OWN_DIR)/pulse_final \
	  > $(OWN_DIR)/pulse_final.log 2>&1 || echo rate_change_pulse_sdf >> $(OWN_DIR)/failed
	scripts/rate_change_pulse.sh --db $(BUILD_DIR)/6_final.odb --zero-delay --work $(OWN_DIR)/pulse_zero \
	  > $(OWN_DIR)/pulse_zero.log 2>&1 || echo rate_change_pulse_zero >> $(OWN_DIR)/failed
	scripts/one_slot_bench.sh --jobs 4 --work $(OWN_DIR)/one_slot_bench > $(OWN_DIR)/one_slot_bench.log 2>&1 || echo one_slot_bench >> $(OWN_DIR)/failed
	scripts/same_rate_sweep.sh --jobs 4 --work $(OWN_DIR)/same_rate_sweep > $(OWN_DIR)/same_rate_sweep.log 2>&1 || echo same_rate_sweep >> $(OWN_DIR)/failed
	scripts/same_rate_sweep.sh --jobs 4 --parts late --work $(OWN_DIR)/same_rate_sweep_late > $(OWN_DIR)/same_rate_sweep_late.log 2>&1 \
	  || echo same_rate_sweep_late >> $(OWN_DIR)/failed
	tests/cases/same_rate_sweep_cases.sh $(OWN_DIR)/same_rate_sweep_cases > $(OWN_DIR)/same_rate_sweep_cases.log 2>&1 \
	  || echo same_rate_sweep_cases >> $(OWN_DIR)/failed
	tests/cases/check_cases.sh > $(OWN_DIR)/check_cases.log 2>&1 || echo check_cases >> $(OWN_DIR)/failed
	JOBS=8 tests/equiv/run.sh $(OWN_DIR)/mutant_proofs > $(OWN_DIR)/mutant_proofs.log 2>&1 || echo mutant_proofs >> $(OWN_DIR)/failed
	tests/cases/flush_dip.sh $(CURDIR)/$(OWN_DIR)/flush_dip > $(OWN_DIR)/flush_dip.log 2>&1 || echo flush_dip >> $(OWN_DIR)/failed
	CHECK_WORK=$(OWN_DIR)/views CHECK_MODES="$(MODES)" CHECK_CORNERS="$(CORNERS)" OPENROAD="$(OPENROAD)" \
	  scripts/check_views.sh > $(OWN_DIR)/views.log 2>&1 || echo check_views >> $(OWN_DIR)/failed
	CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_FIGURES=$(OWN_DIR)/views CHECK_WORK=$(OWN_DIR)/views_cases \
	  tests/cases/views_cases.sh > $(OWN_DIR)/views_cases.log 2>&1 || echo views_cases >> $(OWN_DIR)/failed
	tests/cases/scan_shift_cases.sh --db $(BUILD_DIR)/6_final.odb --chains $(BUILD_DIR)/scan_chains.txt \
	  --work $(OWN_DIR)/scan_shift_cases > $(OWN_DIR)/scan_shift_cases.log 2>&1 || echo scan_shift_cases >> $(OWN_DIR)/failed
	tests/cases/four_state_cases.sh --work $(OWN_DIR)/four_state_cases > $(OWN_DIR)/four_state_cases.log 2>&1 \
	  || echo four_state_cases >> $(OWN_DIR)/failed
	tests/cases/rate_change_pulse_cases.sh --db $(BUILD_DIR)/6_final.odb --work $(OWN_DIR)/pulse_cases \
	  > $(OWN_DIR)/pulse_cases.log 2>&1 || echo rate_change_pulse_cases >> $(OWN_DIR)/failed
	if [ -s $(OWN_DIR)/failed ]; then echo "signoff: failed:"; cat $(OWN_DIR)/failed; exit 1; fi
	echo "signoff: every check passed"

# Global placement, then the checks that CI holds the placed design to.
ci-place: $(BUILD_DIR)/3_1_global.odb
	$(call openroad_run,flow/check_place.tcl,$(BUILD_DIR)/ci_place.log)
	tail -n 1 $(BUILD_DIR)/ci_place.log

timing: $(BUILD_DIR)/reports/place_gen5.summary $(BUILD_DIR)/reports/place_gen4.summary $(BUILD_DIR)/reports/place_shift.summary
timing-cts: $(foreach mode,gen5 gen4 shift,$(BUILD_DIR)/reports/cts_$(mode).mode)
timing-grt: $(foreach mode,gen5 gen4 shift,$(BUILD_DIR)/reports/grt_$(mode).mode)
timing-final: $(foreach mode,gen5 gen4 shift,$(BUILD_DIR)/reports/final_$(mode).mode)

# Cells are drawn only at about 0.2 um a pixel, so the picture is made large
# and then scaled down.
image: $(BUILD_DIR)/3_place.odb
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/image.tcl,$(BUILD_DIR)/image.log)
	convert $(BUILD_DIR)/reports/3_place.png -resize 50% -colors 16 $(BUILD_DIR)/reports/3_place_small.png

image-final: $(BUILD_DIR)/6_final.odb
	$(call run,IMAGE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init flow/image.tcl,$(BUILD_DIR)/image.log)
	convert $(BUILD_DIR)/reports/6_final.png -resize 50% -colors 16 $(BUILD_DIR)/reports/6_final_small.png

# The units are drawn as highlight groups, which exist only in the gui.
image-floorplan: $(BUILD_DIR)/6_final.odb
	mkdir -p $(BUILD_DIR)/reports
	$(call run,QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -exit -no_init flow/floorplan_image.tcl,$(BUILD_DIR)/floorplan_image.log)
	convert $(BUILD_DIR)/reports/floorplan.png -resize 50% -dither None -colors 32 $(BUILD_DIR)/reports/floorplan_small.png

clean-flow:
	rm -rf $(BUILD_DIR)
