#!/bin/sh
# One sign-off run of make signoff, skipped when its folder already holds a
# finished run of the same inputs.
#
#   scripts/signoff_step.sh OUT KEYFILE... -- SIGNOFF-ARGUMENTS...
#
# The key is a hash of every file of the checkout that a sign-off run can
# read (sources, constraints, configurations, limits and the record alike:
# all but build/, .git, doc/, the README and the run records other than
# runs/signoff.csv), the arguments, and the content of each KEYFILE: the
# stamps and round histories of the layouts that the run reads, which carry
# the keys of every stage before them. After a run that ended with exit
# status 0, OUT.key holds that key. A later make signoff, such as one
# resumed after a stop, then finds the same key and does not run the same
# sign-off again; any other key, a missing report or a failed run runs it
# again. A missing KEYFILE is an error, never an empty key.
set -eu
SIGNOFF=${SIGNOFF:-signoff}
if [ $# -lt 3 ]; then
    echo "signoff_step: usage: signoff_step.sh OUT KEYFILE... -- SIGNOFF-ARGUMENTS" >&2
    exit 2
fi
out=$1
shift
keys=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    keys="$keys $1"
    shift
done
if [ $# -eq 0 ]; then
    echo "signoff_step: no -- before the sign-off arguments" >&2
    exit 2
fi
shift
if [ -z "$keys" ]; then
    echo "signoff_step: no key file for $out" >&2
    exit 2
fi

source=$(find . \( -path ./build -o -path ./.git -o -path ./doc -o -name __pycache__ \) -prune \
    -o -type f ! -name '*.pyc' ! -path ./README.md ! \( -path './runs/*' ! -path ./runs/signoff.csv \) -print0 \
    | LC_ALL=C sort -z | xargs -0 sha256sum | sha256sum | cut -d' ' -f1)
key="source $source
arguments $*"
for file in $keys; do
    if [ ! -s "$file" ]; then
        echo "signoff_step: key file $file is missing or empty" >&2
        exit 2
    fi
    key="$key
$file $(sha256sum < "$file" | cut -d' ' -f1)"
done

if [ -f "$out.key" ] && [ -s "$out/report.json" ] && [ "$(cat "$out.key")" = "$key" ]; then
    echo "signoff_step: $out holds a finished run of the same inputs ($out.key), not run again"
    exit 0
fi
rm -f "$out.key"
echo "signoff_step: $(date -u '+%F %T') start $SIGNOFF $* --out $out"
status=0
"$SIGNOFF" "$@" --out "$out" || status=$?
echo "signoff_step: $(date -u '+%F %T') end $out, exit status $status"
if [ $status -eq 0 ]; then
    printf '%s\n' "$key" > "$out.key"
fi
exit $status
