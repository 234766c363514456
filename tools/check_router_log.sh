#!/bin/sh
# Fails a layout stage whose log shows a constraint that matched nothing, or an
# error that the script let pass.
log=$1

# STA-0349 instance, STA-0351 clock, STA-0354 library cell, STA-0361 net,
# STA-0363 pin, STA-0366 port not found; STA-0471 and STA-0473 an exception
# with an empty list
if grep -E "\[WARNING STA-(0349|0351|0354|0361|0363|0366|0471|0473)\]" "$log"; then
  echo "FLOW FAIL: a constraint matches nothing, see $log"
  exit 1
fi

if grep -E "^\[ERROR " "$log"; then
  echo "FLOW FAIL: errors in $log"
  exit 1
fi
