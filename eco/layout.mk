# Functional ECO, layout: a script on the frozen base layout

# The base layout is read as built, also from the makes below, which set
# BUILD to the ECO's folder.
ECO_BASE ?= $(BUILD)
export ECO_BASE ECO_BUILD

ECO_PATCH         := $(ECO_BUILD)/patch
ECO_PATCH_NETLIST := $(ECO_PATCH)/narrow_patch.v
ECO_FINAL         := $(ECO_BUILD)/final
ECO_FINAL_DB      := $(ECO_FINAL)/$(DESIGN).odb
ECO_FINAL_DEF     := $(ECO_FINAL)/$(DESIGN).def
ECO_FINAL_GDS     := $(ECO_FINAL)/$(DESIGN).gds

# The layout stage keeps one thread count whatever THREADS is, so that a
# rerun gives the layout that was signed off.
ECO_THREADS := 8

.PHONY: eco-synth eco-patch eco-final eco-equiv eco-own-checks eco-equiv-proof

# The base synthesis in a make of its own, which lists the patched copy's
# files when it starts
eco-synth: eco-src
	$(MAKE) synth RTL_DIR=$(ECO_RTL) BUILD=$(ECO_BUILD)

eco-patch: $(ECO_PATCH_NETLIST)

eco-final: $(ECO_FINAL_GDS)

# The file rules name the base flow's own targets where a make below runs
# with BUILD set to the ECO's folder, so they are left out there, and the
# proof runs only there.
ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# patch block, by the base synthesis script
$(ECO_PATCH)/inputs.sha256: $(ECO_BUILD)/sources.done flow/eco_patch.py tools/synth.tcl FORCE
	$(call stamp,$(ECO_RTL)/est_narrow.sv flow/eco_patch.py tools/synth.tcl,$(SYNTH_EFFORT) $(SYNTH_DONT_USE))

$(ECO_PATCH_NETLIST): private DESIGN := narrow_patch
$(ECO_PATCH_NETLIST): private RTL_FILES = $(ECO_PATCH)/narrow_patch.sv
$(ECO_PATCH_NETLIST): private SDC_FUNC = $(ECO_PATCH)/narrow_patch.sdc
$(ECO_PATCH_NETLIST): private MACRO_MASTERS :=
$(ECO_PATCH_NETLIST): $(ECO_PATCH)/inputs.sha256
	rm -rf $(@D)/stages $(@D)/hints $@
	python3 flow/eco_patch.py $(ECO_RTL)/est_narrow.sv $(@D)
	$(call run_synth,$(@D))

# patch, placement and routing in the ECO room
$(ECO_FINAL)/inputs.sha256: $(ECO_BASE)/final/$(DESIGN).odb $(ECO_PATCH_NETLIST) $(SDC_FUNC) $(SDC_SHIFT) \
                            flow/eco.tcl flow/path_groups.tcl tools/layout_hooks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(ECO_THREADS))

$(ECO_FINAL_DB): private override THREADS := $(ECO_THREADS)
$(ECO_FINAL_DB): $(ECO_FINAL)/inputs.sha256
	$(call run_pnr,flow/eco.tcl,$(@D))

$(ECO_FINAL)/gds.sha256: $(ECO_FINAL_DB) flow/gds_merge.py FORCE
	$(call stamp,$(ECO_FINAL_DEF) $(ECO_FINAL)/gds_inputs.txt flow/gds_merge.py)

$(ECO_FINAL_GDS): $(ECO_FINAL)/gds.sha256
	$(call run_gds_merge,$(ECO_FINAL_DEF),$(ECO_FINAL)/gds_inputs.txt,$@)

else

eco-equiv-proof:
	$(call run_equiv,$(BUILD)/equiv,$(BUILD)/final/$(DESIGN).v)

endif

# equivalence of the ECO layout with the patched RTL, as for the base
eco-equiv: eco-synth eco-final
	$(MAKE) eco-equiv-proof RTL_DIR=$(ECO_RTL) BUILD=$(ECO_BUILD)

# supply and clock wiring of the ECO layout against the base layout
.PHONY: eco-wiring-check
eco-wiring-check: eco-final
	python3 flow/eco_wiring_check.py $(ECO_BASE)/final/$(DESIGN).def $(ECO_FINAL_DEF) \
	  --liberty $(firstword $(SYNTH_LIBS)) --sdc $(SDC_FUNC) --sdc $(SDC_SHIFT) \
	  > $(ECO_FINAL)/wiring_check.log; status=$$?; cat $(ECO_FINAL)/wiring_check.log; exit $$status

# The ECO freezes the grid, so its final DEF must give the committed IR
# feed points too.
.PHONY: eco-ir-feed-check
eco-ir-feed-check: eco-final
	$(call check_ir_feed,$(ECO_FINAL_DEF),$(ECO_FINAL))

# own checks on the ECO layout
eco-own-checks: eco-final eco-wiring-check
	CHECK_DEF=$(ECO_FINAL_DEF) $(call run_openroad,flow/check_floorplan.tcl,$(ECO_FINAL)/check_floorplan.log)
	@grep -E "^(FAIL|floorplan check|utilization|eco room|chain)" $(ECO_FINAL)/check_floorplan.log
	BUILD=$(ECO_BUILD) CLOCK_CORNER=slow $(call run_openroad,flow/clock_report.tcl,$(ECO_FINAL)/clock_slow.log)
	@grep -E "^(FAIL|clock report|sinks|port registers|clk_core clock-pin|pclk clock-pin|SRAM clock lead|  .*/A_CLK )" $(ECO_FINAL)/clock_slow.log
	BUILD=$(ECO_BUILD) CLOCK_CORNER=fast $(call run_openroad,flow/clock_report.tcl,$(ECO_FINAL)/clock_fast.log)
	@grep -E "^(FAIL|clock report|sinks|port registers|clk_core clock-pin|pclk clock-pin|SRAM clock lead|  .*/A_CLK )" $(ECO_FINAL)/clock_fast.log
	$(SCAN_FLUSH) $(ECO_FINAL)/$(DESIGN).v $(ECO_BUILD)/scan_flush

# idle against full-load power of the ECO layout, with the ECO's testbench
.PHONY: eco-idle-power
eco-idle-power: eco-src eco-final
	TB=$(ECO_TB)/gardant_rx_tb.sv $(IDLE_POWER) $(ECO_FINAL)/$(DESIGN).v $(ECO_FINAL)/$(DESIGN).spef $(ECO_BUILD)/idle_power

# hand-off views of the ECO layout
.PHONY: eco-views
eco-views: eco-final
	$(call make_views,$(ECO_BUILD))

# picture of the ECO's cells and wires in the room
.PHONY: eco-picture
eco-picture: eco-final
	BUILD=$(ECO_BUILD) $(call run_openroad,flow/eco_picture.tcl,$(ECO_FINAL)/eco_picture.log)
	grep "^eco picture" $(ECO_FINAL)/eco_picture.log

# Mask list: the GDS layers in which a revision differs from the base layout,
# with the masks that they are made into. Argument: the revision's final
# folder, and -rd metal_only=1 where a base mask must fail it.
METAL_FINAL ?= build/$(DESIGN)-metal/final

define mask_list
	$(KLAYOUT) -zz -r flow/mask_list.py -rd base=$(FINAL_GDS) -rd revision=$(1)/$(DESIGN).gds \
	  -rd report=$(1)/mask_list.rpt $(2) > $(1)/mask_list.log 2>&1; status=$$?; cat $(1)/mask_list.log; exit $$status
endef

.PHONY: eco-mask-list metal-mask-list
eco-mask-list: $(FINAL_GDS) $(ECO_FINAL_GDS)
	$(call mask_list,$(ECO_FINAL))

metal-mask-list: $(FINAL_GDS) $(METAL_FINAL)/$(DESIGN).gds
	$(call mask_list,$(METAL_FINAL),-rd metal_only=1)
