# gardant_rx build: synthesis, floorplan, power grid and placement

DESIGN       ?= gardant_rx
BUILD        ?= build/$(DESIGN)
THREADS      ?= 4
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

export DESIGN BUILD THREADS PLATFORM_DIR SDC_FUNC SDC_SHIFT

SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN_DB  := $(BUILD)/floorplan/$(DESIGN).odb
PDN_DB        := $(BUILD)/pdn/$(DESIGN).odb
PLACE_DB      := $(BUILD)/place/$(DESIGN).odb
PLACE_DEF     := $(BUILD)/place/$(DESIGN).def

.PHONY: all synth floorplan pdn place check-floorplan equiv early bench ci-flow ci picture clean FORCE
all: place

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)

# Each stage reruns when the content of its inputs or its settings change,
# whatever their dates. The hash file is rewritten only on a change.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(TOOL_VERSIONS) $(2)'; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl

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
$(BUILD)/place/inputs.sha256: $(PDN_DB) $(SDC_FUNC) flow/place.tcl flow/scan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^)

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call run_pnr,flow/place.tcl,$(@D))

# floorplan and scan targets on the placed design
check-floorplan: $(PLACE_DB)
	$(call run_openroad,flow/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)
	@grep -E "^(FAIL|floorplan check|chain|utilization)" $(BUILD)/place/check_floorplan.log

# equivalence of the placed netlist with the RTL
equiv: $(PLACE_DB)
	$(call run_equiv,$(BUILD)/equiv)

# constraints and taps on the placed DEF
early: $(PLACE_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DEF)

# testbench and design checks
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

picture: $(PLACE_DB)
	$(call run_openroad,flow/picture.tcl,$(BUILD)/place/picture.log)

ci-flow: place check-floorplan

ci: bench ci-flow equiv early

clean:
	rm -rf $(BUILD)

FORCE:
