# Functional ECO "clip" of release 1.1: every component on vout_tdata lies in
# 4 to 1019. The frozen design of release 1.0 stays as it is; the ECO's RTL,
# model and test changes are patches in eco/clip/, applied here to a copy.

CLIP = build/clip
CLIP_SRC = $(CLIP)/src
CLIP_PATCHES = $(sort $(wildcard eco/clip/*.patch))
CLIP_RTL_FILES = $(addprefix $(CLIP_SRC)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: clip-src clip-synth clip-bench clip-function clip-bench-on-release-1.0

# The copy: rtl/, tb/, model/ and tests/ with every patch applied in the
# order of their names, the cases generated from the patched model, and a
# design description whose paths lead into the copy. The bench reads its
# cases from tests/cases unless +cases names another folder, so every run
# is given the copy's.
clip-src:
	rm -rf $(CLIP_SRC)
	mkdir -p $(CLIP_SRC)
	cp -r rtl tb model tests design.json $(CLIP_SRC)/
	for p in $(CLIP_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(CLIP_SRC) < $$p || exit 1; done
	! find $(CLIP_SRC) -name '*.rej' | grep .
	cd $(CLIP_SRC) && python3 model/gen_cases.py
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); pre = sys.argv[2] + "/"; \
		d["files"] = [pre + f for f in d["files"]]; d["inc"] = [pre + f for f in d["inc"]]; \
		b = d["bench"]; b["files"] = [pre + f for f in b["files"]]; b["inc"] = [pre + f for f in b["inc"]]; \
		b["data"] = [pre + f for f in b["data"]]; \
		b["plusargs"] = [p + " +cases=" + pre + "tests/cases" for p in b["plusargs"]]; \
		json.dump(d, open(sys.argv[1], "w"), indent=2)' \
		$(CLIP_SRC)/design.json $(CLIP_SRC)

# The patched RTL through release 1.0's own synthesis and scan swap, in a
# flow folder of its own. Register names match those of release 1.0.
clip-synth: clip-src
	$(MAKE) --no-print-directory synth BUILD=$(CLIP)/flow RTL_FILES="$(abspath $(CLIP_RTL_FILES))"

# The copy's model examples and bench, and the function group with mutants
# and coverage
clip-bench: clip-src
	cd $(CLIP_SRC) && python3 model/test_model.py
	signoff run signoff/dinuba_vie_clip.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/clip_bench

clip-function: clip-src
	signoff run signoff/dinuba_vie_clip.toml --only lock,design,bench,mutants,coverage -j 4 \
		--out $(SIGNOFF_OUT)/clip_function

# The copy's bench and cases on release 1.0's RTL. It must fail on the run
# clip and on every old run whose expected output the clip changes.
clip-bench-on-release-1.0: clip-src
	eco/clip/bench_on_release_1.0.sh $(CLIP_SRC) $(CLIP)/release_1.0

# The ECO on release 1.0's final database: the netlist patch from the
# patched synthesis, the edit in place, then the flow's final report and
# GDS in the clip variant. CLIP_START is the folder of the start database,
# release 1.0's eco results unless given. The stage runs again when the
# content of its scripts or of the start and synthesis databases changes.
CLIP_START ?= $(ECO_RESULTS)
CLIP_WORK ?= $(abspath $(CLIP)/flow)
CLIP_REPORT ?= $(abspath $(CLIP))/eco_report.txt
CLIP_SYNTH_ODB = $(abspath $(CLIP)/flow/results/asap7/dinuba_vie/base/1_synth.odb)
CLIP_RESULTS = $(CLIP_WORK)/results/asap7/dinuba_vie/clip
CLIP_STAMP = $(CLIP_WORK)/stamps/clip-eco.sha
CLIP_INPUTS = flow/config.mk flow/scripts/route_layers.tcl \
	$(addprefix eco/clip/,config.mk patch.py eco.tcl timing.tcl report.tcl) \
	$(addprefix $(CLIP_START)/,6_final.odb 6_1_fill.sdc 6_final.spef) $(CLIP_SYNTH_ODB)

.PHONY: clip-eco

clip-eco: $(if $(filter $(ECO_RESULTS),$(CLIP_START)),eco) clip-synth
	@hash=$$(cat $(CLIP_INPUTS) | sha256sum | cut -c1-64); \
	if [ -f $(CLIP_RESULTS)/6_final.gds ] && [ "$$(cat $(CLIP_STAMP) 2>/dev/null)" = "$$hash" ]; then \
		echo "clip-eco is up to date"; \
	else \
		rm -f $(CLIP_STAMP) && \
		$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath eco/clip/config.mk) \
			WORK_HOME=$(CLIP_WORK) FLOW_VARIANT=clip NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)' \
			CLIP_START_ODB=$(abspath $(CLIP_START))/6_final.odb CLIP_START_SDC=$(abspath $(CLIP_START))/6_1_fill.sdc \
			CLIP_START_SPEF=$(abspath $(CLIP_START))/6_final.spef \
			CLIP_SYNTH_ODB=$(CLIP_SYNTH_ODB) CLIP_REPORT=$(CLIP_REPORT) \
			do-clip do-6_report do-gds && \
		mkdir -p $(dir $(CLIP_STAMP)) && echo $$hash > $(CLIP_STAMP); \
	fi
