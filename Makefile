# gardant_rx build: synthesis through placement, clock tree, routing and GDS

DESIGN       ?= gardant_rx
BUILD        ?= build/$(DESIGN)
THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2

RTL_DIR   ?= rtl
RTL_FILES ?= $(RTL_DIR)/gardant_rx_pkg.sv \
             $(filter-out $(RTL_DIR)/gardant_rx_pkg.sv,$(wildcard $(RTL_DIR)/*_pkg.sv)) \
             $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/*.sv))
SDC_FUNC  ?= constraints/func.sdc
SDC_SHIFT ?= constraints/shift.sdc

MACRO_MASTERS := RM_IHPSG13_1P_1024x64_c2_bm_bist \
                 RM_IHPSG13_1P_512x64_c2_bm_bist \
                 RM_IHPSG13_1P_256x64_c2_bm_bist

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

SYNTH_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

comma := ,

include tools/tools.mk

PDK_ROOT ?= /opt/pdk

export DESIGN BUILD THREADS PLATFORM_DIR PDK_ROOT SDC_FUNC SDC_SHIFT

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB        := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB      := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF     := $(BUILD)/place/$(DESIGN).def
CTS_DB        := $(BUILD)/cts/$(DESIGN).odb
GRT_DB        := $(BUILD)/grt/$(DESIGN).odb
ROUTE_DB      := $(BUILD)/route/$(DESIGN).odb
REPAIR_DB     := $(BUILD)/repair/$(DESIGN).odb
FINAL_DB      := $(BUILD)/final/$(DESIGN).odb
FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_GDS     := $(BUILD)/final/$(DESIGN).gds

.PHONY: all synth floorplan pdn place cts grt route repair final own-checks scan-skew scan-flush fourstate unit idle-power ir-feed views signoff check-floorplan equiv final-equiv early bench ci-flow ci picture clean FORCE
all: final

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
repair: $(REPAIR_DB)
final: $(FINAL_GDS)

# Each stage reruns when the content of its inputs or its settings change,
# whatever their dates. The hash file is rewritten only on a change.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time copies of the SRAM Liberty for layout, with the A_DOUT capacitance
# limit in the file's unit (flow/settings.tcl, SRAM timing views)
MACRO_LIB_DIR   ?= $(dir $(BUILD))macro_libs
MACRO_LIB_VIEWS := slow_1p08V_125C fast_1p32V_m55C
MACRO_LIBS      := $(foreach master,$(MACRO_MASTERS),$(foreach view,$(MACRO_LIB_VIEWS),$(MACRO_LIB_DIR)/$(master)_$(view).lib))
export MACRO_LIB_DIR

.PHONY: macro-libs
macro-libs: $(MACRO_LIBS)

$(MACRO_LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib
	@mkdir -p $(@D)
	sed -e 's/max_capacitance *: *"6.4e-14" *;/max_capacitance : 0.064 ;/' $< > $@.new
	test "$$(grep -c 'max_capacitance : 0.064 ;' $@.new)" -eq 1
	mv $@.new $@

FLOW_COMMON := flow/settings.tcl $(MACRO_LIBS)

# The ECO's rules name FLOW_COMMON in their prerequisites, which make expands
# as it reads them, so they are read after it is set.
include eco/function.mk eco/layout.mk eco/metal.mk

# synthesis
$(BUILD)/synth/inputs.sha256: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE
	$(call stamp,$^,$(RTL_FILES) $(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages $(@D)/hints $@
	$(call run_synth,$(@D))

# floorplan, macros, pins and scan flops
$(BUILD)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(SDC_FUNC) flow/floorplan.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(call run_pnr,flow/floorplan.tcl,$(@D))

# power grid
$(BUILD)/pdn/inputs.sha256: $(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(PDN_DB): $(BUILD)/pdn/inputs.sha256
	$(call run_pnr,flow/pdn.tcl,$(@D))

# placement and scan stitching
$(BUILD)/place/inputs.sha256: $(PDN_DB) $(SDC_FUNC) flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call run_pnr,flow/place.tcl,$(@D))

# clock tree and repair against it
$(BUILD)/cts/inputs.sha256: $(PLACE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/cts.tcl flow/scan.tcl tools/layout_hooks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call run_pnr,flow/cts.tcl,$(@D))

# global routing, repair on its estimates and antenna diodes
$(BUILD)/grt/inputs.sha256: $(CTS_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/global_route.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(GRT_DB): $(BUILD)/grt/inputs.sha256
	$(call run_pnr,flow/global_route.tcl,$(@D))

# fill and detailed routing
$(BUILD)/route/inputs.sha256: $(GRT_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/route.tcl tools/layout_hooks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(call run_pnr,flow/route.tcl,$(@D))

# repair on extracted wires and rerouting
$(BUILD)/repair/inputs.sha256: $(ROUTE_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/route_repair.tcl tools/layout_hooks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(REPAIR_DB): $(BUILD)/repair/inputs.sha256
	$(call run_pnr,flow/route_repair.tcl,$(@D))

# final database, DEF, netlist and extracted timing
$(BUILD)/final/inputs.sha256: $(REPAIR_DB) $(SDC_FUNC) $(SDC_SHIFT) flow/final.tcl flow/path_groups.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(FINAL_DB): $(BUILD)/final/inputs.sha256
	$(call run_pnr,flow/final.tcl,$(@D))

# GDS with the kit's cell and SRAM layouts
$(BUILD)/final/gds.sha256: $(FINAL_DB) flow/gds_merge.py FORCE
	$(call stamp,$(FINAL_DEF) $(BUILD)/final/gds_inputs.txt flow/gds_merge.py)

$(FINAL_GDS): $(BUILD)/final/gds.sha256
	$(call run_gds_merge,$(FINAL_DEF),$(BUILD)/final/gds_inputs.txt,$@)

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	$(call run_openroad,flow/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)
	@grep -E "^(FAIL|floorplan check|chain|utilization|eco room)" $(BUILD)/place/check_floorplan.log

# Own checks on the final layout: floorplan and scan targets, and the
# core-clock insertion delay at both corners
own-checks: $(FINAL_GDS)
	CHECK_DEF=$(FINAL_DEF) $(call run_openroad,flow/check_floorplan.tcl,$(BUILD)/final/check_floorplan.log)
	@grep -E "^(FAIL|floorplan check|utilization|eco room)" $(BUILD)/final/check_floorplan.log
	CLOCK_CORNER=slow $(call run_openroad,flow/clock_report.tcl,$(BUILD)/final/clock_slow.log)
	@grep -E "^(FAIL|clock report|sinks|port registers|clk_core clock-pin|pclk clock-pin|SRAM clock lead|  .*/A_CLK )" $(BUILD)/final/clock_slow.log
	CLOCK_CORNER=fast $(call run_openroad,flow/clock_report.tcl,$(BUILD)/final/clock_fast.log)
	@grep -E "^(FAIL|clock report|sinks|port registers|clk_core clock-pin|pclk clock-pin|SRAM clock lead|  .*/A_CLK )" $(BUILD)/final/clock_fast.log

# Clock skew of every scan hop on the final layout, by kind of hop, at both
# corners
scan-skew: $(FINAL_GDS)
	SKEW_CORNER=slow $(call run_layout_script,flow/scan_skew.tcl,$(BUILD)/final/scan_skew_slow.log)
	SKEW_CORNER=fast $(call run_layout_script,flow/scan_skew.tcl,$(BUILD)/final/scan_skew_fast.log)
	@cat $(BUILD)/final/scan_skew_fast.rpt $(BUILD)/final/scan_skew_slow.rpt

# equivalence of the placed netlist with the RTL
equiv: $(PLACE_DB)
	$(call run_equiv,$(BUILD)/equiv)

# equivalence of the routed netlist of the final stage with the RTL, the
# same two proofs as make equiv with the final netlist in place of the
# placed one
final-equiv: $(FINAL_GDS)
	$(call run_equiv,$(BUILD)/final_equiv,$(BUILD)/final/$(DESIGN).v)

# constraints and taps on the placed DEF
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# scan shift through every chain of the final netlist
scan-flush: $(FINAL_GDS)
	$(SCAN_FLUSH) $(BUILD)/final/$(DESIGN).v $(BUILD)/scan_flush

# no control output unknown after the resets, on the RTL
fourstate:
	$(FOURSTATE_RESET) . $(BUILD)/fourstate

# Unit testbenches, each in its own simulator run. Cases are written
# afresh into the build folder on every run.
UNIT_DIR     := $(BUILD)/unit
UNIT_TARGETS := unit-cap unit-reg unit-est unit-det unit-wcb unit-wcb2 unit-engine unit-div
DET_CASES    := ties coarse extreme small edge spread
DET_DUMPS    := $(DET_CASES) burst

# +dump0=FOLDER, +dump1=FOLDER and so on, in the order of DET_DUMPS
DET_PLUSARGS = $(join $(addprefix +dump,$(wordlist 1,$(words $(DET_DUMPS)),0 1 2 3 4 5 6 7)), \
                      $(addprefix =$(UNIT_DIR)/det/cases/,$(DET_DUMPS)))

.PHONY: $(UNIT_TARGETS)
unit: $(UNIT_TARGETS)

unit-cap:
	$(call run_unit,cap_tb,tests/unit/cap.f,,$(UNIT_DIR)/cap)

unit-reg:
	$(call run_unit,reg_tb,tests/unit/reg.f,,$(UNIT_DIR)/reg)

unit-est:
	rm -rf $(UNIT_DIR)/est/cases
	python3 tests/unit/est_cases.py --out $(UNIT_DIR)/est/cases
	$(call run_unit,est_tb,tests/unit/est.f,+cases=$(UNIT_DIR)/est/cases,$(UNIT_DIR)/est)

# chosen trellis inputs, then one burst of the model through the channel
unit-det:
	rm -rf $(UNIT_DIR)/det/cases
	for kind in $(DET_CASES); do \
	  python3 tests/unit/det_cases.py --kind $$kind --out $(UNIT_DIR)/det/cases/$$kind || exit 1; \
	done
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/det/cases/burst --seed 3 --carrier 6 --timeslot 1 \
	  --interferer 3 --interferer-sequence 3 --cir 3
	$(call run_unit,det_tb,tests/unit/det.f,$(DET_PLUSARGS),$(UNIT_DIR)/det)

# A burst cut short by a reset in its write-back comes first, so the checked
# burst must start again from the identity covariance.
unit-wcb:
	rm -rf $(UNIT_DIR)/wcb/cases
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb/cases/reset --seed 2 --carrier 3 --timeslot 2
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb/cases/burst --seed 1 --carrier 3 --timeslot 2 \
	  --interferer 3 --interferer-sequence 3 --cir 3
	$(call run_unit,wcb_tb,tests/unit/wcb_tb.f,+dump=$(UNIT_DIR)/wcb/cases/burst +reset_dump=$(UNIT_DIR)/wcb/cases/reset,$(UNIT_DIR)/wcb)

# A copy of the package at two ACS units and a file list that takes it,
# written afresh into a run's folder. Arguments: file list, folder. Both
# substitutions must hit exactly one line, or a run could build at the
# released size and pass unseen.
define unit_two_units
	rm -rf $(2) && mkdir -p $(2)
	test "$$(grep -c '^ *localparam int ACS_UNITS *= *[0-9]*;' rtl/gardant_rx_pkg.sv)" -eq 1 \
	  || { echo "rtl/gardant_rx_pkg.sv: no single ACS_UNITS line to set"; exit 1; }
	sed 's/^\( *localparam int ACS_UNITS *= *\)[0-9]*;/\12;/' rtl/gardant_rx_pkg.sv > $(2)/gardant_rx_pkg.sv
	test "$$(grep -c '^rtl/gardant_rx_pkg.sv$$' $(1))" -eq 1 \
	  || { echo "$(1): no single line rtl/gardant_rx_pkg.sv to replace"; exit 1; }
	sed 's|^rtl/gardant_rx_pkg.sv$$|$(2)/gardant_rx_pkg.sv|' $(1) > $(2)/$(notdir $(1))
endef

# The combiner at two ACS units with the pace checks, on the bursts of
# unit-wcb, on single bursts of other carriers, timeslots, channels,
# interferers and forgetting shifts, and on three bursts of one carrier and
# timeslot seeded from the covariance store, each in a run of its own.
unit-wcb2:
	$(call unit_two_units,tests/unit/wcb_tb.f,$(UNIT_DIR)/wcb2)
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/reset --seed 2 --carrier 3 --timeslot 2
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/burst --seed 1 --carrier 3 --timeslot 2 \
	  --interferer 3 --interferer-sequence 3 --cir 3
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/flat --seed 4 --carrier 0 --timeslot 0 \
	  --channel flat
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/strong --seed 5 --carrier 7 --timeslot 3 \
	  --interferer 2 --interferer-sequence 2 --cir 0 --ff-shift 2
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/quiet --seed 6 --carrier 5 --timeslot 1 \
	  --snr 35 --backoff 20 --ff-shift 1
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/noisy --seed 7 --carrier 2 --timeslot 3 \
	  --sequence 2 --snr 5 --interferer 1 --interferer-sequence 1 --cir 10 --ff-shift 3
	python3 model/gardant_rx_model.py dump --out $(UNIT_DIR)/wcb2/cases/stored --bursts 3 --seed 11 --carrier 4 \
	  --timeslot 1 --interferer 3 --interferer-sequence 3 --cir 3
	$(call run_unit,wcb_tb,$(UNIT_DIR)/wcb2/wcb_tb.f,+pace +dump=$(UNIT_DIR)/wcb2/cases/burst \
	  +reset_dump=$(UNIT_DIR)/wcb2/cases/reset,$(UNIT_DIR)/wcb2/burst)
	$(call run_unit,wcb_tb,$(UNIT_DIR)/wcb2/wcb_tb.f,+pace +dump=$(UNIT_DIR)/wcb2/cases/flat \
	  +carrier=0 +timeslot=0,$(UNIT_DIR)/wcb2/flat)
	$(call run_unit,wcb_tb,$(UNIT_DIR)/wcb2/wcb_tb.f,+pace +dump=$(UNIT_DIR)/wcb2/cases/strong \
	  +carrier=7 +timeslot=3 +ff_shift=2,$(UNIT_DIR)/wcb2/strong)
	$(call run_unit,wcb_tb,$(UNIT_DIR)/wcb2/wcb_tb.f,+pace +dump=$(UNIT_DIR)/wcb2/cases/quiet \
	  +carrier=5 +timeslot=1 +ff_shift=1,$(UNIT_DIR)/wcb2/quiet)
	$(call run_unit,wcb_tb,$(UNIT_DIR)/wcb2/wcb_tb.f,+pace +dump=$(UNIT_DIR)/wcb2/cases/noisy \
	  +carrier=2 +timeslot=3 +ff_shift=3,$(UNIT_DIR)/wcb2/noisy)
	$(call run_unit,wcb_tb,$(UNIT_DIR)/wcb2/wcb_tb.f,+pace +bursts=3 +dump=$(UNIT_DIR)/wcb2/cases/stored \
	  +carrier=4 +timeslot=1,$(UNIT_DIR)/wcb2/stored)

# The weight engine alone at two ACS units, with the longest job that the
# combiner takes without a wait as its bound
unit-engine:
	$(call unit_two_units,tests/unit/wce.f,$(UNIT_DIR)/engine)
	$(call run_unit,wce_tb,$(UNIT_DIR)/engine/wce.f,,$(UNIT_DIR)/engine)

# every divisor through the pivot divider at two and four bits a cycle
unit-div:
	$(call run_unit,div_tb,tests/unit/div.f,,$(UNIT_DIR)/div)

# IR feed points for sign-off, from the final DEF
ir-feed: $(FINAL_GDS)
	python3 flow/ir_sources.py $(FINAL_DEF) signoff/ir_feed.toml

# The committed feed points against a list written afresh from a final DEF.
# Sign-off takes the list as given, and release 1.0 was signed off with a
# VDD stripe missing from it. Arguments: final DEF, folder for the new list.
define check_ir_feed
	python3 flow/ir_sources.py $(1) $(2)/ir_feed.toml
	@cmp -s $(2)/ir_feed.toml signoff/ir_feed.toml || { \
	  diff signoff/ir_feed.toml $(2)/ir_feed.toml | grep '^[<>]' | head -5; \
	  echo "ir feed check: FAIL, signoff/ir_feed.toml differs from $(2)/ir_feed.toml" \
	    "($$(diff signoff/ir_feed.toml $(2)/ir_feed.toml | grep -c '^[<>]') lines), written from $(1);" \
	    "make ir-feed writes the list from the base layout's final DEF"; \
	  exit 1; }
	@echo "ir feed check: PASS, signoff/ir_feed.toml as written from $(1)"
endef

.PHONY: ir-feed-check
ir-feed-check: $(FINAL_GDS)
	$(call check_ir_feed,$(FINAL_DEF),$(BUILD)/final)

# the whole sign-off and the project's own checks on the final layout
SIGNOFF_ARGS ?=

# idle against full-load standard-cell power on the final layout
idle-power: $(FINAL_GDS)
	$(IDLE_POWER) $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).spef $(BUILD)/idle_power

# Hand-off views of a final layout, from the build folder given. The
# abstract and the timing models are written in one session a corner, from
# the final database and SPEF.
define make_views
	rm -rf $(1)/views && mkdir -p $(1)/views
	BUILD=$(1) VIEW_CORNER=slow $(call run_layout_script,flow/views.tcl,$(1)/views/views_slow.log)
	BUILD=$(1) VIEW_CORNER=fast $(call run_layout_script,flow/views.tcl,$(1)/views/views_fast.log)
	cp $(1)/final/$(DESIGN).v $(1)/final/$(DESIGN).spef $(1)/final/$(DESIGN)_slow.spef \
	  $(1)/final/$(DESIGN)_fast.spef $(1)/final/$(DESIGN).gds $(1)/views/
	cp $(SDC_FUNC) $(1)/views/$(DESIGN)_func.sdc
	cp $(SDC_SHIFT) $(1)/views/$(DESIGN)_shift.sdc
	python3 flow/check_views.py --top $(DESIGN) --lef $(1)/views/$(DESIGN).lef \
	  --slow $(1)/views/$(DESIGN)_slow.lib --fast $(1)/views/$(DESIGN)_fast.lib \
	  --netlist $(1)/views/$(DESIGN).v --def $(1)/final/$(DESIGN).def
endef

views: $(FINAL_GDS)
	$(call make_views,$(BUILD))

# The three revisions, the base, the functional ECO on its layout and the
# metal revision on its spares, each with its hand-off views, which the
# sign-off run holds the committed ones to. The base run goes on in the
# background while the ECO and the metal revision are built, and the other
# two runs follow one after the other: two sign-off runs side by side ran out
# of the machine's 47 GB in their DRC and LVS steps (release run of e3c8c49,
# runs/release.rst), and every run with --record writes runs/signoff.csv.
# The base run's output follows the others. Every own check and sign-off run
# goes ahead after a failure, so that one pass lists every miss; the target
# still fails if any of them failed. The IR feed points are checked first,
# against the base's final DEF before any run and against each revision's
# before its own run, which is left out if they differ.
signoff: $(FINAL_GDS) ir-feed-check
	@status=0; \
	$(MAKE) -k own-checks scan-skew scan-flush fourstate idle-power handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(BUILD)/signoff_run.log 2>&1 & base=$$!; \
	$(MAKE) -k eco-unit eco-fourstate eco-equiv eco-own-checks eco-idle-power eco-handoff eco-mask-list || status=1; \
	$(MAKE) -k metal-equiv metal-own-checks metal-idle-power metal-handoff metal-mask-list || status=1; \
	eco_feed=0; $(MAKE) eco-ir-feed-check || eco_feed=1; \
	metal_feed=0; $(MAKE) metal-ir-feed-check || metal_feed=1; \
	wait $$base || status=1; \
	if [ $$eco_feed -eq 0 ]; then \
	  signoff run $(SIGNOFF_CONFIG) -D variant=eco -D name_suffix=-eco $(SIGNOFF_ARGS) || status=1; \
	else \
	  echo "make signoff: the ECO's sign-off run is left out, its IR feed points differ"; status=1; \
	fi; \
	if [ $$metal_feed -eq 0 ]; then \
	  signoff run $(SIGNOFF_CONFIG) -D variant=metal -D name_suffix=-metal $(SIGNOFF_ARGS) || status=1; \
	else \
	  echo "make signoff: the metal revision's sign-off run is left out, its IR feed points differ"; status=1; \
	fi; \
	echo "make signoff: base revision's run, from $(BUILD)/signoff_run.log"; \
	cat $(BUILD)/signoff_run.log; \
	if [ $$status -ne 0 ]; then echo "make signoff: an own check or a sign-off run failed"; fi; \
	exit $$status

# power of the last sign-off run of each revision, by group of instances
.PHONY: power-groups
power-groups:
	python3 flow/power_groups.py build/signoff/$(DESIGN)/power/instances.tsv
	python3 flow/power_groups.py build/signoff/$(DESIGN)-eco/power/instances.tsv
	python3 flow/power_groups.py build/signoff/$(DESIGN)-metal/power/instances.tsv

# testbench and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Metal5 straps over the mirrored covariance store
strap-picture: $(FINAL_GDS)
	$(call run_openroad,flow/strap_picture.tcl,$(BUILD)/final/strap_picture.log)

PICTURE_STAGE ?= place

picture: $(BUILD)/$(PICTURE_STAGE)/$(DESIGN).odb
	PICTURE_STAGE=$(PICTURE_STAGE) $(call run_openroad,flow/picture.tcl,$(BUILD)/$(PICTURE_STAGE)/picture.log)

# One region's spare cluster in the final layout of the base or of the
# metal revision, spares and their tie cells highlighted
SPARE_REGION ?= wb
.PHONY: spare-picture metal-spare-picture
spare-picture: $(FINAL_GDS)
	SPARE_REGION=$(SPARE_REGION) $(call run_openroad,flow/spare_picture.tcl,$(BUILD)/final/spare_picture.log)
	grep "^spare picture" $(BUILD)/final/spare_picture.log

metal-spare-picture: metal-final
	BUILD=$(METAL_BUILD) SPARE_REGION=$(SPARE_REGION) \
	  $(call run_openroad,flow/spare_picture.tcl,$(METAL_BUILD)/final/spare_picture.log)
	grep "^spare picture" $(METAL_BUILD)/final/spare_picture.log

ci-flow: place check-floorplan

ci: unit bench ci-flow equiv early eco-unit eco-bench

clean:
	rm -rf $(BUILD)

FORCE:
include release.mk
