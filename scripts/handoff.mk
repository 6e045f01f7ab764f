# Hand-off views of the final database, and their checks

HANDOFF_ODB ?= $(ECO_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(ECO_RESULTS)/6_final.gds
HANDOFF_OUT ?= $(WORK_HOME)/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_SPEF = $(HANDOFF_WORK)/dinuba_vie.spef
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK)

# The flow runs first only when the views come from its own final database
HANDOFF_FLOW = $(if $(filter $(ECO_RESULTS)/6_final.odb,$(HANDOFF_ODB)),eco)

.PHONY: handoff-release handoff-gds handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc handoff-views \
	check-handoff check-lef check-lef-broken check-liberty check-liberty-broken check-sdc check-sdc-broken

# The views of the database that HANDOFF_ODB names, release 1.0's final one
# unless given. make handoff builds both releases' views.
handoff-release: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-liberty handoff-sdc

handoff-gds: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_OUT)
	cp $(HANDOFF_GDS) $(HANDOFF_OUT)/dinuba_vie.gds

handoff-lef: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_LEF=$(HANDOFF_OUT)/dinuba_vie.lef \
		$(HANDOFF_OPENROAD) scripts/handoff/lef.tcl > $(HANDOFF_WORK)/lef.log 2>&1

handoff-netlist: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1

# One extraction serves every corner, because the platform's rules hold one.
# Each corner's file is a copy under that corner's name.
handoff-spef: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_SPEF=$(HANDOFF_SPEF) \
		$(HANDOFF_OPENROAD) scripts/handoff/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_SPEF) $(HANDOFF_OUT)/dinuba_vie_rcx_$$corner.spef; done

# Each corner in a session of its own, because a session with several
# corners gives every view the slow corner's clock-to-output delays.
# The model SDC loses set_driving_cell, which the writer would count into
# every arc, and set_load. The SDC times the design as it is read, and once
# OpenSTA has timed an output net's SPEF with 10 fF on its port, a later
# set_load 0 leaves that load in the net. The writer would then count it in
# the clock-to-output delay and again along its load table.
handoff-liberty: handoff-spef
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' flow/constraints/func.sdc > $(HANDOFF_WORK)/model_func.sdc
	! grep -qE 'set_driving_cell|set_load' $(HANDOFF_WORK)/model_func.sdc
	for corner in $(HANDOFF_CORNERS); do \
		$(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(HANDOFF_SPEF) \
			HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/model_func.sdc HANDOFF_LIB=$(HANDOFF_OUT)/dinuba_vie_$$corner.lib \
			$(HANDOFF_OPENROAD) scripts/handoff/liberty.tcl > $(HANDOFF_WORK)/liberty_$$corner.log 2>&1 || exit 1; \
	done

handoff-sdc:
	mkdir -p $(HANDOFF_OUT)
	for mode in $(HANDOFF_MODES); do \
		tclsh scripts/handoff/sdc.tcl flow/constraints/$$mode.sdc $(HANDOFF_OUT)/dinuba_vie_$$mode.sdc || exit 1; \
	done

# The views that the repository keeps
HANDOFF_VIEWS ?= views

handoff-views: handoff-release
	mkdir -p $(HANDOFF_VIEWS)
	cp $(HANDOFF_OUT)/dinuba_vie.lef $(HANDOFF_VIEWS)/
	cp $(addprefix $(HANDOFF_OUT)/dinuba_vie_,$(addsuffix .lib,$(HANDOFF_CORNERS))) $(HANDOFF_VIEWS)/
	cp $(addprefix $(HANDOFF_OUT)/dinuba_vie_,$(addsuffix .sdc,$(HANDOFF_MODES))) $(HANDOFF_VIEWS)/

# Checks of the built views
CHECK_HANDOFF = $(HANDOFF_OUT)/check

check-handoff: check-lef check-liberty check-sdc

check-lef:
	mkdir -p $(CHECK_HANDOFF)
	HANDOFF_ODB=$(HANDOFF_ODB) CHECK_LEF=$(HANDOFF_OUT)/dinuba_vie.lef \
		openroad -no_init -no_splash -exit scripts/handoff/check_lef.tcl 2>&1 | tee $(CHECK_HANDOFF)/lef.log

# The same on a copy in which vin_tvalid has moved from M4 to M6. It must
# fail on the west M4 pins alone.
check-lef-broken:
	rm -rf $(CHECK_HANDOFF)/broken_lef
	mkdir -p $(CHECK_HANDOFF)/broken_lef
	awk '/^  PIN vin_tvalid$$/ {pin = 1} /^  END vin_tvalid$$/ {pin = 0} pin {sub(/LAYER M4 ;/, "LAYER M6 ;")} {print}' \
		$(HANDOFF_OUT)/dinuba_vie.lef > $(CHECK_HANDOFF)/broken_lef/dinuba_vie.lef
	! cmp -s $(HANDOFF_OUT)/dinuba_vie.lef $(CHECK_HANDOFF)/broken_lef/dinuba_vie.lef
	status=0; HANDOFF_ODB=$(HANDOFF_ODB) CHECK_LEF=$(CHECK_HANDOFF)/broken_lef/dinuba_vie.lef \
		openroad -no_init -no_splash -exit scripts/handoff/check_lef.tcl > $(CHECK_HANDOFF)/broken_lef/check.log 2>&1 \
		|| status=$$?; test $$status -eq 1
	grep "^FAIL" $(CHECK_HANDOFF)/broken_lef/check.log
	test $$(grep -c "^FAIL" $(CHECK_HANDOFF)/broken_lef/check.log) -eq 1
	grep -q '^FAIL pins west M4: differ: vin_tvalid on west M6 (database west M4)$$' $(CHECK_HANDOFF)/broken_lef/check.log
	@echo "The check found vin_tvalid on M6 in the broken copy, as it must"

# Each corner's Liberty against the database with its parasitics, both timed
# under the functional integration SDC. $(1) corner, $(2) Liberty, $(3) folder
check_liberty = rm -rf $(3) && mkdir -p $(3) && \
	$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_SPEF=$(HANDOFF_SPEF) CHECK_SDC=$(HANDOFF_OUT)/dinuba_vie_func.sdc \
		CHECK_REFERENCE=$(3)/database.txt \
		openroad -no_init -no_splash -threads 4 -exit scripts/handoff/liberty_reference.tcl > $(3)/reference.log 2>&1 && \
	CHECK_LIB=$(2) CHECK_WORK=$(3) CHECK_SDC=$(HANDOFF_OUT)/dinuba_vie_func.sdc CHECK_REFERENCE=$(3)/database.txt \
		sta -no_splash -exit scripts/handoff/check_liberty.tcl > $(3)/check.log 2>&1

check-liberty:
	status=0; for corner in $(HANDOFF_CORNERS); do \
		echo "Liberty $$corner"; \
		$(call check_liberty,$$corner,$(HANDOFF_OUT)/dinuba_vie_$$corner.lib,$(CHECK_HANDOFF)/liberty_$$corner) || status=1; \
		grep -E '^(PASS|FAIL|[0-9]+ passed)|rror' $(CHECK_HANDOFF)/liberty_$$corner/check.log || status=1; \
	done; exit $$status

# The same at SS on a view written from an SDC that keeps set_driving_cell.
# It must fail on the input slacks, by about the driver's delay, and keep
# its ports and clocks. Its raw view goes to a folder of its own, so that the
# good SS view's stays.
check-liberty-broken:
	rm -rf $(CHECK_HANDOFF)/broken_liberty
	mkdir -p $(CHECK_HANDOFF)/broken_liberty
	sed '/^set_load /d' flow/constraints/func.sdc > $(CHECK_HANDOFF)/broken_liberty/model_func.sdc
	grep -q '^set_driving_cell ' $(CHECK_HANDOFF)/broken_liberty/model_func.sdc
	$(HANDOFF_ENV) HANDOFF_WORK=$(CHECK_HANDOFF)/broken_liberty HANDOFF_CORNER=SS HANDOFF_SPEF=$(HANDOFF_SPEF) \
		HANDOFF_MODEL_SDC=$(CHECK_HANDOFF)/broken_liberty/model_func.sdc \
		HANDOFF_LIB=$(CHECK_HANDOFF)/broken_liberty/dinuba_vie_SS.lib \
		$(HANDOFF_OPENROAD) scripts/handoff/liberty.tcl > $(CHECK_HANDOFF)/broken_liberty/liberty.log 2>&1
	status=0; $(call check_liberty,SS,$(CHECK_HANDOFF)/broken_liberty/dinuba_vie_SS.lib,$(CHECK_HANDOFF)/broken_liberty/check) \
		|| status=$$?; test $$status -eq 1
	grep "^FAIL" $(CHECK_HANDOFF)/broken_liberty/check/check.log
	grep -q "^PASS ports: " $(CHECK_HANDOFF)/broken_liberty/check/check.log
	grep -q "^PASS directions: " $(CHECK_HANDOFF)/broken_liberty/check/check.log
	grep -q "^PASS clocks: " $(CHECK_HANDOFF)/broken_liberty/check/check.log
	grep -q "^FAIL setup slack at inputs: " $(CHECK_HANDOFF)/broken_liberty/check/check.log
	grep -q "^FAIL hold slack at inputs: " $(CHECK_HANDOFF)/broken_liberty/check/check.log
	@echo "The check found the driver's delay in the broken view, as it must"

# Each mode's integration SDC against the final netlist
check-sdc:
	mkdir -p $(CHECK_HANDOFF)
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_CORNER=SS HANDOFF_WORK=$(HANDOFF_WORK) CHECK_NETLIST=$(HANDOFF_OUT)/dinuba_vie.v \
			CHECK_SDC=$(HANDOFF_OUT)/dinuba_vie_$$mode.sdc \
			sta -no_splash -exit scripts/handoff/check_sdc.tcl 2>&1 | tee $(CHECK_HANDOFF)/sdc_$$mode.log || exit 1; \
	done

# The same on a copy of the functional SDC that names vout_tusr for
# vout_tuser. It must fail on that name.
check-sdc-broken:
	rm -rf $(CHECK_HANDOFF)/broken_sdc
	mkdir -p $(CHECK_HANDOFF)/broken_sdc
	sed 's/vout_tuser /vout_tusr /' $(HANDOFF_OUT)/dinuba_vie_func.sdc > $(CHECK_HANDOFF)/broken_sdc/dinuba_vie_func.sdc
	! cmp -s $(HANDOFF_OUT)/dinuba_vie_func.sdc $(CHECK_HANDOFF)/broken_sdc/dinuba_vie_func.sdc
	status=0; HANDOFF_CORNER=SS HANDOFF_WORK=$(HANDOFF_WORK) CHECK_NETLIST=$(HANDOFF_OUT)/dinuba_vie.v \
		CHECK_SDC=$(CHECK_HANDOFF)/broken_sdc/dinuba_vie_func.sdc \
		sta -no_splash -exit scripts/handoff/check_sdc.tcl > $(CHECK_HANDOFF)/broken_sdc/check.log 2>&1 \
		|| status=$$?; test $$status -eq 1
	grep "^FAIL" $(CHECK_HANDOFF)/broken_sdc/check.log
	test $$(grep -c "^FAIL" $(CHECK_HANDOFF)/broken_sdc/check.log) -eq 1
	grep -q "^FAIL objects: .*vout_tusr" $(CHECK_HANDOFF)/broken_sdc/check.log
	@echo "The check found the unknown port vout_tusr in the broken copy, as it must"
