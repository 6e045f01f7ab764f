# DRC windows by seed
# Each sign-off run judges only a draw of the die's windows, so the DRC check
# runs again here with other seeds, one folder each, until every window has
# been judged. The draw depends on the routed database, so a new database
# needs its own list of seeds. The list below covers release 1.0's database.
DRC_CONFIG ?= signoff/dinuba_vie.toml
DRC_NAME = $(basename $(notdir $(DRC_CONFIG)))
DRC_SEEDS ?= 0 1 2 3 4 5 6 7 8 9 10 \
	26268 38480 34403 58186 22055 23751 36929 9187 30058 36766 39564 45425 16940 50203
DRC_OUT ?= build/drc_seeds/$(DRC_NAME)
# runs/drc_windows.txt, or runs/drc_windows_clip.txt for the ECO
DRC_RECORD ?= runs/drc_windows$(subst dinuba_vie,,$(DRC_NAME)).txt
DRC_CORES ?= 3
DRC_RUNS = $(foreach seed,$(DRC_SEEDS),$(DRC_OUT)/seed$(seed))

.PHONY: drc-seeds drc-seeds-broken

# The record is replaced only when every window has been judged. Otherwise
# the count stays in the output folder.
drc-seeds: $(addsuffix /report.json,$(DRC_RUNS))
	python3 scripts/drc_windows.py $(DRC_CONFIG) $(DRC_RUNS) > $(DRC_OUT)/drc_windows.txt
	cp $(DRC_OUT)/drc_windows.txt $(DRC_RECORD)

# A failed run leaves its report.json, and the window count then stops on it.
$(DRC_OUT)/seed%/report.json:
	mkdir -p $(DRC_OUT)
	signoff run $(DRC_CONFIG) --only drc --seed $* -j $(DRC_CORES) --out $(DRC_OUT)/seed$* 2>&1 | tee $(DRC_OUT)/seed$*.log

# The count on bad inputs: the first run alone, a folder that is missing,
# and the first run with its check marked as failed. Each must stop the
# count with its own message.
DRC_BROKEN = $(DRC_OUT)/broken
DRC_FIRST = $(firstword $(DRC_RUNS))

drc-seeds-broken: $(DRC_FIRST)/report.json
	rm -rf $(DRC_BROKEN)
	mkdir -p $(DRC_BROKEN)/failed/drc
	cp $(DRC_FIRST)/drc/window*.gds $(DRC_BROKEN)/failed/drc/
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); r["checks"]["drc"]["status"] = "fail"; \
		json.dump(r, open(sys.argv[2], "w"))' $(DRC_FIRST)/report.json $(DRC_BROKEN)/failed/report.json
	status=0; python3 scripts/drc_windows.py $(DRC_CONFIG) $(DRC_FIRST) > $(DRC_BROKEN)/alone.txt \
		2> $(DRC_BROKEN)/alone.log || status=$$?; test $$status -eq 1
	grep -q '^drc_windows: [0-9]* windows not judged by any run$$' $(DRC_BROKEN)/alone.log
	status=0; python3 scripts/drc_windows.py $(DRC_CONFIG) $(DRC_FIRST) $(DRC_BROKEN)/missing > /dev/null \
		2> $(DRC_BROKEN)/missing.log || status=$$?; test $$status -eq 1
	grep -q 'missing: no such run folder$$' $(DRC_BROKEN)/missing.log
	status=0; python3 scripts/drc_windows.py $(DRC_CONFIG) $(DRC_BROKEN)/failed > /dev/null \
		2> $(DRC_BROKEN)/failed.log || status=$$?; test $$status -eq 1
	grep -q 'failed: the drc check did not pass (fail)$$' $(DRC_BROKEN)/failed.log
	@echo "The window count stopped on a lone run, a missing folder and a failed run, as it must"
