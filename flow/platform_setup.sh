#!/usr/bin/env bash
# Run-time macro set for the flow: the kit's SRAM views less the withdrawn shapes
set -euo pipefail

platform=$1
out=$2
shift 2
wanted=("$@")

withdrawn=(fakeram7_256x256)

mkdir -p "$out"

# kit's macros, each with a LEF and a Liberty view
available=()
for lef in "$platform"/lef/fake*.lef; do
  name=$(basename "$lef" .lef)
  [[ -f $platform/lib/NLDM/$name.lib ]] && available+=("$name")
done

# drop the withdrawn shapes
macros=()
for name in "${available[@]}"; do
  [[ " ${withdrawn[*]} " == *" $name "* ]] || macros+=("$name")
done
printf '%s\n' "${macros[@]}" > "$out/macros.txt"

# views of the macros that the design instantiates
lefs=()
libs=()
for name in "${wanted[@]}"; do
  if [[ " ${withdrawn[*]} " == *" $name "* ]]; then
    echo "platform_setup: $name is withdrawn from this release" >&2
    exit 1
  fi
  if [[ " ${macros[*]} " != *" $name "* ]]; then
    echo "platform_setup: $name is not in the kit's macro set" >&2
    exit 1
  fi
  lefs+=("$platform/lef/$name.lef")
  libs+=("$platform/lib/NLDM/$name.lib")
done

{
  echo "export ADDITIONAL_LEFS = ${lefs[*]}"
  echo "export ADDITIONAL_LIBS = ${libs[*]}"
} > "$out/macros.mk.new"
if cmp -s "$out/macros.mk.new" "$out/macros.mk"; then
  rm "$out/macros.mk.new"
else
  mv "$out/macros.mk.new" "$out/macros.mk"
fi
