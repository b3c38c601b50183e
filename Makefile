# Merger build

SHELL := /bin/bash
include tools/tools.mk

DESIGN := merger
LANES ?= 3
THREADS ?= 4
CI_STAGE ?= route

BUILD := build/$(DESIGN)
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
PLATFORM_DIR := build/platform
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
CONFIG := signoff/$(DESIGN).toml

# Sources from design.json
DESIGN_JSON ?= design.json
design = $(shell python3 -c "import json; d = json.load(open('$(DESIGN_JSON)')); print($(1))")
RTL := $(call design,' '.join(d['files']))
BENCH_TOP := $(call design,d['bench']['top'])
BENCH_FILES := $(call design,' '.join(d['bench']['files']))
FUNC_PERIOD := $(call design,d['clocks'][0]['period_ns'])
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/common.sdc

PYTHON_EXE ?= python3

# Kit views
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO := RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(KIT)/sg13g2_sram/verilog/$(MACRO).v

# The constraints read their port budget helpers beside the sign-off command
SIGNOFF_HOME := $(realpath $(dir $(realpath $(shell command -v signoff)))..)

.DELETE_ON_ERROR:
.PHONY: bench-range reset-start spare-picture check-spares metal-eco metal-eco-gds power-whole-run drop-in worst-paths doc-picture power-table power-sources conformance utilization clock-report picture check-floorplan stage-slack equiv-layout all synth platform floorplan place cts route final gds views bench scan-sim four-state model equiv early ci signoff clean FORCE
FORCE:

.DEFAULT_GOAL := all
all: final

# Synthesis
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	@echo "synthesis: LANES=$(LANES), $(THREADS) threads"
	$(SYNTH_RUN) top $(DESIGN) lanes $(LANES) threads $(THREADS) out $(SYNTH_DIR) \
	  sdc constraints/func.sdc signoff_home $(SIGNOFF_HOME) files "$(RTL)" 2>&1 | tee $(LOGS)/synth.log; \
	  exit $${PIPESTATUS[0]}

$(STAMPS)/synth.sha: FORCE
	@scripts/stamp $@ design.json $(RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS) =LANES=$(LANES) "=$(SYNTH_VERSION)"

# Run-time platform with the yield rules
platform: $(PLATFORM_DIR)/yield_rules.tcl

$(PLATFORM_DIR)/yield_rules.tcl: $(STAMPS)/platform.sha
	@mkdir -p $(LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_RUN) -log $(LOGS)/platform.log flow/platform.tcl

$(STAMPS)/platform.sha: FORCE
	@scripts/stamp $@ flow/platform.tcl "=$(FLOW_HOME)" "=$(PDK_ROOT)" "=$(PNR_VERSION)"

# Layout stages, each from the database of the one before
FLOW_ENV = DESIGN_NAME=$(DESIGN) BUILD_DIR=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(NETLIST) SDC_FILE=constraints/func.sdc SHIFT_SDC_FILE=constraints/shift.sdc \
  THREADS=$(THREADS) LANES=$(LANES)
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/rc.tcl $(CONSTRAINTS) =THREADS=$(THREADS) "=$(PNR_VERSION)"

floorplan_db := $(BUILD)/2_floorplan.odb
floorplan_in := $(NETLIST) $(PLATFORM_DIR)/yield_rules.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl flow/yield.tcl
place_db := $(BUILD)/3_place.odb
place_in := $(floorplan_db) flow/place.tcl flow/spares.tcl flow/scan.tcl scripts/utilization.tcl
cts_db := $(BUILD)/4_cts.odb
cts_in := $(place_db) flow/cts.tcl flow/clock_tree.tcl flow/yield.tcl $(wildcard tools/hooks/cts.tcl) scripts/clock_report.tcl
route_db := $(BUILD)/5_route.odb
route_in := $(cts_db) flow/route.tcl flow/yield.tcl $(wildcard tools/hooks/route.tcl)
eco_db := $(BUILD)/5_eco.odb
eco_in := $(route_db) flow/eco.tcl flow/clock_tree.tcl flow/yield.tcl views/release_1_1/merger_clock_report.txt $(wildcard tools/hooks/route.tcl)
final_db := $(BUILD)/6_final.odb
final_in := $(eco_db) flow/final.tcl $(wildcard tools/hooks/final.tcl) scripts/clock_report.tcl

define stage
$(1): $$($(1)_db)

$$($(1)_db): $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS)
	@echo "layout: $(1)"
	$(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/$(1).log flow/$(1).tcl

$(STAMPS)/$(1).sha: $$($(1)_in) FORCE
	@scripts/stamp $$@ $$($(1)_in) $(FLOW_COMMON)
endef
$(foreach name,floorplan place cts route eco final,$(eval $(call stage,$(name))))

# Files written beside a stage's database
$(BUILD)/3_place.def: $(place_db)
	@test -f $@ || { echo "layout: $@ was not written"; exit 1; }
$(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).v: $(final_db)
	@test -f $@ || { echo "layout: $@ was not written"; exit 1; }
$(BUILD)/scan_chains.txt: $(place_db)
	@test -f $@ || { echo "layout: $@ was not written"; exit 1; }

# GDS, merged from the final DEF and the kit's cell and macro layouts
# The kit's SRAM layout holds these leaf cells empty, as the platform states.
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
# The layer file is written beside the DEF, since its LEF paths count from there.
define merge_gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(dir $(1))klayout.lyt --reference-dir $(patsubst %/,%,$(dir $(1))) \
	  --lef-files $(abspath $(PLATFORM_DIR))/lef/sg13g2_tech.lef $(abspath $(PLATFORM_DIR))/lef/sg13g2_stdcell.lef \
	  $(abspath $(PLATFORM_DIR))/lef/$(MACRO).lef --map-files $(abspath $(PLATFORM_DIR))/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1) \
	  -rd in_files="$(abspath $(PLATFORM_DIR))/gds/sg13g2_stdcell.gds $(abspath $(PLATFORM_DIR))/gds/$(MACRO).gds" \
	  -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(dir $(1))klayout.lyt \
	  -rd layer_map=$(abspath $(PLATFORM_DIR))/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py
endef

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).def $(PLATFORM_DIR)/yield_rules.tcl
	$(call merge_gds,$(BUILD)/final/$(DESIGN).def,$@)

# Metal-only change on a routed database, onto the spare cells
# METAL_ECO_CHANGE names the change file (tests/cases/metal_eco_example.tcl
# shows its form). The stage keeps every cell in its place and writes its
# database, DEF, netlist and report of the spares used into $(METAL_ECO_DIR).
METAL_ECO_START ?= $(BUILD)/6_final.odb
METAL_ECO_CHANGE ?=
METAL_ECO_REACH ?=
METAL_ECO_DIR := $(BUILD)/metal_eco
ifneq ($(filter metal-eco metal-eco-gds,$(MAKECMDGOALS)),)
ifeq ($(METAL_ECO_CHANGE),)
$(error metal-eco: give the change file as METAL_ECO_CHANGE)
endif
endif
metal_eco_db := $(METAL_ECO_DIR)/$(DESIGN).odb
metal_eco_in = $(METAL_ECO_START) $(METAL_ECO_CHANGE) flow/metal_eco.tcl flow/yield.tcl \
  $(wildcard tools/hooks/route.tcl tools/hooks/metal_eco.tcl tools/hooks/final.tcl)

metal-eco: $(metal_eco_db)

$(metal_eco_db): $(STAMPS)/metal_eco.sha
	@mkdir -p $(METAL_ECO_DIR) $(LOGS)
	@echo "layout: metal-only change $(METAL_ECO_CHANGE) on $(METAL_ECO_START)"
	METAL_ECO_START=$(METAL_ECO_START) METAL_ECO_CHANGE=$(METAL_ECO_CHANGE) METAL_ECO_REACH=$(METAL_ECO_REACH) \
	  $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/metal_eco.log flow/metal_eco.tcl

$(STAMPS)/metal_eco.sha: $(metal_eco_in) FORCE
	@scripts/stamp $@ $(metal_eco_in) $(FLOW_COMMON) =METAL_ECO_REACH=$(METAL_ECO_REACH)

$(METAL_ECO_DIR)/$(DESIGN).def: $(metal_eco_db)
	@test -f $@ || { echo "layout: $@ was not written"; exit 1; }

metal-eco-gds: $(METAL_ECO_DIR)/$(DESIGN).gds

$(METAL_ECO_DIR)/$(DESIGN).gds: $(METAL_ECO_DIR)/$(DESIGN).def $(PLATFORM_DIR)/yield_rules.tcl
	$(call merge_gds,$(METAL_ECO_DIR)/$(DESIGN).def,$@)

# Release sources for sign-off
# tb/ and model/ hold the locked testbench and reference model. The release's
# patch of them makes the copy that the sign-off command and the range runs
# read, and the copy's design.json names its own files.
RELEASE_SRC := $(BUILD)/src
BENCH_PATCH := eco/bench.patch
.PHONY: release-src
release-src: $(RELEASE_SRC)/design.json

$(RELEASE_SRC)/design.json: $(STAMPS)/release_src.sha
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r rtl model tb design.json $(RELEASE_SRC)/
	patch -s -d $(RELEASE_SRC) -p1 <$(BENCH_PATCH)
	python3 -c "import json, sys; path, prefix = sys.argv[1:]; d = json.load(open(path)); \
	  d['files'] = [prefix + f for f in d['files']]; d['bench']['files'] = [prefix + f for f in d['bench']['files']]; \
	  d['model'] = prefix + d['model']; json.dump(d, open(path, 'w'), indent=2)" $@ $(RELEASE_SRC)/

$(STAMPS)/release_src.sha: FORCE
	@scripts/stamp $@ design.json $(RTL) $(BENCH_FILES) $(call design,d['model']) $(BENCH_PATCH)

# The release's testbench, every run, at core periods across the range that
# the interface specification gives, as many runs at a time as BENCH_RANGE_JOBS.
# A run at one thread takes up to two cores while the simulator compiles it.
BENCH_RANGE_PERIODS ?= 6.060 6.300 6.600 6.666 6.734
BENCH_RANGE_SEEDS ?= 1 2
BENCH_RANGE_JOBS ?= 6
BENCH_RANGE_LIMITS := 6.060 6.734
bench-range: $(RELEASE_SRC)/design.json
	scripts/bench_range --design $(RELEASE_SRC)/design.json --out $(BUILD)/bench_range --periods "$(BENCH_RANGE_PERIODS)" \
	  --seeds "$(BENCH_RANGE_SEEDS)" --range "$(BENCH_RANGE_LIMITS)" --jobs $(BENCH_RANGE_JOBS) -- \
	  $(call SIM_RUN_THREADS,1) --top $(BENCH_TOP) $(CELL_MODELS)

# Hand-off views
# Each corner's parasitics and timing model, each mode's SDC and the layout
# views are written in sessions of their own. The conformance report is
# copied beside them whatever its verdict, and a missing report stops here.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_PARTS := $(VIEW_CORNERS) func shift layout
.PHONY: views-copy check-views check-views-lef check-views-liberty check-views-scan check-views-spef
views: $(BUILD)/final/$(DESIGN).gds $(final_db)
	@mkdir -p $(VIEWS) $(LOGS)
	for part in $(VIEW_PARTS); do \
	  $(FLOW_ENV) VIEWS_PART=$$part VIEWS_DIR=$(VIEWS) $(PNR_RUN) -log $(LOGS)/views_$$part.log flow/views.tcl || exit 1; \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(VIEWS)/
	tclsh scripts/pin_table.tcl $(VIEWS)/$(DESIGN)_pins.csv $(VIEWS)/pin_order.rst
	rm -f $(BUILD)/reports/conformance.txt
	-$(MAKE) --no-print-directory -o $(final_db) conformance
	cp $(BUILD)/reports/conformance.txt $(VIEWS)/$(DESIGN)_conformance.txt
	@ls -l $(VIEWS)

# Copy the small views into views/ and the pin table into doc/ for a commit
VIEW_FILES := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
  $(DESIGN)_func.sdc $(DESIGN)_shift.sdc $(DESIGN)_pins.csv $(DESIGN)_scan_chains.txt $(DESIGN)_conformance.txt
views-copy:
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(VIEW_FILES)) views/
	cp $(VIEWS)/pin_order.rst doc/pin_order.rst

# Checks of the hand-off views, each on the views that are built
check-views: check-views-lef check-views-liberty check-views-scan check-views-spef

check-views-lef:
	CHECK_LEF=$(VIEWS)/$(DESIGN).lef CHECK_DEF=$(BUILD)/final/$(DESIGN).def \
	  $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/check_lef.log scripts/check_lef.tcl

check-views-liberty:
	for corner in $(VIEW_CORNERS); do \
	  CHECK_CORNER=$$corner CHECK_MODEL=$(VIEWS)/$(DESIGN)_$$corner.lib CHECK_SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	    $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/check_liberty_$$corner.log scripts/check_liberty.tcl || exit 1; \
	done

check-views-scan:
	$(MAKE) --no-print-directory scan-sim SIM_NETLIST=$(VIEWS)/$(DESIGN).v SCAN_CHAINS=$(VIEWS)/$(DESIGN)_scan_chains.txt
	tclsh scripts/check_scan_chains.tcl $(VIEWS)/$(DESIGN)_scan_chains.txt $(VIEWS)/$(DESIGN).v $(SIM_DIR)/scan_shift.log

check-views-spef:
	tclsh scripts/check_spef.tcl $(VIEWS)/$(DESIGN).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)

# Testbench on the simulator, one run per entry of the bench's plusargs
bench: $(RELEASE_SRC)/design.json
	$(MAKE) --no-print-directory bench-runs DESIGN_JSON=$(RELEASE_SRC)/design.json

.PHONY: bench-runs
bench-runs:
	@mkdir -p $(BUILD)/bench
	@python3 -c "import json; [print(run) for run in json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']]" | \
	while read -r run; do \
	  log=$(BUILD)/bench/$$(echo "$$run" | tr -c 'a-zA-Z0-9=\n' '_').log; \
	  echo "bench: $$run"; \
	  $(SIM_RUN) --top $(BENCH_TOP) $(CELL_MODELS) $(RTL) $(BENCH_FILES) $$run +period_ns=$(FUNC_PERIOD) \
	    >$$log 2>&1; status=$$?; tail -3 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	    echo "bench: $$run failed, see $$log"; exit 1; \
	  fi; \
	done

# Scan shift and four-state simulations of the layout netlist
# SIM_NETLIST is the final netlist once it exists, else one written from the
# placed database, which already holds the stitched chains.
SIM_DIR := $(BUILD)/sim
PLACED_NETLIST := $(SIM_DIR)/3_place.v
SIM_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(DESIGN).v) $(PLACED_NETLIST))
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt

$(PLACED_NETLIST): $(place_db) scripts/write_netlist.tcl
	@mkdir -p $(SIM_DIR) $(LOGS)
	LAYOUT_DB=$(place_db) NETLIST_OUT=$@ $(PNR_RUN) -log $(LOGS)/sim_netlist.log scripts/write_netlist.tcl

scan-sim: $(SIM_NETLIST) $(SCAN_CHAINS)
	@echo "scan-sim: $(SIM_NETLIST), chains from $(SCAN_CHAINS)"
	scripts/run_check $(SIM_DIR)/scan_shift.log $(SIM_RUN) $(SIM_GATE_FLAGS) --top scan_shift_tb \
	  $(CELL_MODELS) $(SIM_NETLIST) tests/scan_shift_tb.sv +chains=$(SCAN_CHAINS)

# FOUR_STATE_VIEWS chooses the RTL, the layout netlist or both
FOUR_STATE_VIEWS ?= rtl netlist
four-state: $(if $(filter netlist,$(FOUR_STATE_VIEWS)),$(SIM_NETLIST))
	@status=0; \
	for view in $(FOUR_STATE_VIEWS); do \
	  case $$view in \
	    rtl) sources="$(RTL)"; flags=""; echo "four-state: RTL" ;; \
	    netlist) sources="$(SIM_NETLIST)"; flags="$(SIM_GATE_FLAGS)"; echo "four-state: netlist $(SIM_NETLIST)" ;; \
	    *) echo "four-state: no view $$view"; exit 1 ;; \
	  esac; \
	  scripts/run_check $(SIM_DIR)/four_state_$$view.log $(SIM_RUN) $$flags $(SIM_SEED_FLAGS) --top four_state_tb \
	    $(CELL_MODELS) $$sources tests/four_state_tb.sv || status=1; \
	done; \
	exit $$status

# Resets released alone and together from a start state of all ones and
# from random ones, each followed by reads in the first cycles that the
# bridge serves
RESET_START_ORDERS ?= together core link ahb
RESET_START_STATES ?= 1 random:1 random:2
reset-start: $(SIM_NETLIST)
	@status=0; \
	for order in $(RESET_START_ORDERS); do \
	  for state in $(RESET_START_STATES); do \
	    echo "reset-start: resets $$order, start state $$state, $(SIM_NETLIST)"; \
	    scripts/run_check $(SIM_DIR)/reset_start_$${order}_$${state/:/_}.log $(SIM_RUN) $(SIM_GATE_FLAGS) \
	      $(call SIM_START_FLAGS,$$state,$(DESIGN)) --top reset_start_tb $(CELL_MODELS) $(SIM_NETLIST) \
	      tests/reset_start_tb.sv +order=$$order || status=1; \
	  done; \
	done; \
	exit $$status

# Protocol models
model:
	$(MAKE) -C protocol

# Equivalence of a netlist with the RTL, in a real folder with its inputs one folder below.
# EQ_LAST takes the last netlist that the flow has written. EQ_SOURCE_DIR
# names a folder that holds other sources with their design.json (or
# EQ_DESIGN_JSON names one whose paths count from here), and
# EQ_JOB_EXTRA adds lines to the job.
EQ_NETLIST ?= $(NETLIST)
ifdef EQ_LAST
EQ_NETLIST := $(lastword $(wildcard $(NETLIST) $(BUILD)/final/$(DESIGN).v))
endif
EQ_NAME ?= equiv
EQ_DIR = $(realpath $(BUILD))/$(EQ_NAME)
EQ_CLOCKS := clk_core clk_link clk_ahb
EQ_SOURCE_DIR ?= .
EQ_JOB_EXTRA ?=
EQ_DESIGN_JSON ?= design.json
EQ_SOURCES = $(shell cd $(EQ_SOURCE_DIR) && python3 -c "import json; print(' '.join(json.load(open('$(EQ_DESIGN_JSON)'))['files']))")
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	cd $(EQ_SOURCE_DIR) && $(EQUIV_REF) --top $(DESIGN) -G LANES=$(LANES) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(EQ_SOURCES)
	$(EQUIV_PORTS) --top $(DESIGN) --remove scan_out $(EQ_NETLIST) $(EQ_DIR)/in/$(DESIGN).v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@TOP@|$(DESIGN)|g' -e 's|@LIBS@|$(foreach lib,$(SLOW_LIBS),"$(lib)",)|' \
	  -e 's|@CLOCKS@|$(foreach clock,$(EQ_CLOCKS),"$(clock)",)|' -e 's|,\]|]|g' \
	  -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) >$(EQ_DIR)/job.yaml
	for line in $(EQ_JOB_EXTRA); do echo "$$line" | tr '=' ' ' >>$(EQ_DIR)/job.yaml; done
	cd $(EQ_DIR) && $(EQUIV_RUN) job.yaml 2>&1 | tee log.txt; exit $${PIPESTATUS[0]}

# Constraints and taps on the placed design
early: $(BUILD)/3_place.def $(RELEASE_SRC)/design.json
	signoff run $(CONFIG) --early $(BUILD)/3_place.def

# Floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/3_place.def
	DEF=$(BUILD)/3_place.def $(FLOW_ENV) openroad -no_init -exit scripts/check_floorplan.tcl

# Reach of every placed cell to the spare cells and spare flops, on the final
# layout unless DEF names another
DEF ?= $(BUILD)/final/$(DESIGN).def
check-spares:
	DEF=$(DEF) $(FLOW_ENV) openroad -no_init -exit scripts/check_spares.tcl

# Worst setup slack at the slow corner and hold at the fast one of a stage's database
LAYOUT_DB ?= $(BUILD)/4_cts.odb
ROUTED ?= 0
stage-slack:
	@mkdir -p $(BUILD)/reports
	LAYOUT_DB=$(LAYOUT_DB) ROUTED=$(ROUTED) CLOCK_TREE_BUILT=$(if $(filter %3_place.odb,$(LAYOUT_DB)),0,1) \
	  SLACK_REPORT=$(BUILD)/reports/stage_slack.txt $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/stage_slack.log scripts/stage_slack.tcl

# Equivalence of the netlist of a stage's database with the RTL
equiv-layout:
	LAYOUT_DB=$(LAYOUT_DB) NETLIST_OUT=$(BUILD)/equiv_netlist/$(notdir $(basename $(LAYOUT_DB))).v \
	  $(PNR_RUN) -log $(LOGS)/equiv_netlist.log scripts/write_netlist.tcl
	$(MAKE) equiv EQ_NETLIST=$(BUILD)/equiv_netlist/$(notdir $(basename $(LAYOUT_DB))).v

# Checks of every landing
ci: tools $(RELEASE_SRC)/design.json
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	THREADS=$(THREADS) scripts/ci_flow
	$(MAKE) --no-print-directory bench-range BENCH_RANGE_PERIODS="6.060 6.734" BENCH_RANGE_SEEDS=1

# The project's own checks on the final layout
FINAL_DB := $(BUILD)/6_final.odb
conformance: $(FINAL_DB)
	@mkdir -p $(BUILD)/reports
	CONFORMANCE_DB=$(FINAL_DB) CONFORMANCE_SDC=constraints/func.sdc CONFORMANCE_REPORT=$(BUILD)/reports/conformance.txt \
	  $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/conformance.log scripts/conformance.tcl

utilization: $(FINAL_DB)
	ODB=$(FINAL_DB) GUIDES=$(BUILD)/2_floorplan.guides $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/utilization.log scripts/utilization.tcl

# The ten worst setup and hold paths of each clock on the final layout
worst-paths: $(FINAL_DB)
	@mkdir -p $(BUILD)/reports
	PATHS_DB=$(FINAL_DB) PATHS_REPORT=$(BUILD)/reports/worst_paths.txt $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/worst_paths.log \
	  scripts/worst_paths.tcl

clock-report: $(FINAL_DB)
	for mode in func shift; do \
	  CLOCK_REPORT_DB=$(FINAL_DB) CLOCK_REPORT_MODE=$$mode $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/clock_report_$$mode.log \
	    scripts/clock_report.tcl || exit 1; \
	done

# Drop-in check of the built views and functional clock report against release 1.1
DROP_IN_REFERENCE := views/release_1_1
drop-in:
	python3 scripts/drop_in.py --design $(DESIGN) --reference $(DROP_IN_REFERENCE) --views $(VIEWS) \
	  --clock-report $(BUILD)/reports/clock_report_func.txt

# Power of the final layout by unit and by class, from a sign-off run's power per instance
POWER_RUN ?= build/signoff/$(DESIGN)
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_TABLE ?= $(BUILD)/reports/power_table.rst
power-table:
	scripts/power_table.py $(POWER_RUN) $(POWER_NETLIST) $(POWER_TABLE)

# Power over the whole workload run, by the sign-off command's power check
power-whole-run: $(RELEASE_SRC)/design.json
	signoff run signoff/$(DESIGN)_whole_run.toml -D build=$(BUILD) -D sources=$(RELEASE_SRC)/design.json --only power \
	  --out build/signoff/$(notdir $(BUILD))-whole-run

# Supply feed points where the chip grid meets the block, for the IR analysis
power-sources: $(FINAL_DB)
	FEED_DB=$(FINAL_DB) FEED_OUTPUT=$(BUILD)/reports/feed_points.toml $(FLOW_ENV) $(PNR_RUN) -log $(LOGS)/feed_points.log scripts/feed_points.tcl
	{ echo "# Feed points of the block's supply nets, where the chip's TopMetal2 grid"; \
	  echo "# (doc/integration.rst) crosses the block's TopMetal1 straps."; \
	  echo "# Generated by 'make power-sources' (scripts/feed_points.tcl) from the final layout."; \
	  echo "[power]"; cat $(BUILD)/reports/feed_points.toml; } >signoff/power.toml

picture: $(BUILD)/final/$(DESIGN).def
	DEF=$(BUILD)/final/$(DESIGN).def PICTURE=$(BUILD)/final/$(DESIGN).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# The small picture of the routed layout that the README shows
doc-picture: $(BUILD)/final/$(DESIGN).def
	DEF=$(BUILD)/final/$(DESIGN).def PICTURE=doc/layout.png PICTURE_WIDTH=480 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl

# The spare groups over the placement of the routed layout
spare-picture: $(BUILD)/final/$(DESIGN).def
	python3 scripts/spare_picture.py --def $(BUILD)/final/$(DESIGN).def \
	  --macro-lef $(PLATFORM_DIR)/lef/$(MACRO).lef --picture doc/spare_cells.png

# The release from a clean checkout, then the sign-off command and the project's own checks
# The clock report is made ahead of the sign-off command, because the
# drop-in faults that the command plants read it.
SIGNOFF_CHECKS ?= "$(MAKE) scan-sim" "$(MAKE) four-state" "$(MAKE) reset-start" "$(MAKE) conformance" \
  "$(MAKE) utilization" "$(MAKE) check-views" "$(MAKE) worst-paths" "$(MAKE) drop-in" "$(MAKE) power-table" \
  "$(MAKE) power-whole-run" "$(MAKE) check-spares" "$(MAKE) bench-range"
# SIGNOFF_FLAGS takes the sign-off command's options, such as --record or -j
SIGNOFF_FLAGS ?=
signoff:
	rm -rf $(BUILD) $(PLATFORM_DIR)
	$(MAKE) final gds views release-src
	@status=0; echo "signoff: $(MAKE) clock-report"; $(MAKE) clock-report || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do echo "signoff: $$check"; $$check || status=1; done; \
	exit $$status

clean:
	rm -rf $(BUILD) $(PLATFORM_DIR)
