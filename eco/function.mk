# Functional ECO, RTL and tests: the frozen RTL and testbench with the
# patches of eco/ applied, in a copy under build/gardant_rx-eco

ECO_BUILD   := build/$(DESIGN)-eco
ECO_RTL     := $(ECO_BUILD)/rtl
ECO_TB      := $(ECO_BUILD)/tb
ECO_CASES   := $(ECO_BUILD)/cases
ECO_DESIGN  := $(ECO_BUILD)/design.json
ECO_UNIT    := $(ECO_BUILD)/unit
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-src eco-unit

eco-src: $(ECO_BUILD)/sources.done $(ECO_CASES)/slots.hex $(ECO_DESIGN)

# Patched copy of the RTL and the testbench. It is taken from rtl/ by name,
# because the ECO's synthesis runs a make with RTL_DIR set to the copy.
$(ECO_BUILD)/sources.sha256: $(wildcard rtl/* tb/*.sv tb/models/*) $(ECO_PATCHES) FORCE
	$(call stamp,$^)

$(ECO_BUILD)/sources.done: $(ECO_BUILD)/sources.sha256
	rm -rf $(ECO_RTL) $(ECO_TB) $@
	cp -r rtl $(ECO_RTL)
	cp -r tb $(ECO_TB)
	cd $(ECO_BUILD) && for patch in $(abspath $(ECO_PATCHES)); do \
	  patch -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	grep -q '"$(ECO_CASES)/"' $(ECO_TB)/gardant_rx_tb.sv
	touch $@

# Testbench cases of the rounding model. The patched testbench reads them
# from $(ECO_CASES), a path that eco/tb_cases.patch names too.
$(ECO_BUILD)/cases.sha256: tests/gen_cases.py $(wildcard model/*.py) FORCE
	$(call stamp,$^)

$(ECO_CASES)/slots.hex: $(ECO_BUILD)/cases.sha256
	rm -rf $(ECO_CASES) $(ECO_CASES).new
	python3 tests/gen_cases.py --eco --out $(ECO_CASES).new > $(ECO_BUILD)/gen_cases.log
	mv $(ECO_CASES).new $(ECO_CASES)

# design.json of the ECO: the base one with the RTL and testbench taken from
# the patched copy and the bench data from the ECO's cases. A path outside
# rtl/ and tb/ stops the script.
eco_design_json = python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); \
  moves = [("rtl/", "$(ECO_RTL)/"), ("tb/", "$(ECO_TB)/")]; \
  moved = lambda name: [new + name[len(old):] for old, new in moves if name.startswith(old)] or sys.exit(name + " is outside rtl/ and tb/"); \
  move = lambda names: [moved(name)[0] for name in names]; \
  bench = design["bench"]; \
  design["files"], design["inc"] = move(design["files"]), move(design["inc"]); \
  bench["files"], bench["inc"] = move(bench["files"]), move(bench["inc"]); \
  bench["data"] = ["$(ECO_CASES)"]; \
  print(json.dumps(design, indent=2))'

$(ECO_BUILD)/design.sha256: design.json eco/function.mk FORCE
	$(call stamp,$^)

$(ECO_DESIGN): $(ECO_BUILD)/design.sha256
	$(eco_design_json) design.json > $@.new
	mv $@.new $@

# Estimator unit test on the patched RTL, with cases of the rounding model
eco-unit: $(ECO_BUILD)/sources.done
	rm -rf $(ECO_UNIT)/est/cases
	mkdir -p $(ECO_UNIT)/est
	python3 tests/unit/est_cases.py --eco --out $(ECO_UNIT)/est/cases
	sed 's|^rtl/|$(ECO_RTL)/|' tests/unit/est.f > $(ECO_UNIT)/est/est.f
	$(call run_unit,est_tb,$(ECO_UNIT)/est/est.f,+cases=$(ECO_UNIT)/est/cases,$(ECO_UNIT)/est)

# no control output unknown after the resets, on the patched RTL
.PHONY: eco-fourstate
eco-fourstate: eco-src
	DESIGN_JSON=$(ECO_DESIGN) TB_DIR=$(ECO_TB) $(FOURSTATE_RESET) . $(ECO_BUILD)/fourstate

# testbench, coverage and mutants of the ECO revision, as CI runs them
.PHONY: eco-bench
eco-bench: eco-src
	signoff run $(SIGNOFF_CONFIG) -D variant=eco -D name_suffix=-eco --only lock,design,bench,coverage,mutants
