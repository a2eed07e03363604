#!/bin/bash
# usage: check_route.sh LEVEL DRC_REPORT PENDING
# router violations pass only while PENDING lists the row router_drc_LEVEL
level=$1
report=$2
pending=$3

if [[ ! -f $report ]]; then
    echo "$level: no router report $report"
    exit 1
fi

count=$(grep -c '^violation type:' "$report")
lines=$(grep -cv '^[[:space:]]' "$report")
if (( lines != count )); then
    echo "$level: $report has lines that are not violations"
    exit 1
fi

if (( count == 0 )); then
    echo "$level: 0 router violations"
    exit 0
fi

if grep -qE "^router_drc_${level}[[:space:]]" "$pending" 2>/dev/null; then
    echo "$level: $count router violations (open item router_drc_$level)"
    exit 0
fi
echo "$level: $count router violations that signoff/pending does not list"
exit 1
