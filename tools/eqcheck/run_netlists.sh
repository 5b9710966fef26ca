# Equivalence check of one netlist against another

set -euo pipefail

# Read the words of the call
if [ $# -ne 6 ]; then
    echo "usage: run_netlists.sh LEVEL GOLDEN CANDIDATE BOXES LIBRARIES WORK_DIR" >&2
    exit 2
fi
level=$1
golden=$2
candidate=$3
boxes=$4
libraries=$5
work=$6
threads=${EQ_THREADS:-8}
budget=${EQ_BUDGET_S:-3600}
templates=$(cd "$(dirname "$0")" && pwd)
template=$templates/${level}_netlists.yaml

# Work in the real folder, with the inputs in in/
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
for input in "$golden" "$candidate" "$boxes" "$libraries" "$template"; do
    if [ ! -f "$input" ]; then
        echo "run_netlists.sh: missing input $input" >&2
        exit 2
    fi
done

# Copy both netlists without the scan outputs
# Each side carries chains on the scan_out bus, which the proof holds still with scan_en at 0.
python3 "$templates/drop_outputs.py" "$golden" "$work/in/golden.v" "$level" scan_out
python3 "$templates/drop_outputs.py" "$candidate" "$work/in/candidate.v" "$level" scan_out
cp "$boxes" "$work/in/boxes.v"

# Write the job
library_list=""
while read -r library; do
    library_list="$library_list${library_list:+, }'$library'"
done < "$libraries"
sed -e "s|@LIBRARIES@|$library_list|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" \
    "$template" > "$work/job.yaml"

# Run the proof
echo "run_netlists.sh: proving $candidate against $golden ($threads threads, ${budget} s budget)"
start=$(date +%s)
set +e
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"

# Record a pass
echo "run_netlists.sh: $level exit $status after $seconds s"
if [ $status -ne 0 ]; then
    exit $status
fi
printf 'level %s\ngolden %s\ncandidate %s\nexit %d\nseconds %d\n' "$level" "$golden" "$candidate" "$status" "$seconds" \
    > "$work/result.txt"
