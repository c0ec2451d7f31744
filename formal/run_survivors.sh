#!/usr/bin/env bash
# ==============================================================================
# run_survivors.sh    Equivalence proofs of the surviving mutants
# ==============================================================================

set -u

# Run folders go to build/formal, and sby reads the sources from here
cd "$(dirname "$0")"
work=../build/formal
mkdir -p "$work"

# Proof tasks, or the FILE:TASK list given
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(mutant_18.sby:proof mutant_108.sby:proof mutant_108.sby:address_hold_long_reset)
fi

failed=0

for run in "${runs[@]}"; do
  file=${run%%:*}
  task=${run#*:}
  folder=$work/${file%.sby}_$task
  started=$(date +%s)

  timeout 3600 sby -f -d "$folder" "$file" "$task" > "$folder.log" 2>&1
  status=$(cat "$folder/status" 2>/dev/null | cut -d' ' -f1)
  seconds=$(( $(date +%s) - started ))

  if [ "$status" = "PASS" ]; then
    echo "PASS  $file $task  ${seconds} s"
  else
    echo "FAIL  $file $task  ${status:-no status} after ${seconds} s, see $folder.log"
    failed=1
  fi
done

exit $failed
