#!/bin/bash
# Build every delivered revision and sign each off as soon as it is built
#
# The ECO chain is built in turn, since each ECO starts from the layout before it, and low_power beside it, since it
# starts from synthesis. A revision's sign-off and the project's own checks start once it is built, at most
# RELEASE_SIGNOFF_JOBS at a time on RELEASE_SIGNOFF_CORES cores each, so that the sign-offs of the earlier revisions
# run while the later ones are built. Each writes its verdict and own checks to build/signoff/make_<revision>.log and
# 0 or 1 to make_<revision>.status. Used memory (total less available) is sampled every 15 s into memory.log, and
# its peak is printed at the end. Called by 'make signoff' without a revision; MAKE names the make to call, and
# SIGNOFF_FLAGS reaches the sign-offs through make's own command line.
set -u
make=${MAKE:-make}
# The calling make exports its own revision's build folder, thread count and RTL list. Each revision's make must set
# them afresh: low_power would otherwise build the base RTL in the base's build folder.
unset BUILD_DIR THREADS RTL_FILES REVISION CHAIN_LIST
jobs=${RELEASE_SIGNOFF_JOBS:-4}
cores=${RELEASE_SIGNOFF_CORES:-3}
chain=${ECO_CHAIN:-"base eco_a eco_ab eco_ab_spare eco_abc"}
out=build/signoff
mkdir -p $out

# low_power's frozen check starts from eco_abc's final layout, so its sign-off waits for that build
frozen_start=eco_abc
if ! echo " $chain " | grep -q " $frozen_start "; then
  echo "signoff: low_power needs $frozen_start, which is not in the chain '$chain'"
  exit 1
fi

rm -f $out/built_* $out/make_*.status $out/make_*.log $out/memory.log

# Sample used memory until the run ends
(
  while true; do
    awk -v now="$(date +%s)" '/^MemTotal:/ {total = $2} /^MemAvailable:/ {free = $2} \
      END {printf "%d %d %d\n", now, total - free, total}' /proc/meminfo
    sleep 15
  done
) > $out/memory.log &
sampler=$!

# Build the chain in turn and low_power beside it, marking each revision built (0), failed (1) or not built after a
# failure before it in the chain (2)
(
  for revision in $chain; do
    if $make --no-print-directory gds finish views REVISION=$revision > $out/build_$revision.log 2>&1; then
      echo 0 > $out/built_$revision
    else
      echo 1 > $out/built_$revision
      for later in $chain; do
        [ -e $out/built_$later ] || echo 2 > $out/built_$later
      done
      break
    fi
  done
) &
builds="$!"
(
  if $make --no-print-directory gds finish views REVISION=low_power > $out/build_low_power.log 2>&1; then
    echo 0 > $out/built_low_power
  else
    echo 1 > $out/built_low_power
  fi
) &
builds="$builds $!"
echo "signoff: building $chain in turn and low_power beside them, logs in $out/build_<revision>.log"

# Start each revision's sign-off once it is built and a slot is free
pending="$chain low_power"
running=""
status=0
while [ -n "$pending" ]; do
  live=$(jobs -rp)
  still=""
  for pid in $running; do
    echo "$live" | grep -qx $pid && still="$still $pid"
  done
  running=$still
  waiting=""
  for revision in $pending; do
    built=$(cat $out/built_$revision 2>/dev/null || true)
    start_built=0
    [ $revision = low_power ] && start_built=$(cat $out/built_$frozen_start 2>/dev/null || true)
    if [ "$built" = 0 ] && { [ "$start_built" = 1 ] || [ "$start_built" = 2 ]; }; then
      echo "signoff: $revision not signed off, since $frozen_start, the start of its frozen check, was not built"
      echo 1 > $out/make_$revision.status
      status=1
    elif [ "$built" = 2 ]; then
      echo "signoff: $revision not built, since a revision before it in the chain failed"
      echo 1 > $out/make_$revision.status
      status=1
    elif [ "$built" = 1 ]; then
      echo "signoff: $revision build FAILED, log in $out/build_$revision.log"
      tail -20 $out/build_$revision.log
      echo 1 > $out/make_$revision.status
      status=1
    elif [ "$built" = 0 ] && [ "$start_built" = 0 ] && [ $(echo $running | wc -w) -lt $jobs ]; then
      echo "signoff: $revision built, sign-off started at $(date +%H:%M), log in $out/make_$revision.log"
      {
        if $make --no-print-directory signoff-checks REVISION=$revision SIGNOFF_CORES=$cores \
            > $out/make_$revision.log 2>&1; then echo 0; else echo 1; fi > $out/make_$revision.status
      } &
      running="$running $!"
    else
      waiting="$waiting $revision"
    fi
  done
  pending=$waiting
  [ -n "$pending" ] && sleep 20
done
wait $builds $running
kill $sampler 2>/dev/null
wait $sampler 2>/dev/null

# Report each revision's verdict and the memory peak
for revision in $chain low_power; do
  if [ "$(cat $out/make_$revision.status 2>/dev/null)" = 0 ]; then
    echo "signoff: $revision passed"
  else
    echo "signoff: $revision FAILED"
    status=1
  fi
  grep -h '^SIGNOFF' $out/make_$revision.log 2>/dev/null || echo "signoff: $revision gave no verdict"
done
if ! awk 'NF == 3 {if ($2 > peak) {peak = $2; at = $1; total = $3}; count++}
    END {if (count == 0) exit 1
      printf "signoff: memory peak %.1f GB of %.1f GB, %d samples\n", peak / 1048576, total / 1048576, count}' \
    $out/memory.log; then
  echo "signoff: memory log $out/memory.log has no sample"
  status=1
fi
exit $status
