#!/bin/bash
# Excerpts of a release build's logs for runs/: the log of 'make signoff' (sign-off of each configuration,
# own checks, checks of the hand-off views) and the log of 'signoff run --release' of each configuration on
# the same build.
# usage: scripts/release_excerpts.sh RELEASE COMMIT MAKE_SIGNOFF_LOG RELEASE_LOG... >runs/release_signoff.txt
set -eu
# The reason that the sign-off gives for a lock check with no locked copy names that copy's place outside
# the project, so the excerpt gives it in the project's own words.
lock_words='s/^(N\/A +lock +).*/\1no locked copy beside this clone, so nothing was compared/'
[ $# -ge 4 ] || { echo "usage: $0 RELEASE COMMIT MAKE_SIGNOFF_LOG RELEASE_LOG..." >&2; exit 2; }
release=$1 commit=$2 made=$3
shift 3
for log in "$made" "$@"; do
  [ -r "$log" ] || { echo "$log cannot be read" >&2; exit 1; }
  grep -q '^SIGNOFF ' "$log" || { echo "$log has no verdict line" >&2; exit 1; }
done
grep -q '^own checks: ' "$made" || { echo "$made has no own checks' line" >&2; exit 1; }
grep -q '^handoff checks: ' "$made" || { echo "$made has no hand-off checks' line" >&2; exit 1; }

echo "Release $release: commit $commit, fresh clone, build under /var/cache; excerpts of the logs"
echo "(written by scripts/release_excerpts.sh)"
echo
echo "make signoff (one command): the sign-off of each configuration"
echo
grep -E "^signoff [0-9.a-z]+: |^(PASS|FAIL|ERROR|N/A|OPEN)  +[a-z]+ |^figures:|^SIGNOFF " "$made" \
  | sed -E "$lock_words" | fold -s -w 110 | sed 's/^/    /'
echo
echo "make signoff: own checks and checks of the hand-off views"
echo
grep -E "^=== [a-z-]+: (passed|FAILED)|^own checks:|^handoff checks:" "$made" | sed 's/^/    /'
echo
for released in "$@"; do
  echo "signoff run --release on the same build"
  echo
  grep -E "^signoff [0-9.a-z]+: |^(PASS|FAIL|ERROR|N/A|OPEN)  +[a-z]+ " "$released" | sed -E "$lock_words" | sed 's/^/    /'
  grep -E "^(        fail|        note: survivor)" "$released" | fold -s -w 110 | sed 's/^/    /'
  grep -E "^SIGNOFF " "$released" | sed 's/^/    /'
  echo
done
