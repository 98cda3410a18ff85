# Own checks beyond the sign-off command
# Each writes under $(CHECKS_DIR) and exits non-zero on a miss or a missing input.

CHECKS_DIR ?= build/own_checks
CHECK_OUT   = $(CHECKS_DIR)/$(LEVEL)/$(REVISION)

.PHONY: four-state netlist-bench check-vt check-channels check-clock-tree flat-timing

# Function
four-state:
	scripts/four_state.sh $(CHECKS_DIR)/four_state

# Workload and miss runs of the bench on the netlists of both levels. NETLIST
# names the top's netlist and the partition's, the final ones by default; pass
# the synthesized ones to run before layout.
NETLIST ?= build/llc_bank/$(REVISION)/6_final.v build/llc_way_group/$(REVISION)/6_final.v
NETLIST_BENCH_OUT ?= $(CHECKS_DIR)/netlist_bench/$(REVISION)

netlist-bench:
	@for file in $(NETLIST); do test -f $$file || { echo "FAIL no netlist $$file"; exit 1; }; done
	python3 scripts/netlist_bench.py $(foreach file,$(NETLIST),--netlist $(file)) \
	  --out $(NETLIST_BENCH_OUT) --threads $(NUM_THREADS)

# Layout: the latest database of the run unless CHECK_DB is given
CHECK_DB ?= $(lastword $(wildcard $(RUN_DIR)/4_place.odb $(RUN_DIR)/5_cts.odb \
        $(RUN_DIR)/5_route.odb $(RUN_DIR)/6_final.odb))

check-vt:
	@test -n "$(CHECK_DB)" || { echo "FAIL no placed or routed database in $(RUN_DIR)"; exit 1; }
	DB=$(CHECK_DB) $(OPENROAD) scripts/check_vt_share.tcl

check-channels:
	@test "$(LEVEL)" = llc_bank || { echo "FAIL channels are a check of llc_bank, not $(LEVEL)"; exit 1; }
	@test -n "$(CHECK_DB)" || { echo "FAIL no placed or routed database in $(RUN_DIR)"; exit 1; }
	DB=$(CHECK_DB) $(OPENROAD) scripts/check_channels.tcl

# Clock trees: run the partition first, so that the top takes its insertion
# delay from that run rather than from the timing view.
CTS_DB ?= $(lastword $(wildcard $(RUN_DIR)/5_cts.odb $(RUN_DIR)/5_route.odb $(RUN_DIR)/6_final.odb))
CLOCK_SPEF ?=
PARTITION_FIGURES ?= $(wildcard $(CHECKS_DIR)/llc_way_group/$(REVISION)/clock_tree.txt)

check-clock-tree: | $(LIBS)
	@test -n "$(CTS_DB)" || { echo "FAIL no database with a clock tree in $(RUN_DIR)"; exit 1; }
	@mkdir -p $(CHECK_OUT)
	DB=$(CTS_DB) SPEF=$(CLOCK_SPEF) OUT=$(CHECK_OUT)/clock_tree.txt \
	  PARTITION_FIGURES=$(if $(filter llc_bank,$(LEVEL)),$(PARTITION_FIGURES)) \
	  $(OPENROAD) scripts/check_clock_tree.tcl

# Flat timing of the bank through the partitions' own netlists, one corner
CORNER            ?= SS
TOP_NETLIST       ?= build/llc_bank/$(REVISION)/6_final.v
TOP_SPEF          ?= build/llc_bank/$(REVISION)/6_final.spef
PARTITION_NETLIST ?= build/llc_way_group/$(REVISION)/6_final.v
PARTITION_SPEF    ?= build/llc_way_group/$(REVISION)/6_final.spef
FLAT_OUT           = $(CHECKS_DIR)/llc_bank/$(REVISION)/flat_timing_$(CORNER).txt

flat-timing: | $(LIBS)
	@for file in $(TOP_NETLIST) $(PARTITION_NETLIST); do \
	  test -f $$file || { echo "FAIL no netlist $$file"; exit 1; }; done
	@mkdir -p $(dir $(FLAT_OUT))
	LEVEL=llc_bank SYNTH_DIR=build/llc_bank/synth RUN_DIR=build/llc_bank/$(REVISION) \
	  CORNER=$(CORNER) TOP_NETLIST=$(TOP_NETLIST) PARTITION_NETLIST=$(PARTITION_NETLIST) \
	  TOP_SPEF=$(TOP_SPEF) PARTITION_SPEF=$(PARTITION_SPEF) OUT=$(FLAT_OUT) \
	  sta -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl

# Class field of a bank built with six classes, on its own bench because the
# sign-off bench keeps the default parameters. The bench is built from
# design.json's RTL, the memory models that signoff/llc_bank.toml names and the
# model of the kit's clock gate, which the sign-off command supplies itself.
CLASS_BENCH_OUT  = $(CHECKS_DIR)/class_bench
CLASS_BENCH_JOBS ?= 4

.PHONY: class-bench
class-bench:
	@command -v verilator >/dev/null || { echo "class bench: FAIL, no verilator"; exit 1; }
	@rm -rf $(CLASS_BENCH_OUT) && mkdir -p $(CLASS_BENCH_OUT)
	@python3 -c 'import json, tomllib; macros = tomllib.load(open("signoff/llc_bank.toml", "rb"))["macro"]; print(*[path for macro in macros for path in macro.get("model", [])], sep="\n"); print(*json.load(open("design.json"))["files"], sep="\n")' \
	  > $(CLASS_BENCH_OUT)/files.txt || { echo "class bench: FAIL, can't read the file lists"; exit 1; }
	@echo models/ICGx1_ASAP7_75t_R.v >> $(CLASS_BENCH_OUT)/files.txt
	@echo tb/llc_class_tb.sv >> $(CLASS_BENCH_OUT)/files.txt
	@for file in $$(cat $(CLASS_BENCH_OUT)/files.txt); do \
	  test -f $$file || { echo "class bench: FAIL, missing $$file"; exit 1; }; done
	@verilator --binary --timing -j $(CLASS_BENCH_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module llc_class_tb --Mdir $(CLASS_BENCH_OUT)/obj -o class_bench \
	  $$(cat $(CLASS_BENCH_OUT)/files.txt) > $(CLASS_BENCH_OUT)/build.log 2>&1 \
	  || { echo "class bench: FAIL, Verilator did not build it, see $(CLASS_BENCH_OUT)/build.log"; exit 1; }
	@status=0; timeout 300 $(CLASS_BENCH_OUT)/obj/class_bench > $(CLASS_BENCH_OUT)/run.log 2>&1 || status=$$?; \
	  grep "^BENCH FAIL" $(CLASS_BENCH_OUT)/run.log | head -40 || true; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(CLASS_BENCH_OUT)/run.log && ! grep -q "^BENCH FAIL" $(CLASS_BENCH_OUT)/run.log; then \
	    echo "class bench: PASS"; \
	  else \
	    echo "class bench: FAIL, see $(CLASS_BENCH_OUT)/run.log"; exit 1; \
	  fi
