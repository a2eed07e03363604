#!/bin/bash
# usage: check_slack.sh LEVEL REPORT PENDING
# negative setup or hold slack of any scene in the flow's report passes only while PENDING lists the row
# flow_slack_LEVEL
level=$1
report=$2
pending=$3

summary=$(grep -m1 -E '^[0-9]_[a-z_]+: wns ' "$report" 2>/dev/null)
if [[ -z $summary ]]; then
    echo "$level: no slack line in $report"
    exit 1
fi
scenes=$(grep -E '^[0-9]_[a-z_]+: [a-z_]+ setup wns ' "$report" 2>/dev/null)
if [[ -z $scenes ]]; then
    echo "$level: no setup and hold lines of the scenes in $report"
    exit 1
fi

number='-?[0-9]+\.?[0-9]*'
negative=()
while read -r line; do
    if ! [[ $line =~ ^[0-9]_[a-z_]+:\ ([a-z_]+)\ setup\ wns\ ($number)\ ps\ tns\ $number\ ps,\ hold\ wns\ ($number)\ ps\ tns\ $number\ ps$ ]]; then
        echo "$level: cannot read the slack in: $line"
        exit 1
    fi
    scene=${BASH_REMATCH[1]}
    setup=${BASH_REMATCH[2]}
    hold=${BASH_REMATCH[3]}
    [[ $setup == -* ]] && negative+=("$scene setup $setup ps")
    [[ $hold == -* ]] && negative+=("$scene hold $hold ps")
done <<< "$scenes"

if (( ${#negative[@]} == 0 )); then
    echo "$level: $summary"
    exit 0
fi

list=$(printf '%s, ' "${negative[@]}")
list=${list%, }
if grep -qE "^flow_slack_${level}[[:space:]]" "$pending" 2>/dev/null; then
    echo "$level: $list (open item flow_slack_$level)"
    exit 0
fi
echo "$level: negative slack that signoff/pending does not list: $list"
exit 1
