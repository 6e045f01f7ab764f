# Functional ECO "clip" of release 1.1: every component on vout_tdata lies in
# 4 to 1019. The frozen design of release 1.0 stays as it is; the ECO's RTL,
# model and test changes are patches in eco/clip/, applied here to a copy.

CLIP = build/clip
CLIP_SRC = $(CLIP)/src
CLIP_PATCHES = $(sort $(wildcard eco/clip/*.patch))
CLIP_RTL_FILES = $(addprefix $(CLIP_SRC)/,$(sort $(wildcard rtl/*.sv)))

.PHONY: clip-src clip-synth

# The copy: rtl/, tb/, model/ and tests/ with every patch applied in the
# order of their names, the cases generated from the patched model, and a
# design description whose paths lead into the copy.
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
		b["data"] = [pre + f for f in b["data"]]; json.dump(d, open(sys.argv[1], "w"), indent=2)' \
		$(CLIP_SRC)/design.json $(CLIP_SRC)

# The patched RTL through release 1.0's own synthesis and scan swap, in a
# flow folder of its own. Register names match those of release 1.0.
clip-synth: clip-src
	$(MAKE) --no-print-directory synth BUILD=$(CLIP)/flow RTL_FILES="$(abspath $(CLIP_RTL_FILES))"
