#!/usr/bin/env bash
# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x128
set -euo pipefail

source_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit_dir=${1:-build/kit/asap7}

if [[ ! -f $source_dir/config.mk ]]; then
  echo "kit_setup: no ASAP7 platform at $source_dir" >&2
  exit 1
fi

# Fresh copy, minus every view of the withdrawn macro
rm -rf "$kit_dir.new"
mkdir -p "$(dirname "$kit_dir")"
cp -a "$source_dir" "$kit_dir.new"
find "$kit_dir.new" -name '*fakeram_256x128*' -exec rm -rf {} +

# Plain Liberty beside the compressed files
# The platform's config.mk still names the .gz files, so both are kept.
find "$kit_dir.new/lib" -name '*.lib.gz' -print0 |
  while IFS= read -r -d '' packed; do
    gunzip -c "$packed" > "${packed%.gz}"
  done

# Refuse a copy that still mentions the withdrawn macro
if leftover=$(grep -rl --binary-files=without-match 'fakeram_256x128' "$kit_dir.new"); then
  echo "kit_setup: fakeram_256x128 is still named in:" >&2
  echo "$leftover" >&2
  exit 1
fi
if [[ -n $(find "$kit_dir.new" -name '*256x128*') ]]; then
  echo "kit_setup: a fakeram_256x128 view survived the copy" >&2
  exit 1
fi

rm -rf "$kit_dir"
mv "$kit_dir.new" "$kit_dir"
echo "kit_setup: $kit_dir ready ($(find "$kit_dir" -type f | wc -l) files)"
