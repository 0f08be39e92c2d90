#!/bin/sh
# Endpoint classes, worst paths and north arrivals at 813 ps
#
# usage: scripts/grade/run.sh TILE_SIGNOFF_OUT TOP_SIGNOFF_OUT HIER_BUILD_DIR GRADE_DIR
set -e

tile_out=$1
top_out=$2
hier_build=$3
grade=$4
if [ $# -ne 4 ]; then
  echo "usage: $0 TILE_SIGNOFF_OUT TOP_SIGNOFF_OUT HIER_BUILD_DIR GRADE_DIR" >&2
  exit 2
fi
mkdir -p "$grade"

# Time every sign-off session again for its endpoints
for level in tile top; do
  if [ $level = tile ]; then out=$tile_out; else out=$top_out; fi
  for session in func/SS func/FF shift/SS shift/FF; do
    name=$(echo $session | tr / _)
    worst=0
    if [ $session = func/SS ]; then worst=10; fi
    echo "grade: $level $session"
    GRADE_SESSION=$out/timing/$session GRADE_OUT=$grade/$level/$name GRADE_WORST=$worst \
      openroad -no_init -no_splash -threads 1 -exit scripts/grade/endpoints.tcl > "$grade/${level}_$name.log" 2>&1
  done
done

# Classes and worst paths of each level
python3 scripts/grade/classes.py tile "$grade/tile" --failing "$grade/tile/failing.txt" > "$grade/tile/classes.txt"
python3 scripts/grade/classes.py top "$grade/top" --failing "$grade/top/failing.txt" > "$grade/top/classes.txt"
python3 scripts/grade/paths.py "$grade/tile/func_SS/worst_setup.rpt" --def "$hier_build/spf_stripe/6_final.def" --stages \
  > "$grade/tile/paths.txt"
python3 scripts/grade/paths.py "$grade/tile/func_SS/worst_internal.rpt" --stages > "$grade/tile/paths_internal.txt"
python3 scripts/grade/paths.py "$grade/top/func_SS/worst_setup.rpt" --def "$hier_build/spf_fabric/6_final.def" --stages \
  > "$grade/top/paths.txt"

# North pin arrivals in the flat session at SS
libs=$(make -s BUILD_DIR="$hier_build" --eval 'grade-libs: ; @echo $(SLOW_LIBS) $(FABRIC_SRAM_LIBS)' grade-libs)
echo "grade: north arrivals"
GRADE_LIBS="$libs" GRADE_TOP_NETLIST="$hier_build/spf_fabric/6_final.v" GRADE_TILE_NETLIST="$hier_build/spf_stripe/6_final.v" \
  GRADE_TOP_SPEF="$hier_build/spf_fabric/6_final.spef" GRADE_TILE_SPEF="$hier_build/spf_stripe/views/spf_stripe_ss.spef" \
  GRADE_SDC="$hier_build/hier/flat_func_ss/session.sdc" GRADE_OUT="$grade/north_ss.txt" \
  sta -no_init -no_splash -threads 4 -exit scripts/grade/north_arrivals.tcl > "$grade/north_ss.log" 2>&1
echo "grade: done, results in $grade"
