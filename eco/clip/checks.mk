# Own checks of release 1.1 on the clip ECO's final database, with the same
# scripts as release 1.0. Their failing twins run on release 1.0's database.

CLIP_SIGNOFF_OUT = $(SIGNOFF_OUT)/clip_full

.PHONY: clip-scan-sim clip-xcheck clip-check-targets clip-picture

clip-scan-sim:
	scripts/scan_sim.sh $(CLIP_RESULTS)/6_final.v $(CLIP_RESULTS)/6_final.odb $(CLIP)/scan

clip-xcheck: clip-src
	scripts/xcheck.sh $(CLIP_SRC)/rtl $(CLIP)/xcheck

# Floorplan, scan and the targets that the sign-off command does not
# measure, with the parasitics of the ECO's sign-off run
clip-check-targets:
	$(MAKE) --no-print-directory check-targets TARGETS_ODB=$(CLIP_RESULTS)/6_final.odb \
		TARGETS_SDC=$(CLIP_RESULTS)/6_1_fill.sdc TARGETS_DIR=$(CLIP)/targets \
		TARGETS_SPEF=$(abspath $(CLIP_SIGNOFF_OUT))/parasitics

# Hand-off views of release 1.1, from the ECO's final database, apart from
# release 1.0's
CLIP_HANDOFF = HANDOFF_ODB=$(CLIP_RESULTS)/6_final.odb HANDOFF_GDS=$(CLIP_RESULTS)/6_final.gds \
	HANDOFF_OUT=$(abspath $(CLIP))/handoff HANDOFF_VIEWS=views/release_1.1

.PHONY: handoff clip-handoff clip-handoff-views clip-check-handoff

handoff: handoff-release clip-handoff

clip-handoff: clip-eco
	$(MAKE) --no-print-directory handoff-release $(CLIP_HANDOFF)

clip-handoff-views: clip-eco
	$(MAKE) --no-print-directory handoff-views $(CLIP_HANDOFF)

clip-check-handoff:
	$(MAKE) --no-print-directory check-handoff $(CLIP_HANDOFF)

# Picture of the ECO's final layout, without filler, decap and tap cells
clip-picture: clip-eco
	klayout -b -r flow/scripts/layout_picture.py -rd design=$(CLIP_RESULTS)/6_final.def \
		-rd lefs="$(PICTURE_LEFS)" -rd out=$(abspath $(CLIP))/6_final.png 2>&1 | grep -v "No mapping for layer" || true
	@test -s $(CLIP)/6_final.png

# DRC windows of release 1.1's GDS: the default draw and 21 seeds that,
# by the deck's draw on the ECO's routed wires, judge the other 228 of the
# 285 windows between them (runs/eco_clip.rst)
CLIP_DRC_SEEDS = 0 12104 10574 19445 10870 14348 19488 4708 14823 19332 11066 \
	1217 3205 1167 9340 14207 19290 11081 1385 2143 9082 14456

.PHONY: clip-drc-seeds
clip-drc-seeds:
	$(MAKE) --no-print-directory drc-seeds DRC_CONFIG=signoff/dinuba_vie_clip.toml DRC_SEEDS="$(CLIP_DRC_SEEDS)"
