# Netlist verification

VERIFY_ROOT ?= build/verify
VERIFY_DIR ?= $(VERIFY_ROOT)/$(LEVEL)-$(REV)
VERIFY_STAGES ?= 6_final 5_2_route 4_cts placed
VERIFY_THREADS ?= 3
CLOCK_PORTS := clk

# Take the latest saved stage of a level
latest_stage = $(firstword $(foreach stage,$(VERIFY_STAGES),$(if $(wildcard build/$(1)-$(REV)/$(stage).odb),$(stage))))
stage_netlist = $(if $(call latest_stage,$(1)),$(VERIFY_ROOT)/$(1)-$(REV)/$(call latest_stage,$(1)).v,$(error no $(VERIFY_STAGES) database in build/$(1)-$(REV)))

NETLIST ?= $(call stage_netlist,$(LEVEL))
NETLIST_NAME = $(basename $(notdir $(NETLIST)))
PARTITION_NETLISTS = $(foreach partition,$(PARTITIONS),$(call stage_netlist,$(partition)))
STAGE_NETLISTS = $(if $(filter file,$(origin NETLIST)),$(NETLIST)) $(PARTITION_NETLISTS)

# Kit cell models, renamed for the thresholds that the netlists use
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(VERIFY_ROOT)/cells/asap7sc7p5t.v
MACRO_MODELS := $(sort $(wildcard macros/*.v))

.PHONY: netlist cell_models fourstate scanshift equivalence

# Write the netlists of saved stages where the database is newer. The databases are not
# prerequisites, so that a check never starts a layout stage.
netlist:
	@for netlist in $(STAGE_NETLISTS); do \
		database=build/$${netlist#$(VERIFY_ROOT)/}; database=$${database%.v}.odb; \
		if [ ! -f $$database ]; then echo "netlist: no $$database" >&2; exit 1; fi; \
		if [ $$netlist -nt $$database ]; then echo "netlist: $$netlist is up to date"; continue; fi; \
		echo "netlist: writing $$netlist from $$database"; mkdir -p $$(dirname $$netlist); \
		NETLIST_DATABASE=$$database NETLIST_FILE=$$netlist $(LAYOUT) scripts/write_netlist.tcl > $${netlist%.v}.log 2>&1 \
			|| { tail -20 $${netlist%.v}.log; exit 1; }; \
	done
	@test -f $(NETLIST) || { echo "netlist: missing $(NETLIST)" >&2; exit 1; }

$(CELL_MODELS): scripts/cell_models.py $(MACRO_MODELS)
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit-dir $(CELL_MODEL_DIR) --suffix _ASAP7_75t_L --suffix $(SLVT_SUFFIX) \
		--skip $(MACRO_MODELS) --output $@

cell_models: $(CELL_MODELS)

# Release reset from unknown registers and check the control outputs
fourstate: netlist $(CELL_MODELS)
	python3 scripts/fourstate.py --netlist $(NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) $(PARTITION_NETLISTS) \
		--work $(VERIFY_DIR)/fourstate.$(NETLIST_NAME) --simulator '$(FOUR_STATE_SIMULATOR)'

# Trace the scan chains and shift a pattern through every one
scanshift: netlist $(CELL_MODELS)
	python3 scripts/scan_chains.py --netlist $(NETLIST) $(if $(PARTITIONS),--partitions $(PARTITION_NETLISTS)) \
		--models $(CELL_MODELS) $(MACRO_MODELS) --work $(VERIFY_DIR)/scanshift.$(NETLIST_NAME) \
		--simulator '$(SHIFT_SIMULATOR)'

include tools/verify.mk
