#!/bin/bash
# ------------------------------------------------------------------
# prove.sh
# Equivalence of a mutated slice module to the RTL
# ------------------------------------------------------------------
#
# tools/mutants/prove.sh PATCH TOP CLOCK [HARNESS], from the project
# root. A harness from tests/cases, which then is the top, wraps the
# module with the environment that its ports are given in the slice.
# The patch from tests/cases is applied to a copy of rtl/, the copy
# is synthesized and eqcheck compares the netlist with a reference
# of the unchanged RTL from reset. Exit 0 means equivalent, 1 a
# difference and 2 no answer.

set -u

patch_file=$1
top=$2
clock=$3
harness=${4:-}

root=$(pwd)
case_name=$(basename "$patch_file" .patch)
work=$(realpath -m "$root/build/mutants/$case_name")

# slow-corner libraries of every Vt and the SRAM view, as synthesis reads them
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=""
for vt in LVT RVT SLVT; do
  libs="$libs $(ls $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib* | sort)"
done
libs="$libs $lib_dir/fakeram_256x64.lib"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/rtu_slice.json'))['files']))")
if [ -n "$harness" ]; then
  files="$files $harness"
fi
lib_flags=$(for lib in $libs; do echo --lib "$lib"; done)

# mutated copy of the RTL
rm -rf "$work"
mkdir -p "$work/in" "$work/mutated"
cp -r "$root/rtl" "$work/mutated/"
if [ -n "$harness" ]; then
  mkdir -p "$work/mutated/$(dirname $harness)"
  cp "$root/$harness" "$work/mutated/$harness"
fi
patch -s -p1 -d "$work/mutated" < "$patch_file" || exit 5

# reference and candidate
cd "$root"
gatesyn ref --top "$top" $lib_flags -o "$work/in/ref.v" $files > "$work/ref.log" 2>&1 || exit 5
cd "$work/mutated"
gatesyn --top "$top" $lib_flags --same-polarity -o "$work/in/net.v" $files > "$work/synth.log" 2>&1 || exit 5

# job and proof
lib_list=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCK@|$clock|" -e "s|@RESET@|rst_n|" \
  "$root/tools/mutants/equivalence.job" > "$work/job.yaml"

# modules below the slice have no scan_en
grep -q "input.*\bscan_en\b" "$work/in/ref.v" || sed -i '/^constants:/d' "$work/job.yaml"
cd "$work"
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
grep "Verdict" eqcheck.log
exit $status
