#!/bin/bash
# usage: check_slack.sh LEVEL REPORT PENDING
# negative setup slack in the flow's report passes only while PENDING lists the row flow_slack_LEVEL
level=$1
report=$2
pending=$3

line=$(grep -m1 -E '^[0-9]_[a-z_]+: wns ' "$report" 2>/dev/null)
if [[ -z $line ]]; then
    echo "$level: no slack line in $report"
    exit 1
fi

wns=$(sed -E 's/.*: wns (-?[0-9.]+) ps.*/\1/' <<< "$line")
if ! [[ $wns =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
    echo "$level: cannot read the slack in: $line"
    exit 1
fi

if [[ $wns != -* ]]; then
    echo "$level: $line"
    exit 0
fi

if grep -qE "^flow_slack_${level}[[:space:]]" "$pending" 2>/dev/null; then
    echo "$level: $line (open item flow_slack_$level)"
    exit 0
fi
echo "$level: negative slack that signoff/pending does not list: $line"
exit 1
