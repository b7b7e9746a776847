#!/bin/sh
# Fails when a stage log of the router shows a constraint that matches
# nothing, an unconstrained or unclocked endpoint, a missing port delay, an
# unconnected supply or any error. Arguments: the stage logs.
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL $log: missing or empty"
    status=1
    continue
  fi
  found=$(grep -E '\[WARNING STA-(0366|0349|0471|0352|0450)\]|\[ERROR |not found|unconstrained endpoints|missing set_(input|output)_delay|unclocked register|no clock|PSM-0069|is not connected|unconnected' "$log" | grep -v '^read ' | head -5)
  if [ -n "$found" ]; then
    echo "FAIL $log:"
    echo "$found"
    status=1
  else
    echo "PASS $log"
  fi
done
exit $status
