#!/usr/bin/env bash
# usage: merge_gds.sh DESIGN FOLDER DEF 'LEF ...' 'GDS ...', which writes FOLDER/merged.gds
set -euo pipefail
design=$1
folder=$2
def=$3
lefs=$4
layouts=$5
kit=$FLOW_HOME/platforms/asap7
mkdir -p "$folder/gds"

# technology file whose LEF paths count from the DEF's folder
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" --template "$kit/KLayout/asap7.lyt" \
	--output "$folder/gds/klayout.lyt" --lef-files $lefs --reference-dir "$(dirname "$def")"

# The kit ships no layout of its memories, so their cells stay empty in the
# GDS and the merge is told to let them.
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" -rd in_def="$def" \
	-rd in_files="$layouts" -rd seal_file= -rd out_file="$folder/merged.gds" \
	-rd tech_file="$folder/gds/klayout.lyt" -rd layer_map= \
	-r "$FLOW_HOME/util/def2stream.py" > "$folder/gds/merge.log" 2>&1 || { tail -n 30 "$folder/gds/merge.log"; exit 1; }
grep -iE 'warning|error' "$folder/gds/merge.log" | sed 's/ (line=.*//' | sort | uniq -c || true

# The merge stamps the library and every structure with the time of writing
# and takes no writer options, so the dates are zeroed to make the same
# inputs give the same bytes.
python3 "$(dirname "$0")/gds_dates.py" "$folder/merged.gds"
