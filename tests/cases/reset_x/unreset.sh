#!/usr/bin/env bash
set -euo pipefail
file=$1
count=$(grep -c "m_rec_tlast <= 1'b0;" "$file" || true)
if [[ $count -ne 1 ]]; then
    echo "FAIL unreset: $file has $count reset assignments of m_rec_tlast, not 1"
    exit 1
fi
# Without its reset, m_rec_tlast holds its unknown start value until the first record.
sed -i "/m_rec_tlast <= 1'b0;/d" "$file"
