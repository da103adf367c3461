#!/bin/sh
# ---------------------------------------------------------------------------
# make_frames.sh   frames of one sequence, remade on content change
# ---------------------------------------------------------------------------
set -eu

if [ $# -ne 3 ]; then
    echo "usage: $0 SEQ_FILE GENERATOR OUTDIR" >&2
    exit 2
fi
sequence=$1
generator=$2
frames=${3%/}

test -f "$sequence" || { echo "make_frames: no sequence file $sequence" >&2; exit 1; }
test -x "$generator" || { echo "make_frames: no generator $generator" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Content stamp
# ---------------------------------------------------------------------------
# The stamp holds the hashes of the sequence file and the generator binary,
# so a new date alone never remakes the frames and a new content always does.
sequence_hash=$(sha256sum < "$sequence")
generator_hash=$(sha256sum < "$generator")
stamp=$(printf 'sequence  %.64s\ngenerator %.64s' "$sequence_hash" "$generator_hash")

if [ -f "$frames/stamp.sha256" ] && [ "$(cat "$frames/stamp.sha256")" = "$stamp" ] \
   && [ -f "$frames/frames.lst" ] && [ -f "$frames/truth.txt" ]; then
    exit 0
fi

# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------
# The stamp is written last, so a generator run that fails or is cut short
# leaves no stamp and the next call makes the frames again.
mkdir -p "$frames"
rm -f "$frames/stamp.sha256" "$frames/frames.lst" "$frames/truth.txt" "$frames"/frame_*.pgm

if ! "$generator" -s "$sequence" -o "$frames" > "$frames/generator.log" 2>&1; then
    cat "$frames/generator.log" >&2
    exit 1
fi
printf '%s\n' "$stamp" > "$frames/stamp.sha256"
echo "make_frames: $(basename "$sequence" .seq) generated"
