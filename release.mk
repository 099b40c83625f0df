# Release of both revisions: hand-off views, their checksums and the release run

HANDOFF_FILES := $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib $(DESIGN).v.gz \
                 $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

# The routed netlist is built and checksummed with the rest, but not
# committed, like the GDS, DEF and SPEF.
COMMITTED_VIEWS := $(filter-out %.v.gz,$(HANDOFF_FILES))

.PHONY: handoff eco-handoff metal-handoff views-commit release

# Hand-off form of the views in one build folder, in views/handoff there.
# Each file starts with a line that names the make targets that wrote it. In
# the abstract and the models it takes the place of the layout tool's own
# first line, so that the committed views name no tool. gzip -n leaves the
# name and time out of the archive, so a rebuild gives the same bytes.
# Arguments: build folder, revision, views target, hand-off target.
define make_handoff
	rm -rf $(1)/views/handoff $(1)/views/checksums.sha256 $(1)/views/handoff_check.log
	mkdir -p $(1)/views/handoff
	{ echo "# $(2) abstract, written by make $(3) and make $(4)"; \
	  sed '1{/^# generated-by:/d}' $(1)/views/$(DESIGN).lef; } > $(1)/views/handoff/$(DESIGN).lef
	for corner in slow fast; do \
	  { echo "/* $(2) timing model at the $$corner corner, written by make $(3) and make $(4) */"; \
	    sed '1{\|^/\* generated-by:.*\*/$$|d}' $(1)/views/$(DESIGN)_$$corner.lib; \
	  } > $(1)/views/handoff/$(DESIGN)_$$corner.lib || exit 1; \
	done
	{ echo "// $(2) routed netlist, written by make $(3) and make $(4)"; \
	  cat $(1)/views/$(DESIGN).v; } | gzip -n -9 > $(1)/views/handoff/$(DESIGN).v.gz
	{ echo "# $(2) functional mode, copied from $(SDC_FUNC) by make $(3) and make $(4)"; \
	  cat $(1)/views/$(DESIGN)_func.sdc; } > $(1)/views/handoff/$(DESIGN)_func.sdc
	{ echo "# $(2) scan test, copied from $(SDC_SHIFT) by make $(3) and make $(4)"; \
	  cat $(1)/views/$(DESIGN)_shift.sdc; } > $(1)/views/handoff/$(DESIGN)_shift.sdc
	zcat -f $(addprefix $(1)/views/handoff/,$(HANDOFF_FILES)) > /dev/null
	zcat -f $(addprefix $(1)/views/handoff/,$(HANDOFF_FILES)) | grep 'generated-by'; test $$? -eq 1
	python3 flow/check_views.py --top $(DESIGN) --lef $(1)/views/handoff/$(DESIGN).lef \
	  --slow $(1)/views/handoff/$(DESIGN)_slow.lib --fast $(1)/views/handoff/$(DESIGN)_fast.lib \
	  --netlist $(1)/views/handoff/$(DESIGN).v.gz --def $(1)/final/$(DESIGN).def \
	  > $(1)/views/handoff_check.log || { cat $(1)/views/handoff_check.log; exit 1; }
	cat $(1)/views/handoff_check.log
	sha256sum $(addprefix $(1)/views/handoff/,$(HANDOFF_FILES)) \
	  $(1)/final/$(DESIGN).gds $(1)/final/$(DESIGN).def $(1)/final/$(DESIGN).spef \
	  $(1)/final/$(DESIGN)_slow.spef $(1)/final/$(DESIGN)_fast.spef > $(1)/views/checksums.sha256.new
	mv $(1)/views/checksums.sha256.new $(1)/views/checksums.sha256
	cat $(1)/views/checksums.sha256
endef

handoff: views
	$(call make_handoff,$(BUILD),$(DESIGN),views,handoff)

eco-handoff: eco-views
	$(call make_handoff,$(ECO_BUILD),$(DESIGN)-eco,eco-views,eco-handoff)

metal-handoff: metal-views
	$(call make_handoff,$(METAL_BUILD),$(DESIGN)-metal,metal-views,metal-handoff)

# committed copies of the three hand-off sets
views-commit: handoff eco-handoff metal-handoff
	mkdir -p views/$(DESIGN) views/$(DESIGN)-eco views/$(DESIGN)-metal
	cp $(addprefix $(BUILD)/views/handoff/,$(COMMITTED_VIEWS)) views/$(DESIGN)/
	cp $(addprefix $(ECO_BUILD)/views/handoff/,$(COMMITTED_VIEWS)) views/$(DESIGN)-eco/
	cp $(addprefix $(METAL_BUILD)/views/handoff/,$(COMMITTED_VIEWS)) views/$(DESIGN)-metal/

# The three revisions from the sources, with the release bars of the
# sign-off run and the checksums of the views
release: $(FINAL_GDS) ir-feed-check
	$(MAKE) signoff SIGNOFF_ARGS="--release $(SIGNOFF_ARGS)"
	cat $(BUILD)/views/checksums.sha256 $(ECO_BUILD)/views/checksums.sha256 $(METAL_BUILD)/views/checksums.sha256

# DRC with the kit's extra rules on each revision's final GDS, each run in
# its own output folder. It takes hours a revision, so the three run one
# after the other, outside make signoff.
.PHONY: drc-extra
drc-extra:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D decks=extra --only drc --out $(BUILD)/drc_extra || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D decks=extra -D variant=eco -D name_suffix=-eco --only drc \
	  --out $(ECO_BUILD)/drc_extra || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D decks=extra -D variant=metal -D name_suffix=-metal --only drc \
	  --out $(METAL_BUILD)/drc_extra || status=1; \
	exit $$status

# Figure tables of the README, release notes and integration notes, from the
# reports and own-check logs of a release run. The release runs in a clean
# clone, so its build folder is named: make release-figures
# RELEASE_BUILD=CLONE/build RELEASE_COMMIT=COMMIT. The base comes first and
# every other revision's report follows.
RELEASE_BUILD ?= build
RELEASE_REPORTS = $(RELEASE_BUILD)/signoff/$(DESIGN)/report.json \
                  $(sort $(wildcard $(RELEASE_BUILD)/signoff/$(DESIGN)-*/report.json))
.PHONY: release-figures
release-figures:
	@test -n "$(RELEASE_COMMIT)" || { echo "make release-figures: RELEASE_COMMIT, the release run's commit, is not given"; exit 1; }
	python3 flow/release_figures.py --commit $(RELEASE_COMMIT) $(RELEASE_REPORTS)
