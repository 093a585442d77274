#!/bin/sh
# ----------------------------------------------------------------
# check.sh  Build and run one Murphi model configuration
# ----------------------------------------------------------------

set -u

# EXPECT is "pass", or a message that the run must fail with
model=$1
outdir=$2
name=$3
expect=$4
shift 4

mkdir -p "$outdir"
src="$outdir/$name.m"
cp "$model" "$src"
for setting in "$@"; do
  const=${setting%%=*}
  value=${setting#*=}
  sed -i "s/^\(  $const: *\)[^;]*;/\1$value;/" "$src"
  grep -q "^  $const: *$value;" "$src" || { echo "$name: no constant $const"; exit 1; }
done

rumur --threads 4 --pack-state off --deadlock-detection off --output "$outdir/$name.c" "$src" >/dev/null || exit 1
cc -O2 -mcx16 -o "$outdir/$name" "$outdir/$name.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$outdir/$name" >"$outdir/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 '^State Space Explored' "$outdir/$name.log" | grep -o '[0-9]* states' | head -1)

if [ $status -eq 124 ]; then
  echo "$name: FAIL, time-out after 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q 'No error found' "$outdir/$name.log"; then
    echo "$name: pass, $states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, see $outdir/$name.log"
  grep -E 'failed|violated' "$outdir/$name.log" | head -2
  exit 1
fi
if [ $status -ne 0 ] && grep -q "$expect" "$outdir/$name.log"; then
  echo "$name: fails as expected ($expect)"
  exit 0
fi
echo "$name: FAIL, expected a failure with '$expect'"
exit 1
