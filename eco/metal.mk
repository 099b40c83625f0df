# Metal revision: the rounding change on the base layout's spare cells, in
# metal and via layers only

METAL_BASE  ?= $(BUILD)
METAL_BUILD := build/$(DESIGN)-metal
export METAL_BASE METAL_BUILD

METAL_SYNTH         := $(METAL_BUILD)/synth
METAL_PATCH_NETLIST := $(METAL_SYNTH)/narrow_patch.v
METAL_FINAL         := $(METAL_BUILD)/final
METAL_FINAL_DB      := $(METAL_FINAL)/$(DESIGN).odb
METAL_FINAL_DEF     := $(METAL_FINAL)/$(DESIGN).def
METAL_FINAL_GDS     := $(METAL_FINAL)/$(DESIGN).gds

# The layout stage keeps one thread count whatever THREADS is, so that a
# rerun gives the same layout.
METAL_THREADS := 4

# Spare kinds of the layout settings, and every cell of the library
SPARE_KINDS = $(shell echo 'source flow/settings.tcl; puts [lsort [dict keys $$spare_set]]' | \
  DESIGN=$(DESIGN) BUILD=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  MACRO_LIB_DIR=$(MACRO_LIB_DIR) tclsh)
liberty_cells = $(shell sed -nE 's/^\s*cell\s*\(\s*"?(\w+)"?\s*\).*/\1/p' $(1))

# Synthesis stops when its clock gate is dont_use, even on a block without
# registers, so the gate stays usable. The check below fails on it.
METAL_SYNTH_USABLE := sg13g2_slgcp_1
METAL_DONT_USE = $(filter-out $(SPARE_KINDS) $(METAL_SYNTH_USABLE),$(call liberty_cells,$(firstword $(SYNTH_LIBS))))

.PHONY: metal-synth metal-final metal-equiv metal-equiv-proof metal-own-checks metal-wiring-check \
        metal-ir-feed-check metal-idle-power metal-views metal-gatesim

metal-synth: $(METAL_PATCH_NETLIST)

metal-final: $(METAL_FINAL_GDS)

# Every cell of a netlist must be of a spare kind; argument: netlist
check_spare_kinds = outside=$$(grep -oE '^\s*sg13g2_\w+' $(1) | sort -u | while read master; do \
	  case " $(SPARE_KINDS) " in *" $$master "*) ;; *) echo $$master;; esac; done); \
	if [ -n "$$outside" ]; then echo "spare kinds: FAIL, $(1) holds" $$outside; false; else \
	echo "spare kinds: PASS, $$(grep -cE '^\s*sg13g2_\w+' $(1)) cells of" \
	  "$$(grep -oE '^\s*sg13g2_\w+' $(1) | sort -u | wc -l) kinds in $(1), all in the spare set"; fi

ifneq ($(abspath $(BUILD)),$(abspath $(ECO_BUILD)))

# patch block, by the base synthesis script with only the spare kinds
$(METAL_SYNTH)/inputs.sha256: $(ECO_BUILD)/sources.done flow/eco_patch.py flow/settings.tcl tools/synth.tcl FORCE
	$(call stamp,$(ECO_RTL)/est_narrow.sv flow/eco_patch.py flow/settings.tcl tools/synth.tcl,$(SYNTH_EFFORT) $(METAL_DONT_USE))

$(METAL_PATCH_NETLIST): private DESIGN := narrow_patch
$(METAL_PATCH_NETLIST): private RTL_FILES = $(METAL_SYNTH)/narrow_patch.sv
$(METAL_PATCH_NETLIST): private SDC_FUNC = $(METAL_SYNTH)/narrow_patch.sdc
$(METAL_PATCH_NETLIST): private MACRO_MASTERS :=
$(METAL_PATCH_NETLIST): private SYNTH_DONT_USE = $(METAL_DONT_USE)
$(METAL_PATCH_NETLIST): $(METAL_SYNTH)/inputs.sha256
	@test -n "$(SPARE_KINDS)" || { echo "metal synthesis: flow/settings.tcl gives no spare_set"; exit 1; }
	rm -rf $(@D)/stages $(@D)/hints $@
	python3 flow/eco_patch.py $(ECO_RTL)/est_narrow.sv $(@D)
	$(call run_synth,$(@D))
	@$(call check_spare_kinds,$@) || { rm -f $@; exit 1; }

# patch mapped onto spares and routed in metal
$(METAL_FINAL)/inputs.sha256: $(METAL_BASE)/final/$(DESIGN).odb $(METAL_PATCH_NETLIST) $(SDC_FUNC) $(SDC_SHIFT) \
                              flow/metal.tcl flow/path_groups.tcl tools/layout_hooks.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$^,$(METAL_THREADS))

$(METAL_FINAL_DB): private override THREADS := $(METAL_THREADS)
$(METAL_FINAL_DB): $(METAL_FINAL)/inputs.sha256
	$(call run_pnr,flow/metal.tcl,$(@D))
	@grep -E "^metal: " $(METAL_FINAL)/metal.log

$(METAL_FINAL)/gds.sha256: $(METAL_FINAL_DB) flow/gds_merge.py FORCE
	$(call stamp,$(METAL_FINAL_DEF) $(METAL_FINAL)/gds_inputs.txt flow/gds_merge.py)

$(METAL_FINAL_GDS): $(METAL_FINAL)/gds.sha256
	$(call run_gds_merge,$(METAL_FINAL_DEF),$(METAL_FINAL)/gds_inputs.txt,$@)

else

# The reference is the ECO's synthesis of the same patched RTL.
metal-equiv-proof:
	$(call run_equiv,$(METAL_BUILD)/equiv,$(METAL_FINAL)/$(DESIGN).v)

endif

# equivalence of the metal layout with the patched RTL
metal-equiv: eco-synth metal-final
	$(MAKE) metal-equiv-proof RTL_DIR=$(ECO_RTL) BUILD=$(ECO_BUILD)

# supply and clock wiring of the metal layout against the base layout
metal-wiring-check: metal-final
	python3 flow/eco_wiring_check.py $(METAL_BASE)/final/$(DESIGN).def $(METAL_FINAL_DEF) \
	  --liberty $(firstword $(SYNTH_LIBS)) --sdc $(SDC_FUNC) --sdc $(SDC_SHIFT) \
	  > $(METAL_FINAL)/wiring_check.log; status=$$?; cat $(METAL_FINAL)/wiring_check.log; exit $$status

metal-ir-feed-check: metal-final
	$(call check_ir_feed,$(METAL_FINAL_DEF),$(METAL_FINAL))

# own checks on the metal layout
metal-own-checks: metal-final metal-wiring-check
	@$(call check_spare_kinds,$(METAL_PATCH_NETLIST))
	CHECK_DEF=$(METAL_FINAL_DEF) $(call run_openroad,flow/check_floorplan.tcl,$(METAL_FINAL)/check_floorplan.log)
	@grep -E "^(FAIL|floorplan check|utilization|eco room|chain)" $(METAL_FINAL)/check_floorplan.log
	BUILD=$(METAL_BUILD) CLOCK_CORNER=slow $(call run_openroad,flow/clock_report.tcl,$(METAL_FINAL)/clock_slow.log)
	@grep -E "^(FAIL|clock report|sinks|port registers|clk_core clock-pin|pclk clock-pin|SRAM clock lead|  .*/A_CLK )" $(METAL_FINAL)/clock_slow.log
	BUILD=$(METAL_BUILD) CLOCK_CORNER=fast $(call run_openroad,flow/clock_report.tcl,$(METAL_FINAL)/clock_fast.log)
	@grep -E "^(FAIL|clock report|sinks|port registers|clk_core clock-pin|pclk clock-pin|SRAM clock lead|  .*/A_CLK )" $(METAL_FINAL)/clock_fast.log
	$(SCAN_FLUSH) $(METAL_FINAL)/$(DESIGN).v $(METAL_BUILD)/scan_flush

# idle against full-load power, with the ECO's testbench
metal-idle-power: eco-src metal-final
	TB=$(ECO_TB)/gardant_rx_tb.sv $(IDLE_POWER) $(METAL_FINAL)/$(DESIGN).v $(METAL_FINAL)/$(DESIGN).spef $(METAL_BUILD)/idle_power

metal-views: metal-final
	$(call make_views,$(METAL_BUILD))

# The ECO's testbench and cases on the synthesized and final netlists
metal-gatesim: eco-src eco-synth metal-final
	signoff run $(SIGNOFF_CONFIG) -D variant=metal -D name_suffix=-metal --only gatesim --out $(METAL_BUILD)/gatesim
