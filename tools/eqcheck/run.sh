# Equivalence check of one netlist against the RTL

set -euo pipefail

# Read the words of the call
if [ $# -lt 6 ]; then
    echo "usage: run.sh LEVEL NETLIST STAGES LIBRARIES WORK_DIR scan|plain RTL.." >&2
    exit 2
fi
level=$1
netlist=$2
stages=$3
libraries=$4
work=$5
scan=$6
shift 6
rtl=("$@")
threads=${EQ_THREADS:-8}
budget=${EQ_BUDGET_S:-3600}
templates=$(cd "$(dirname "$0")" && pwd)

# Work in the real folder
# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the resolved folder with its inputs in in/.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"
for input in "$netlist" "$libraries" "$templates/$level.yaml"; do
    if [ ! -f "$input" ]; then
        echo "run.sh: missing input $input" >&2
        exit 2
    fi
done
if [ ! -d "$stages" ]; then
    echo "run.sh: missing stages folder $stages" >&2
    exit 2
fi

# Choose the settings of the level
boxes=()
if [ "$level" = canberra_fec ]; then
    boxes=(--blackbox fec_engine)
fi
library_words=()
library_list=""
while read -r library; do
    library_words+=(--lib "$library")
    library_list="$library_list${library_list:+, }'$library'"
done < "$libraries"

# Write the reference
remove=()
if [ "$scan" = scan ]; then
    remove=(--remove-port scan_out)
fi
echo "run.sh: writing the reference of $level"
gatesyn ref --top "$level" "${boxes[@]}" "${library_words[@]}" "${remove[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${rtl[@]}" > "$work/ref.log" 2>&1

# Read the findings
if grep -q '^stop ' "$work/in/ref.findings"; then
    echo "run.sh: the reference was refused" >&2
    grep '^stop ' "$work/in/ref.findings" >&2
    exit 4
fi
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "run.sh: the RTL leaves values open, so x of the reference may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"
fi

# Copy the netlist
# With scan stitched, every bit of the scan_out bus carries a chain, so the
# whole bus is taken off both sides.
constants=""
if [ "$scan" = scan ]; then
    python3 "$templates/drop_outputs.py" "$netlist" "$work/in/net.v" "$level" scan_out
    constants="constants: {scan_en: 0}"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# Write the job
sed -e "s|@LIBRARIES@|$library_list|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@BUDGET@|$budget|" \
    -e "s|@THREADS@|$threads|" \
    -e "s|@CONSTANTS@|$constants|" \
    -e '/^$/d' \
    "$templates/$level.yaml" > "$work/job.yaml"

# Run the proof
echo "run.sh: proving $netlist against the RTL of $level ($threads threads, ${budget} s budget)"
start=$(date +%s)
set +e
(cd "$work" && eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
set -e
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"

# Record a pass
# Only exit 0 is a proof, so the result file that make waits for is written
# for it alone.
echo "run.sh: $level exit $status after $seconds s"
if [ $status -ne 0 ]; then
    exit $status
fi
printf 'level %s\nnetlist %s\nexit %d\nseconds %d\n' "$level" "$netlist" "$status" "$seconds" > "$work/result.txt"
