#!/bin/sh
# ---------------------------------------------------------------------------
# run_quality.sh   sequence set, model runs and quality table
# ---------------------------------------------------------------------------
set -eu

usage() {
    echo "usage: $0 [-s ci|A|B|all] [-r REGFILE] [-m MODEL] [-o OUTDIR] [-j JOBS] [-d] [-c]" >&2
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
set_name=all
regfile=
model=$root/build/model/mtd_model
out=$root/build/gen/quality
jobs=2
detail=
check=

while getopts s:r:m:o:j:dc option; do
    case $option in
    s) set_name=$OPTARG ;;
    r) regfile=$(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG") ;;
    m) model=$(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG") ;;
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    d) detail=--detail ;;
    c) check=--check ;;
    *) usage ;;
    esac
done

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------
make -s -C "$root/tools/gen"
make -s -C "$root/model"
python3 "$root/tools/score.py" --self-test

generator=$root/build/gen/gen_sequence
test -x "$generator"
test -x "$model"

# ---------------------------------------------------------------------------
# Sequence set
# ---------------------------------------------------------------------------
cases=$root/tests/cases/sequences
case $set_name in
ci)  sequences=$(ls "$cases"/ci_*.seq) ;;
A)   sequences=$(ls "$cases"/a[0-9]*.seq) ;;
B)   sequences=$(ls "$cases"/b[0-9]*.seq) ;;
all) sequences=$(ls "$cases"/a[0-9]*.seq "$cases"/b[0-9]*.seq) ;;
*)   usage ;;
esac

label=default
if [ -n "$regfile" ]; then
    test -f "$regfile"
    label=$(basename "$regfile" .reg)
fi
mkdir -p "$out/frames" "$out/$label"

# ---------------------------------------------------------------------------
# Frames and model runs, JOBS at a time
# ---------------------------------------------------------------------------
# Frames are made again only when the content of the sequence file or of the
# generator differs from the stamp beside them.
printf '%s\n' $sequences | xargs -P "$jobs" -I SEQ sh -c '
    set -eu
    seq=$1; out=$2; label=$3; generator=$4; model=$5; regfile=$6; root=$7
    name=$(basename "$seq" .seq)
    frames=$out/frames/$name
    variant=$(awk "\$1 == \"variant\" { print \$2 }" "$seq")

    sh "$root/tools/gen/make_frames.sh" "$seq" "$generator" "$frames"

    if [ -n "$regfile" ]; then
        "$model" -v "$variant" -l "$frames/frames.lst" -o "$out/$label/$name.trace" -r "$regfile"
    else
        "$model" -v "$variant" -l "$frames/frames.lst" -o "$out/$label/$name.trace"
    fi
' sh SEQ "$out" "$label" "$generator" "$model" "$regfile" "$root"

# ---------------------------------------------------------------------------
# Scores per variant
# ---------------------------------------------------------------------------
warmup=
if [ -n "$regfile" ]; then
    distance=$(awk '$1 == "seg_distance" { print $2 }' "$regfile")
    if [ -n "$distance" ]; then
        warmup="--warmup $((2 * distance + 1))"
    fi
fi

status=0
for variant in A B; do
    arguments=
    for seq in $sequences; do
        name=$(basename "$seq" .seq)
        if [ "$(awk '$1 == "variant" { print $2 }' "$seq")" = "$variant" ]; then
            arguments="$arguments --truth $out/frames/$name/truth.txt --trace $out/$label/$name.trace"
        fi
    done
    [ -n "$arguments" ] || continue

    echo "variant $variant, registers: ${regfile:-model defaults}"
    result=0
    python3 "$root/tools/score.py" $arguments $warmup $detail $check > "$out/$label/score_$variant.txt" || result=$?
    if [ $result -eq 1 ] || [ $status -eq 0 ]; then
        status=$result
    fi
    cat "$out/$label/score_$variant.txt"
    echo
done
exit $status
