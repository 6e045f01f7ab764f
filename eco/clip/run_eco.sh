#!/bin/sh
# Runs the clip ECO's flow steps (do-clip, do-6_report, do-gds) in one fixed
# environment, so that the result does not depend on where the checkout
# lies or on what the calling shell holds.
#
# Why: three runs of the ECO on one start database and one patch, each
# with an environment and paths of its own, ended in three detailed routes
# (track assignment's wire counts 28,463/62,127, 28,569/62,098 and
# 28,446/62,174), while runs with one environment and paths of one length
# ended in the same database byte for byte, with address randomization on
# or off. The router's order of work follows the heap layout, which moves
# with the length of every path and variable that the process holds. So
# the steps run under `env -i` with a fixed list of variables, from a
# folder at a fixed path that holds copies of every input, and the results
# are moved back into the clip work folder afterwards.
#
# usage: run_eco.sh STAGE START_DIR SYNTH_ODB WORK_DIR REPORT FLOW_HOME DONT_USE_CELLS
#   STAGE      fixed folder of the run (always the same path; it is emptied)
#   START_DIR  folder with release 1.0's 6_final.odb, 6_1_fill.sdc, 6_final.spef
#   SYNTH_ODB  the patched synthesis database
#   WORK_DIR   the clip work folder that receives results/, logs/, reports/
#   REPORT     where the ECO report goes
set -eu
[ $# -eq 7 ] || { echo "usage: $0 STAGE START_DIR SYNTH_ODB WORK_DIR REPORT FLOW_HOME DONT_USE_CELLS" >&2; exit 2; }
stage=$1 start=$2 synth=$3 work=$4 report=$5 flow_home=$6 dont_use=$7
root=$(pwd)
for f in "$start/6_final.odb" "$start/6_1_fill.sdc" "$start/6_final.spef" "$synth" \
	flow/config.mk eco/clip/config.mk eco/clip/eco.tcl "$flow_home/Makefile"; do
	[ -f "$f" ] || { echo "run_eco.sh: missing input $f" >&2; exit 1; }
done

# One run at a time holds the stage; a second one waits for it.
mkdir -p "$(dirname "$stage")"
exec 9> "$stage.lock"
if ! flock -n 9; then
	echo "run_eco.sh: $stage is in use by another ECO run; waiting"
	flock 9
fi

rm -rf "$stage"
mkdir -p "$stage/eco" "$stage/start" "$stage/synth" "$stage/home"
cp -r flow "$stage/flow"
cp -r eco/clip "$stage/eco/clip"
cp "$start/6_final.odb" "$start/6_1_fill.sdc" "$start/6_final.spef" "$stage/start/"
cp "$synth" "$stage/synth/1_synth.odb"

variant=results/asap7/dinuba_vie/clip
cd "$stage"
rc=0
env -i PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin \
	HOME="$stage/home" PWD="$stage" LANG=C.UTF-8 \
	make --no-print-directory -f "$flow_home/Makefile" \
	DESIGN_CONFIG="$stage/eco/clip/config.mk" WORK_HOME="$stage/work" FLOW_VARIANT=clip \
	NUM_CORES=4 DONT_USE_CELLS="$dont_use" \
	CLIP_START_ODB="$stage/start/6_final.odb" CLIP_START_SDC="$stage/start/6_1_fill.sdc" \
	CLIP_START_SPEF="$stage/start/6_final.spef" CLIP_SYNTH_ODB="$stage/synth/1_synth.odb" \
	CLIP_REPORT="$stage/eco_report.txt" \
	do-clip do-6_report do-gds || rc=$?
cd "$root"
[ $rc -eq 0 ] || { echo "run_eco.sh: the ECO's flow steps failed ($rc); the stage $stage is kept" >&2; exit $rc; }

for d in results logs reports objects; do
	rm -rf "$work/${d}/asap7/dinuba_vie/clip"
	if [ -d "$stage/work/$d/asap7/dinuba_vie/clip" ]; then
		mkdir -p "$work/$d/asap7/dinuba_vie"
		mv "$stage/work/$d/asap7/dinuba_vie/clip" "$work/$d/asap7/dinuba_vie/clip"
	fi
done
mv "$stage/eco_report.txt" "$report"
[ -f "$work/$variant/6_final.gds" ] || { echo "run_eco.sh: no GDS came back" >&2; exit 1; }
rm -rf "$stage"
