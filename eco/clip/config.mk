# ORFS settings of the clip ECO: release 1.0's own, and the ECO step

CLIP_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(CLIP_DIR)/../../flow/config.mk

export CLIP_START_ODB CLIP_START_SDC CLIP_START_SPEF CLIP_SYNTH_ODB CLIP_REPORT

# Netlist patch from the patched synthesis, the edit of the routed
# database, written as the clip variant's 6_1_fill.odb, and the counts. The
# flow's final report and GDS steps run from there.
.PHONY: do-clip
do-clip:
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	CLIP_LIBS="$(SLOW_LIB_FILES)" CLIP_PATCH=$(RESULTS_DIR)/clip_patch.txt \
		$(OPENROAD_EXE) -python -no_splash -exit $(CLIP_DIR)/patch.py 2>&1 | tee $(LOG_DIR)/7_0_clip_patch.log
	CLIP_PATCH=$(RESULTS_DIR)/clip_patch.txt \
		$(OPENROAD_CMD) -no_splash $(CLIP_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/7_1_clip.log
	$(OPENROAD_CMD) -no_splash $(CLIP_DIR)/report.tcl 2>&1 | tee $(LOG_DIR)/7_2_clip_report.log
	cat $(CLIP_REPORT)
