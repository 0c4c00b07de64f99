#!/bin/sh
set -e
name=$1
work=$2/$name

# A third argument names a patch that replaces the proof's own mutant, or that changes the design
# files of a proof that has no mutant.
patch_file=${3:-tests/mutants/$name.patch}

# DESIGN FILES
rm -rf "$work"
mkdir -p "$work"
cp rtl/*.sv tests/mutants/*.sv tests/mutants/*.v tests/mutants/$name.sby "$work/"

# MUTANT COPY
# A proof with a mutant reads the changed modules under the name MODULE_mutant.
if [ -f tests/mutants/$name.patch ]; then
  mkdir -p "$work/mutant"
  cp -r rtl "$work/mutant/"
  patch -s -d "$work/mutant" -p1 < "$patch_file"
  files=$(sed -n 's#^+++ b/rtl/\([a-z_0-9]*\)\.sv.*#\1#p' "$patch_file")
  for module in $files; do
    sed "s/^module $module\b/module ${module}_mutant/" "$work/mutant/rtl/$module.sv" > "$work/${module}_mutant.sv"
  done
  for module in $files; do
    for file in $files; do
      sed -i "s/^\( *\)$module\( \|\$\)/\1${module}_mutant\2/" "$work/${file}_mutant.sv"
    done
  done
elif [ -n "$3" ]; then
  patch -s -d "$work" -p2 < "$patch_file"
fi

# PROOF
cd "$work"
sby -f $name.sby > sby.log 2>&1 || { grep "summary\|DONE\|ERROR" sby.log; exit 1; }
grep "summary\|DONE" sby.log
