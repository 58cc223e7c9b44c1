#!/bin/sh
# ============================================================================
# drc_report_clean.sh REPORT
# Passes only when the detailed router's violation report exists and lists
# no violation. The router writes its database whatever it leaves, so an
# ECO's result is accepted on this count (mk/core.mk).
# ============================================================================
report=$1
if [ ! -f "$report" ]; then
  echo "DRC REPORT MISSING: $report"
  exit 1
fi
count=$(grep -c '^violation type:' "$report")
if [ "$count" -ne 0 ]; then
  echo "DRC REPORT FAIL: $count router violations in $report"
  grep '^violation type:' "$report" | sort | uniq -c
  exit 1
fi
echo "DRC REPORT PASS: no router violation in $report"
