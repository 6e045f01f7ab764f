# Crossing simulation: the whole-chip testbench on the copy, with every
# synchronizer replaced by a model that may take a change one edge late, and
# port checks for requests and pixels that a reset must not cause
CROSSING ?= $(FIX)/crossing
CROSSING_BEFORE_SRC ?= $(CROSSING)/src_before

.PHONY: crossing-sim crossing-sim-before

crossing-sim: fix-src
	fix/crossing_sim.sh $(FIX_SRC) $(CROSSING)/after

# The same on a copy without the RTL fixes. It must fail on a stale fill read
# and a stale history write after core resets and on a pixel blended with
# history that had not arrived after fabric resets, and on nothing else. A
# mismatch of an output beat is accepted in any run, because the copy also
# lacks the RTL fix's other changes, which the testbench's probe frames show.
CROSSING_STALE_WRITE = ERROR crossing: .* history write .* which no frame has closed
CROSSING_STALE_FILL = ERROR crossing: .* fill read at .* (in a core reset|outside the texture)
CROSSING_STALE_PIXEL = ERROR crossing: .* pixel [0-9]+ (near fabric reset|blended with)
CROSSING_BEAT = ERROR core cycle [0-9]+: beat [0-9]+ (expected|used history)

crossing-sim-before:
	$(MAKE) --no-print-directory fix-src FIX_SRC_BUILT=0 FIX_SRC=$(CROSSING_BEFORE_SRC) \
		FIX_PATCHES="$(filter-out $(FIX_RTL_PATCHES),$(FIX_PATCHES))"
	status=0; fix/crossing_sim.sh $(CROSSING_BEFORE_SRC) $(CROSSING)/before || status=$$?; test $$status -eq 1
	grep -q -E "$(CROSSING_STALE_WRITE)" $(CROSSING)/before/summary.txt
	grep -q -E "$(CROSSING_STALE_FILL)" $(CROSSING)/before/summary.txt
	grep -q -E "$(CROSSING_STALE_PIXEL)" $(CROSSING)/before/summary.txt
	! grep -v -E "$(CROSSING_STALE_WRITE)|$(CROSSING_STALE_FILL)|$(CROSSING_STALE_PIXEL)|$(CROSSING_BEAT)" \
		$(CROSSING)/before/summary.txt
	@echo "The crossing simulation failed without the RTL fix on stale requests and stale history, as it must"
