#!/bin/bash
# Proof that a network request's node reaches no output
#
# usage: run.sh [MIGRATION_COPY [BANK_PAIR]]
# Without arguments the migration copy is rtl/migration.sv with mutant 30 of the draw at 29d1c0a.
set -euo pipefail
work=${PROOF_DIR:-build/network_node}
here=tests/network_node
mkdir -p "$work"

# Apply mutant 30 to a copy of the migration
migration_copy=${1:-}
if [ -z "$migration_copy" ]; then
  migration_copy=$work/migration_mutant.sv
  sed -e 's/^module migration$/module migration_mutant/' \
      -e "s/bank_next.node      = NODE_NULL;/bank_next.node      = NODE_NULL ^ 10'h200;/" \
      rtl/migration.sv > "$migration_copy"
  [ "$(diff rtl/migration.sv "$migration_copy" | grep -c '^>')" = 2 ] \
    || { echo "network-node: the mutant did not apply"; exit 1; }
fi
export PROJECT=$PWD
export MIGRATION_MUTANT=$(realpath "$migration_copy")
export BANK_PAIR=$(realpath "${2:-$here/bank_pair.sv}")

# Prove each lemma in turn
proved=0
failed=0
for task in migration crossbar bank0 bank1 bank2 bank3 bank4 bank5; do
  start=$(date +%s)
  sby -f --prefix "$work/proof" $here/proof.sby $task > "$work/$task.log" 2>&1 || true
  status=$(cut -d' ' -f1 "$work/proof_$task/status" 2>/dev/null || echo ERROR)
  echo "network-node: $task: $status in $(( $(date +%s) - start )) s"
  if [ "$status" = PASS ]; then
    proved=$((proved + 1))
  else
    failed=$((failed + 1))
    grep -m3 "failed assertion\|ERROR" "$work/$task.log" || true
  fi
done

echo "network-node: $proved of $((proved + failed)) lemmas proved"
[ "$failed" = 0 ] || { echo "network-node: FAIL"; exit 1; }
echo "network-node: PASS"
