# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_RUN ?=
HANDOFF_PARTITIONS := $(shell sed -n 's/^PARTITIONS *:= *//p' flow/$(TOP_LEVEL)/config.mk)
HANDOFF_LEVELS := $(HANDOFF_PARTITIONS) $(TOP_LEVEL)
HANDOFF_LEVEL_DIR := $(HANDOFF_DIR)/$(REV)/$(LEVEL)
HANDOFF_CORNERS := slow fast

# Both revisions' abstracts carry the same names, so a folder given on the command line
# gets one subfolder for each revision
ifeq ($(origin ABSTRACT_DIR),command line)
HANDOFF_ABSTRACT_DIR = ABSTRACT_DIR=$(ABSTRACT_DIR)/$$rev
endif

HANDOFF_NOTES := \
	--note "The slow and fast SPEF of a level are one extraction written under each corner's name, because the platform's extraction rules ($(notdir $(RCX_RULES))) hold a single corner." \
	--note "A partition's LEF does not change with the corner and is written once." \
	--note "The SDC files source sdc.tcl from $(SDC_HELPER_DIR), the sign-off installation's helper."

.PHONY: handoff handoff_level
handoff:
	rm -f $(HANDOFF_DIR)/manifest.txt
	for rev in $(REVISIONS); do for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level REV=$$rev $(HANDOFF_ABSTRACT_DIR) handoff_level || exit 1; done; done
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" $(HANDOFF_NOTES)

# Collect one level. The layout is never rebuilt here: a missing file, or a GDS whose
# recorded inputs differ in content from the present ones, stops the loop, and make gds
# builds it.
handoff_level:
	@echo "handoff: $(LEVEL) $(REV) from $(BUILD)"
	@for file in $(foreach suffix,gds v spef def,$(BUILD)/6_final.$(suffix)); do \
		if [ ! -s $$file ]; then echo "handoff: FAIL: $$file is missing, run make gds LEVEL=$(LEVEL) REV=$(REV)" >&2; exit 1; fi; \
	done
	@{ sha256sum $(GDS_STAMP_FILES); printf '%s\n' '$(BLACKBOX_MACROS)'; } | cmp -s - $(BUILD)/gds.sha || \
		{ echo "handoff: FAIL: $(BUILD)/6_final.gds was not made from the present DEF and inputs, run make gds LEVEL=$(LEVEL) REV=$(REV)" >&2; exit 1; }
	@corners=$$(awk '$$1 == "DensityRate" { print $$2; exit }' $(RCX_RULES)); \
	if [ "$$corners" != 1 ]; then echo "handoff: FAIL: $(RCX_RULES) holds '$$corners' extraction corners, the flow extracts one" >&2; exit 1; fi

# Copy the layout, netlist and constraints
	rm -rf $(HANDOFF_LEVEL_DIR)
	mkdir -p $(HANDOFF_LEVEL_DIR)
	cp $(BUILD)/6_final.gds $(HANDOFF_LEVEL_DIR)/$(LEVEL).gds
	cp $(BUILD)/6_final.v $(HANDOFF_LEVEL_DIR)/$(LEVEL).v
	for corner in $(HANDOFF_CORNERS); do cp $(BUILD)/6_final.spef $(HANDOFF_LEVEL_DIR)/$(LEVEL).$$corner.spef; done
	cp constraints/$(LEVEL).func.sdc constraints/$(LEVEL).shift.sdc $(HANDOFF_LEVEL_DIR)/

# Write the abstract from the routed database
ifneq ($(filter $(LEVEL),$(HANDOFF_PARTITIONS)),)
	$(MAKE) --no-print-directory -j $(THREADS) LEVEL=$(LEVEL) REV=$(REV) THREADS=1 ABSTRACT_STAGES=6_final ABSTRACT_DIR=$(ABSTRACT_DIR) abstract
	cp $(ABSTRACT_DIR)/$(LEVEL).lef $(foreach view,$(filter-out lef,$(ABSTRACT_VIEWS)),$(ABSTRACT_DIR)/$(LEVEL).$(view).lib) $(HANDOFF_LEVEL_DIR)/
endif

# Write the pin order
	python3 scripts/pin_order.py $(BUILD)/6_final.def --out $(HANDOFF_LEVEL_DIR)/$(LEVEL).pins.csv

# Check that no layout file changed while the views were collected, since another make
# can rewrite a level in place
	@changed=$$(find -L $(foreach suffix,gds v spef def odb,$(BUILD)/6_final.$(suffix)) $(PARTITION_GDS_FILES) -newer $(HANDOFF_LEVEL_DIR)/$(LEVEL).gds); \
	if [ -n "$$changed" ]; then echo "handoff: FAIL: changed during the hand-off:" $$changed >&2; exit 1; fi
	@echo "handoff: $(LEVEL) $(REV) views in $(HANDOFF_LEVEL_DIR)"
