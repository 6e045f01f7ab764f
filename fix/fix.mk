# Release 1.3: the history flag, fabric reset and crossing FIFO fixes of
# release 1.2 and the mend of a swap at the end of a fabric reset, on top of
# the clip of release 1.1, laid out by a new run of the flow. The frozen
# design of release 1.0 and the clip patches stay as they are; the fixes are
# patches in fix/, applied after eco/clip/ to a copy.

FIX = build/fix
FIX_SRC ?= $(FIX)/src
FIX_PATCHES ?= $(sort $(wildcard eco/clip/*.patch)) $(sort $(wildcard fix/*.patch))

.PHONY: fix-src

# The copy: rtl/, tb/, model/ and tests/ with every patch applied in order,
# the cases generated from the patched model, and a design description whose
# paths lead into the copy. With FIX_SRC_BUILT=1 (CI, once the copy is
# built, while other steps read it) the copy is only checked to be there.
ifeq ($(FIX_SRC_BUILT),1)
fix-src:
	test -f $(FIX_SRC)/design.json
	test -f $(FIX_SRC)/tests/cases/swap/ctrl.hex
else
fix-src:
	rm -rf $(FIX_SRC)
	mkdir -p $(FIX_SRC)
	cp -r rtl tb model tests design.json $(FIX_SRC)/
	for p in $(FIX_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(FIX_SRC) < $$p || exit 1; done
	! find $(FIX_SRC) -name '*.rej' | grep .
	cd $(FIX_SRC) && python3 model/gen_cases.py
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); pre = sys.argv[2] + "/"; \
		d["files"] = [pre + f for f in d["files"]]; d["inc"] = [pre + f for f in d["inc"]]; \
		b = d["bench"]; b["files"] = [pre + f for f in b["files"]]; b["inc"] = [pre + f for f in b["inc"]]; \
		b["data"] = [pre + f for f in b["data"]]; \
		b["plusargs"] = [p + " +cases=" + pre + "tests/cases" for p in b["plusargs"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' \
		$(FIX_SRC)/design.json $(FIX_SRC)
endif

# The copy's RTL through the flow of release 1.0, in a folder of its own:
# the same scripts and settings, a new run from synthesis to the timing ECO
FIX_FLOW = $(FIX)/flow
FIX_RTL_FILES = $(addprefix $(FIX_SRC)/,$(sort $(wildcard rtl/*.sv)))
FIX_RESULTS = $(abspath $(FIX_FLOW))/results/asap7/dinuba_vie
FIX_MAKE = $(MAKE) --no-print-directory BUILD=$(FIX_FLOW) RTL_FILES="$(abspath $(FIX_RTL_FILES))"

.PHONY: fix-synth fix-place fix-flow

fix-synth: fix-src
	$(FIX_MAKE) synth

fix-place: fix-src
	$(FIX_MAKE) place

fix-flow: fix-src
	$(FIX_MAKE) eco

# Function: model examples, bench, mutants and coverage of the copy, and the
# testbench's planted faults on the copy's bench binary and cases
FIX_SIGNOFF_CONFIG = signoff/dinuba_vie_fix.toml
FIX_JOBS ?= 4

.PHONY: fix-model-check fix-function fix-bench-faults fix-elaborate-k12

fix-model-check: fix-src
	cd $(FIX_SRC) && python3 model/test_model.py

fix-function: fix-src
	signoff run $(FIX_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(FIX_JOBS) \
		--out $(SIGNOFF_OUT)/fix_function

fix-bench-faults:
	rm -rf $(FIX)/bench_faults
	cd $(FIX_SRC) && tb/plant_faults.sh $(abspath $(SIGNOFF_OUT))/fix_function/bench/obj/bench $(abspath $(FIX))/bench_faults

fix-elaborate-k12: fix-src
	scripts/elaborate_k.sh 12 $(FIX)/k12 $(FIX_SRC)/rtl

# Four-state check on the copy, and on a copy of it whose read address valid
# has lost its reset, which must fail on that output
FIX_XCHECK_BROKEN = $(FIX)/xcheck_broken

.PHONY: fix-xcheck fix-xcheck-broken

fix-xcheck: fix-src
	scripts/xcheck.sh $(FIX_SRC)/rtl $(FIX)/xcheck

fix-xcheck-broken: fix-src
	rm -rf $(FIX_XCHECK_BROKEN)_rtl
	mkdir -p $(FIX_XCHECK_BROKEN)_rtl
	cp $(FIX_SRC)/rtl/*.sv $(FIX_XCHECK_BROKEN)_rtl/
	sed -i '0,/arvalid_q   <= 1.b0;/{//d}' $(FIX_XCHECK_BROKEN)_rtl/vie_axi_master.sv
	! cmp -s $(FIX_SRC)/rtl/vie_axi_master.sv $(FIX_XCHECK_BROKEN)_rtl/vie_axi_master.sv
	status=0; scripts/xcheck.sh $(FIX_XCHECK_BROKEN)_rtl $(FIX_XCHECK_BROKEN) || status=$$?; test $$status -eq 1
	grep -q "^XCHECK unknown m_axi_arvalid in" $(FIX_XCHECK_BROKEN)/sim.log
	@echo "The check found the unknown m_axi_arvalid of the broken copy, as it must"

# Placed design: power feed points, early sign-off, floorplan and scan check
.PHONY: fix-check-power-sources fix-early fix-check-floorplan fix-check-floorplan-broken

fix-check-power-sources: fix-src
	$(FIX_MAKE) check-power-sources

fix-early: fix-place
	signoff run $(FIX_SIGNOFF_CONFIG) --early $(FIX_RESULTS)/base/3_place.odb -j $(JOBS) --out $(SIGNOFF_OUT)/fix_early

fix-check-floorplan: fix-src
	$(FIX_MAKE) check-floorplan

fix-check-floorplan-broken: fix-src
	$(FIX_MAKE) check-floorplan-broken

# Final design: scan shift through every chain, and the targets that the
# sign-off command does not measure, with the parasitics of the sign-off run
FIX_SIGNOFF_OUT = $(SIGNOFF_OUT)/fix_full
FIX_FINAL = $(FIX_RESULTS)/eco

.PHONY: fix-scan-sim fix-scan-sim-broken fix-check-targets fix-check-targets-broken fix-picture

fix-scan-sim:
	scripts/scan_sim.sh $(FIX_FINAL)/6_final.v $(FIX_FINAL)/6_final.odb $(FIX)/scan

fix-scan-sim-broken: fix-src
	$(FIX_MAKE) scan-sim-broken SCAN_BROKEN=$(FIX)/scan/broken

fix-check-targets: fix-src
	$(FIX_MAKE) check-targets TARGETS_DIR=$(FIX)/targets TARGETS_SPEF=$(abspath $(FIX_SIGNOFF_OUT))/parasitics

fix-check-targets-broken: fix-src
	$(FIX_MAKE) check-targets-broken TARGETS_DIR=$(FIX)/targets

fix-picture: fix-flow
	klayout -b -r flow/scripts/layout_picture.py -rd design=$(FIX_FINAL)/6_final.def \
		-rd lefs="$(PICTURE_LEFS)" -rd out=$(abspath $(FIX))/6_final.png 2>&1 | grep -v "No mapping for layer" || true
	@test -s $(FIX)/6_final.png

# Hand-off views of release 1.3 and their checks
FIX_HANDOFF = HANDOFF_OUT=$(abspath $(FIX))/handoff HANDOFF_VIEWS=views/release_1.3

.PHONY: fix-handoff fix-handoff-views fix-check-handoff fix-check-handoff-broken

fix-handoff: fix-src
	$(FIX_MAKE) handoff-release $(FIX_HANDOFF)

fix-handoff-views: fix-src
	$(FIX_MAKE) handoff-views $(FIX_HANDOFF)

fix-check-handoff:
	$(FIX_MAKE) check-handoff $(FIX_HANDOFF)

fix-check-handoff-broken:
	$(FIX_MAKE) check-lef-broken $(FIX_HANDOFF)
	$(FIX_MAKE) check-liberty-broken $(FIX_HANDOFF)
	$(FIX_MAKE) check-sdc-broken $(FIX_HANDOFF)

# The copy's bench on release 1.1's RTL: the copy without the RTL fixes. It
# must fail on the runs that carry the history flag, fabric reset and swap
# frames.
FIX_RTL_PATCHES = fix/10_rtl.patch fix/20_swap_clean.patch
FIX_BEFORE = $(FIX)/before

# The same on release 1.2's RTL: the copy without fix/20_swap_clean.patch. It
# must fail on the swap run alone, whose frames after held fabric resets
# carry the mend.
FIX_BEFORE_SWAP = $(FIX)/before_swap

.PHONY: fix-bench-before fix-bench-before-swap

fix-bench-before:
	$(MAKE) --no-print-directory fix-src FIX_SRC_BUILT=0 FIX_SRC=$(FIX_BEFORE)/src FIX_PATCHES="$(filter-out $(FIX_RTL_PATCHES),$(FIX_PATCHES))"
	fix/bench_before_fix.sh $(FIX_BEFORE)/src $(FIX_BEFORE) rtl/vie_parser.sv last_line_end \
		core_reset fabric_reset history malformed swap

fix-bench-before-swap:
	$(MAKE) --no-print-directory fix-src FIX_SRC_BUILT=0 FIX_SRC=$(FIX_BEFORE_SWAP)/src FIX_PATCHES="$(filter-out fix/20_swap_clean.patch,$(FIX_PATCHES))"
	fix/bench_before_fix.sh $(FIX_BEFORE_SWAP)/src $(FIX_BEFORE_SWAP) rtl/vie_hist_control.sv ack_taken_q swap
