# Size by unit
# The synthesis runs again flat and with the unit boundaries kept, with the
# synth stage's cells not to use, and the table goes to doc/unit_size.csv.
UNIT_SIZE_DIR ?= build/unit_size

.PHONY: unit-size unit-size-broken

unit-size:
	SYNTH_DONT_USE_CELLS='$(SYNTH_DONT_USE_CELLS)' scripts/unit_size.sh $(UNIT_SIZE_DIR) doc/unit_size.csv

$(UNIT_SIZE_DIR)/stat_units.json:
	$(MAKE) --no-print-directory unit-size

# The same sums with the smoother renamed, as if a new module had come in
# without a unit. It must fail on that module.
UNIT_SIZE_BROKEN = $(UNIT_SIZE_DIR)/broken

unit-size-broken: $(UNIT_SIZE_DIR)/stat_units.json
	rm -rf $(UNIT_SIZE_BROKEN)
	mkdir -p $(UNIT_SIZE_BROKEN)
	sed 's/vie_smooth\$$dinuba_vie/vie_smoother$$dinuba_vie/g' $< > $(UNIT_SIZE_BROKEN)/stat_units.json
	! cmp -s $< $(UNIT_SIZE_BROKEN)/stat_units.json
	status=0; python3 scripts/unit_size.py $(UNIT_SIZE_BROKEN)/stat_units.json $(UNIT_SIZE_DIR)/stat_flat.json \
		$(UNIT_SIZE_BROKEN)/unit_size.csv $$(cat $(UNIT_SIZE_DIR)/liberty.txt) 2> $(UNIT_SIZE_BROKEN)/unit_size.log \
		|| status=$$?; test $$status -eq 1
	grep -q '^unit_size: module vie_smoother$$dinuba_vie.u_smooth belongs to no unit$$' $(UNIT_SIZE_BROKEN)/unit_size.log
	@echo "The sums stopped at the smoother without a unit in the broken copy, as they must"
