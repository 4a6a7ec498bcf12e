#!/usr/bin/env bash
# Writes a stage's input record, and touches it only when its content changes
#   stage_inputs.sh CONFIG END_LABELS RECORD PROJECT_DIR BUILD_DIR [FILE...]
set -euo pipefail

config=$1
end_labels=$2
record=$3
project_dir=$4
build_dir=$5
shift 5

# The part of config.mk up to the label of the next stage. Settings are
# kept by stage, so this part holds all that the stage and those before it
# read. Labels separated by | end the part at the first of them that the
# file has, for a stage that some levels leave out.
settings=$(awk -v stop="$end_labels" '
    BEGIN { count = split(stop, labels, "|"); for (i = 1; i <= count; i++) ends[labels[i]] = 1 }
    $0 != "" && $0 in ends { exit }
    { print }' "$config")

# Project and build files named in that part, and the SDC files that a
# named SDC sources from its own folder or from the project
files=$(grep -o '$(\(PROJECT\|BUILD\)_DIR)/[^ )]*' <<<"$settings" \
    | sed -e "s|\$(PROJECT_DIR)|$project_dir|" -e "s|\$(BUILD_DIR)|$build_dir|" \
    | sort -u || true)
sdc_files=$(grep '\.sdc$' <<<"$files" || true)
sourced=$(cat $sdc_files /dev/null | grep -o '$::env(PROJECT_DIR)/[^] ]*\.sdc' \
    | sed "s|\$::env(PROJECT_DIR)|$project_dir|" || true)
sdc_dirs=$(printf '%s\n' $sdc_files | xargs -r -n1 dirname | sort -u || true)
for dir in $sdc_dirs; do
    files+=$'\n'$(ls "$dir"/*.sdc)
done
for file in $sourced; do
    stem=$(basename "$file")
    files+=$'\n'$(ls "$(dirname "$file")/${stem%%.*}".*sdc)
done

new=$(mktemp)
{
    printf '%s\n' "$settings"
    for file in $(sort -u <<<"$files") "$@"; do
        if [ ! -f "$file" ]; then
            echo "stage_inputs: missing input $file" >&2
            rm -f "$new"
            exit 1
        fi
        md5sum "$file"
    done
} >"$new"

if cmp -s "$new" "$record"; then
    rm -f "$new"
else
    mv "$new" "$record"
fi
