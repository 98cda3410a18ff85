# Scan shift simulation of a placed netlist

SCAN_DIR            = $(RUN_DIR)/scan
SCAN_SHIFT_OUT     ?= $(SCAN_DIR)/shift
# --rewire moves one SI pin to another QN, and the run must then fail.
SCAN_SHIFT_OPTIONS ?=
PARTITION_RUN_DIR  ?= build/llc_way_group/$(REVISION)
SCAN_MEMORIES      := fakeram_256x128 fakeram_256x64 fakeregfile_128x64

%/scan/placed.v: %/4_place.odb scripts/scan_shift_netlist.tcl
	@mkdir -p $(@D)
	DB=$< OUT=$@ openroad -no_init -no_splash -exit scripts/scan_shift_netlist.tcl > $(@D)/netlist.log 2>&1

# The top's chains 0 to 7 run through the partitions' own netlists.
ifeq ($(LEVEL),llc_bank)
SCAN_BLOCK_NETLISTS := $(PARTITION_RUN_DIR)/scan/placed.v
SCAN_BLOCK_OPTIONS  := --block llc_way_group:$(PARTITION_RUN_DIR)/scan/placed.v:$(PARTITION_RUN_DIR)/reports/scan_chains.rpt
endif

.PHONY: scan-shift
scan-shift: $(SCAN_DIR)/placed.v $(SCAN_BLOCK_NETLISTS) scripts/scan_shift.py tb/scan/asap7_sequential.v
	python3 scripts/scan_shift.py --top $(LEVEL) --netlist $< \
	  --chains $(RUN_DIR)/reports/scan_chains.rpt $(SCAN_BLOCK_OPTIONS) \
	  $(foreach name,$(SCAN_MEMORIES),--lef $(PLATFORM_DIR)/lef/$(name).lef) \
	  --out $(SCAN_SHIFT_OUT) $(SCAN_SHIFT_OPTIONS)
