#!/usr/bin/env bash
# The design tools and the sign-off command come with the machine; a missing
# one stops CI here rather than as a skipped check.
status=0
for command in signoff verilator gatesyn laypnr eqcheck poppy openroad klayout; do
  if command -v "$command" >/dev/null 2>&1; then
    echo "tool: $command at $(command -v "$command")"
  else
    echo "missing tool: $command"
    status=1
  fi
done
exit $status
