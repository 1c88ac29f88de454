#!/bin/sh
# Writes the release excerpt of worst paths: the worst setup path (every
# mode at SS) and the worst hold path (every mode at SS and FF) of the top
# alone (sign-off's timing check) and of the flat engine (the flat timing
# check of make signoff, and its joint reading, a record), at each grade.
# Usage: scripts/worst_paths.sh BUILD SIGNOFF_DIR RUN > runs/excerpts/FILE
# BUILD is the build folder of the run, SIGNOFF_DIR the sign-off folder of
# the release in it (for example build/signoff/rel20), RUN the run's name.
set -e
build=$1; signoff=$2; run=$3
test -n "$run" || { echo "usage: $0 BUILD SIGNOFF_DIR RUN" >&2; exit 2; }
pick() {
  out=$(python3 scripts/worst_path.py "$@") || { echo "$out" >&2; exit 1; }
  echo "$out" | sed "s|^## $build/|## build/|"
}
echo "# worst setup and hold paths of the top alone (sign-off's timing check) and of the flat engine (the flat timing check of make signoff, with the joint reading as a record) at each grade, chosen by scripts/worst_path.py from the reports of run $run; written by scripts/worst_paths.sh"
for grade in 1.188 1.25; do
  if [ $grade = 1.188 ]; then top=hxe_top; else top=hxe_top_1.25ghz; fi
  echo; echo "# top alone at $grade GHz, setup at SS"
  pick --type max $signoff/$top/timing/*/SS/setup.rpt
  echo; echo "# top alone at $grade GHz, hold at SS and FF"
  pick --type min $signoff/$top/timing/*/SS/hold.rpt $signoff/$top/timing/*/FF/hold.rpt
  if [ $grade = 1.188 ]; then
    flats=$(ls $build/final_checks/flat_*-SS.rpt | grep -v -e joint -e 1.25ghz)
    joints=$(ls $build/final_checks/flat_joint_*-SS.rpt | grep -v 1.25ghz)
  else
    flats=$(ls $build/final_checks/flat_1.25ghz_*-SS.rpt)
    joints=$(ls $build/final_checks/flat_joint_1.25ghz_*-SS.rpt)
  fi
  echo; echo "# flat engine at $grade GHz, setup at SS"
  pick --type max $flats
  echo; echo "# flat engine at $grade GHz, hold at SS and FF"
  pick --type min $flats $(echo $flats | sed 's/-SS\.rpt/-FF.rpt/g')
  echo; echo "# flat engine at $grade GHz with the joint reading, setup at SS (a record)"
  pick --type max $joints
done
