#!/usr/bin/env bash
# Register block of release 2.2

set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 COMMIT OUT_FOLDER" >&2
  exit 2
fi
commit=$1
out=$2
files="rtl/common/vix_pkg.sv rtl/common/vix_sync.sv rtl/common/vix_clock_gate.sv rtl/unit/vix_register_block.sv"
patch_file=eco/eco2_rtl.patch

# Require the release in the clone's history
# A shallow clone lacks it, and the comparison then has no reference.
if ! git cat-file -e "$commit^{commit}" 2>/dev/null; then
  echo "release register block: could not run, commit $commit is not in this clone; fetch the whole history"
  exit 1
fi

# Write the release's sources
rm -rf "$out"
mkdir -p "$out/rtl/common" "$out/rtl/unit"
for file in $files; do
  if ! git show "$commit:$file" > "$out/$file"; then
    echo "release register block: could not run, $commit has no $file"
    exit 1
  fi
done

# Apply the release's patch to the block
if ! git show "$commit:$patch_file" | patch -d "$out" -p1 --quiet --no-backup-if-mismatch; then
  echo "release register block: could not run, $commit:$patch_file does not apply"
  exit 1
fi
if ! grep -q "ignored_n_q" "$out/rtl/unit/vix_register_block.sv"; then
  echo "release register block: could not run, the patched block has no ignored_n_q"
  exit 1
fi
echo "release register block: $commit with $patch_file written to $out"
