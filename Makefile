# dinuba_vie build

FLOW_HOME ?= /opt/orfs/flow
# The hand-off and check scripts read it from the environment
export FLOW_HOME
BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin. Synthesis maps to LVT alone, and timing repair
# brings in SLVT where a path needs it.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R
SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) *_ASAP7_75t_SL

WORK_HOME = $(abspath $(BUILD))
RESULTS = $(WORK_HOME)/results/asap7/dinuba_vie/base
STAMPS = $(WORK_HOME)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(WORK_HOME) \
	RTL_FILES="$(abspath $(RTL_FILES))"

# Stage inputs
# Each stage hashes flow/config.mk only up to the section of the stage after
# it, so that changing a later stage's settings leaves the earlier results
# in place.
config_upto = <(sed -e '/^\# $(1)/,$$d' flow/config.mk | sed -e '$${/^$$/d}')
PLACE_CONFIG = $(call config_upto,Clock tree)
CTS_CONFIG = $(call config_upto,Global routing)
GRT_CONFIG = $(call config_upto,Detailed routing)
ROUTE_CONFIG = $(call config_upto,Final report)
FINISH_CONFIG = $(call config_upto,Timing ECO)
SYNTH_INPUTS = $(RTL_FILES) $(PLACE_CONFIG) flow/constraints/func.sdc flow/scripts/scan_swap.tcl
FLOORPLAN_INPUTS = $(PLACE_CONFIG) $(addprefix flow/scripts/,outline.tcl pins.tcl macros.tcl pdn.tcl)
PLACE_INPUTS = $(PLACE_CONFIG) $(addprefix flow/scripts/,scan_stitch.tcl scan_enable.tcl place_repair.tcl place_timing.tcl)
CTS_INPUTS = $(CTS_CONFIG) flow/constraints/func.sdc \
	$(addprefix flow/scripts/,cts_prepare.tcl cts_repair.tcl clock_gates.tcl clock_timing.tcl)
GRT_INPUTS = $(GRT_CONFIG) $(addprefix flow/scripts/,route_layers.tcl route_report.tcl clock_gates.tcl clock_timing.tcl)
ROUTE_INPUTS = $(ROUTE_CONFIG)
FINISH_INPUTS = $(FINISH_CONFIG) flow/scripts/final_layers.tcl
ECO_INPUTS = flow/config.mk flow/constraints/func.sdc \
	$(addprefix flow/scripts/,eco_clock.tcl eco.tcl final_layers.tcl)

# A stage runs again when the content of its inputs or of the stage before
# it changes, never on file dates alone, because build/ is restored with new
# dates. $(1) stage, $(2) inputs, $(3) stage before, $(4) result, $(5) ORFS
# steps, $(6) cells not to use
define stage
	@hash=$$( { cat $(2); echo '$(6) $(RTL_FILES)'; $(if $(3),cat $(STAMPS)/$(3).sha;) } | sha256sum | cut -c1-64 ); \
	if [ -f $(RESULTS)/$(4) ] && [ "$$(cat $(STAMPS)/$(1).sha 2>/dev/null)" = "$$hash" ]; then \
		echo "$(1) is up to date"; \
	else \
		rm -f $(STAMPS)/$(1).sha && \
		$(ORFS) DONT_USE_CELLS='$(6)' $(5) && \
		mkdir -p $(STAMPS) && echo $$hash > $(STAMPS)/$(1).sha; \
	fi
endef

.PHONY: all synth floorplan place cts grt route finish eco picture picture-final check-floorplan check-floorplan-broken clean \
	cases model-check function signoff early elaborate-k12 ir-estimate power-sources check-power-sources ci xcheck xcheck-broken \
	scan-sim scan-sim-broken check-targets check-targets-broken bench-faults

all: place check-floorplan

synth:
	@test -n "$(RTL_FILES)" || { echo "No RTL in rtl/"; exit 1; }
	$(call stage,synth,$(SYNTH_INPUTS),,1_synth.odb,do-yosys-canonicalize do-yosys do-scan_swap do-1_synth,$(SYNTH_DONT_USE_CELLS))

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),synth,2_floorplan.odb,do-floorplan,$(DONT_USE_CELLS))

place: floorplan
	$(call stage,place,$(PLACE_INPUTS),floorplan,3_place.odb,do-place,$(DONT_USE_CELLS))

cts: place
	$(call stage,cts,$(CTS_INPUTS),place,4_cts.odb,do-cts,$(DONT_USE_CELLS))

grt: cts
	$(call stage,grt,$(GRT_INPUTS),cts,5_1_grt.odb,do-grt,$(DONT_USE_CELLS))

# Detailed routing and filler cells
route: grt
	$(call stage,route,$(ROUTE_INPUTS),grt,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(DONT_USE_CELLS))

# Final database, netlist and report, then the GDS
finish: route
	$(call stage,finish,$(FINISH_INPUTS),route,6_final.gds,do-finish do-gds,$(DONT_USE_CELLS))

# Timing ECO on the routed database, then its final report and GDS
ECO_RESULTS = $(WORK_HOME)/results/asap7/dinuba_vie/eco

eco: finish
	$(call stage,eco,$(ECO_INPUTS),finish,../eco/6_final.gds,FLOW_VARIANT=eco do-eco do-6_report do-gds,$(DONT_USE_CELLS))

# Floorplan and scan targets on the placed design
CHECK = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
		CHECK_CONFIG=flow/config.mk $(CHECK)

# The same check on a copy with a turned bank, a pin on the wrong edge, a
# chain that ends on a synchronizer and a routing layer too high. It must fail.
BROKEN = $(WORK_HOME)/broken

check-floorplan-broken: place
	mkdir -p $(BROKEN)
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > $(BROKEN)/config.mk
	BREAK_IN=$(RESULTS)/3_place.odb BREAK_OUT=$(BROKEN)/3_place.odb \
		openroad -no_init -no_splash -exit scripts/break_floorplan.tcl
	! CHECK_ODB=$(BROKEN)/3_place.odb CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb \
		CHECK_CONFIG=$(BROKEN)/config.mk $(CHECK) > $(BROKEN)/check.log
	grep -q "^FAIL supply pins: 1 supply pins" $(BROKEN)/check.log
	@echo "The check failed on the broken copy, as it must"

# The same check on the final database, with the targets that the sign-off
# command does not measure: SLVT share and the clock trees' insertion delay
# and skew at both corners. Parasitics come from the sign-off run's
# extraction once it has run, else from the database's global route.
TARGETS_DIR = build/targets
TARGETS_ODB ?= $(ECO_RESULTS)/6_final.odb
TARGETS_SDC ?= $(RESULTS)/6_final.sdc
TARGETS_FLOORPLAN ?= $(RESULTS)/2_floorplan.odb
TARGETS_SPEF ?= $(patsubst %/SS.spef,%,$(wildcard build/signoff_runs/full/parasitics/SS.spef))
TARGETS_CHECK = CHECK_FLOORPLAN_ODB=$(TARGETS_FLOORPLAN) CHECK_CONFIG=flow/config.mk CHECK_SDC=$(TARGETS_SDC) \
	CHECK_SPEF_DIR=$(TARGETS_SPEF) CHECK_PLATFORM=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-targets: eco
	mkdir -p $(TARGETS_DIR)
	rm -f $(TARGETS_DIR)/targets.txt
	CHECK_ODB=$(TARGETS_ODB) CHECK_TARGETS=$(TARGETS_DIR)/targets.txt $(TARGETS_CHECK) 2>&1 \
		| tee $(TARGETS_DIR)/check.log | grep -E '^(PASS|FAIL|FIGURE|INFO|targets:|[0-9]+ passed|Error|\[ERROR)'

# The same on a copy with every other LVT cell turned into SLVT and a video
# output on the south edge. It must fail on those two targets.
TARGETS_BROKEN = $(TARGETS_DIR)/broken

check-targets-broken: eco
	rm -rf $(TARGETS_BROKEN)
	mkdir -p $(TARGETS_BROKEN)
	BREAK_IN=$(TARGETS_ODB) BREAK_OUT=$(TARGETS_BROKEN)/6_final.odb \
		openroad -no_init -no_splash -exit scripts/break_targets.tcl > $(TARGETS_BROKEN)/break.log 2>&1
	status=0; CHECK_ODB=$(TARGETS_BROKEN)/6_final.odb CHECK_TARGETS=$(TARGETS_BROKEN)/targets.txt \
		$(TARGETS_CHECK) > $(TARGETS_BROKEN)/check.log 2>&1 || status=$$?; test $$status -eq 1
	grep "^FAIL" $(TARGETS_BROKEN)/targets.txt
	grep -q "^FAIL SLVT share: " $(TARGETS_BROKEN)/targets.txt
	grep -q "^FAIL pins east: .*vout_tvalid (south" $(TARGETS_BROKEN)/targets.txt
	@echo "The check failed on the SLVT share and the east pins of the broken copy, as it must"

# Picture of the placed design
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(addprefix $(PLATFORM_LEF)/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef)

picture: place
	echo "read_db $(RESULTS)/3_place.odb; write_def $(RESULTS)/3_place.def" | openroad -no_init -no_splash -exit
	klayout -b -r flow/scripts/layout_picture.py -rd design=$(RESULTS)/3_place.def \
		-rd lefs="$(PICTURE_LEFS)" -rd out=$(WORK_HOME)/3_place.png 2>&1 | grep -v "No mapping for layer" || true
	@test -s $(WORK_HOME)/3_place.png

# The same picture of the final design, without filler, decap and tap cells
picture-final: eco
	klayout -b -r flow/scripts/layout_picture.py -rd design=$(ECO_RESULTS)/6_final.def \
		-rd lefs="$(PICTURE_LEFS)" -rd out=$(WORK_HOME)/6_final.png 2>&1 | grep -v "No mapping for layer" || true
	@test -s $(WORK_HOME)/6_final.png

# Verification
SIGNOFF_CONFIG = signoff/dinuba_vie.toml
SIGNOFF_OUT = build/signoff_runs
JOBS ?= 8

cases:
	python3 model/gen_cases.py

model-check:
	python3 model/test_model.py

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(SIGNOFF_OUT)/function

# The testbench's own checks on planted faults, with the bench that the
# function run built. Each planted case must end in BENCH FAIL.
BENCH_BINARY ?= $(SIGNOFF_OUT)/function/bench/obj/bench

bench-faults:
	rm -rf build/bench_faults
	tb/plant_faults.sh $(BENCH_BINARY) build/bench_faults

# Flow to GDS, the whole sign-off run and the project's own checks.
# RECORD=1 writes the sign-off figures to runs/signoff.csv.
signoff:
	scripts/signoff.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(JOBS) --out $(SIGNOFF_OUT)/early

# Static drop of the placed grid with M9 bumps every 50 um, an estimate
# until the sign-off drop check runs on the routed design
IR_PITCH ?= 50

ir-estimate: place
	mkdir -p $(WORK_HOME)/ir
	IR_ODB=$(RESULTS)/3_place.odb IR_SDC=$(RESULTS)/3_place.sdc IR_PITCH=$(IR_PITCH) \
		IR_REPORT=$(WORK_HOME)/ir/ir.txt openroad -no_init -no_splash -threads 4 -exit \
		flow/scripts/ir_estimate.tcl | tee $(WORK_HOME)/ir/ir.log | grep -A9 "IR report"

# M9 feed points of the sign-off drop check, a bump array over the floorplan's
# straps. The committed file must equal the one that the floorplan gives.
POWER_SOURCES = SOURCES_ODB=$(RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

power-sources: floorplan
	SOURCES_TOML=signoff/power_sources.toml $(POWER_SOURCES)

check-power-sources: floorplan
	mkdir -p $(WORK_HOME)/power
	SOURCES_TOML=$(WORK_HOME)/power/power_sources.toml $(POWER_SOURCES)
	diff -u signoff/power_sources.toml $(WORK_HOME)/power/power_sources.toml

elaborate-k12:
	scripts/elaborate_k.sh 12 build/k12

# Four-state check: no control output unknown after reset
xcheck:
	scripts/xcheck.sh rtl build/xcheck/main

# The same check on a copy whose read address valid has lost its reset. It
# must fail on that output.
XCHECK_BROKEN = build/xcheck/broken

xcheck-broken:
	rm -rf $(XCHECK_BROKEN)_rtl
	mkdir -p $(XCHECK_BROKEN)_rtl
	cp rtl/*.sv $(XCHECK_BROKEN)_rtl/
	sed -i '0,/arvalid_q   <= 1.b0;/{//d}' $(XCHECK_BROKEN)_rtl/vie_axi_master.sv
	! cmp -s rtl/vie_axi_master.sv $(XCHECK_BROKEN)_rtl/vie_axi_master.sv
	status=0; scripts/xcheck.sh $(XCHECK_BROKEN)_rtl $(XCHECK_BROKEN) || status=$$?; test $$status -eq 1
	grep -q "^XCHECK unknown m_axi_arvalid in" $(XCHECK_BROKEN)/sim.log
	@echo "The check found the unknown m_axi_arvalid of the broken copy, as it must"

# Scan shift through every chain of the final netlist, against the chain
# lengths and inversions of its database
SCAN_NETLIST ?= $(ECO_RESULTS)/6_final.v
SCAN_ODB ?= $(ECO_RESULTS)/6_final.odb

scan-sim:
	scripts/scan_sim.sh $(SCAN_NETLIST) $(SCAN_ODB) build/scan

# The same on a copy in which chain 2 skips one flop. It must fail on that
# chain alone, one flop short and with the other inversion.
SCAN_BROKEN = build/scan/broken

scan-sim-broken:
	rm -rf $(SCAN_BROKEN)
	scripts/scan_break.sh $(SCAN_NETLIST) $(SCAN_ODB) 2 $(SCAN_BROKEN)/netlist.v
	status=0; scripts/scan_sim.sh $(SCAN_BROKEN)/netlist.v $(SCAN_ODB) $(SCAN_BROKEN) || status=$$?; test $$status -eq 1
	found=$$(awk '$$1 == 2 {print "length " $$3 - 1 " " ($$4 ? "true" : "inverted")}' $(SCAN_BROKEN)/chains.txt); \
		grep -q "^SCAN chain 2 clk_core .* FAIL, the pattern returns with $$found$$" $(SCAN_BROKEN)/sim.log
	test $$(grep -c '^SCAN chain [013-7] .* PASS$$' $(SCAN_BROKEN)/sim.log) -eq 7
	@echo "The simulation found chain 2 one flop short in the broken copy, as it must"

# Everything that CI runs, with a count of passed and failed steps
ci:
	scripts/ci.sh

clean:
	rm -rf $(WORK_HOME)

include scripts/unit_size.mk
include scripts/handoff.mk
include scripts/drc_seeds.mk
# Release 1.3. The clip ECO's stage and checks of release 1.1
# (eco/clip/clip.mk and checks.mk) are outside the build since release 1.2's
# new run, and run at 9c757be. Its patches are applied by fix/fix.mk.
include fix/fix.mk
include fix/crossing.mk
