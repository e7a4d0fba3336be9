#!/bin/sh
# ----------------------------------------------------------------------------
# trace.sh  Names the outputs of a counterexample
# ----------------------------------------------------------------------------

# The model checker reports only the cycle, so the word-level miter is run
# to that depth and its failing assertions are mapped to top.sv's outputs.
# A replay that finds nothing leaves the outputs unnamed and the job still
# fails on its counterexample.
dir=$1
here=$(cd "$(dirname "$0")" && pwd)
limit=${2:-120}
cd "$dir" || exit 2

frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' prove.log | tail -1)
if [ -z "$frame" ]; then
  echo "trace: prove.log holds no counterexample"
  exit 2
fi

TMPDIR=/tmp yosys -q -l trace.log -s "$here/trace.ys" > /dev/null 2>&1 || {
  echo "trace: the word-level miter was not written (trace.log)"
  exit 2
}
timeout "$limit" yosys-smtbmc -s yices -t $((frame + 1)) --dump-vcd trace.vcd trace.smt2 > trace_bmc.log 2>&1

lines=$(sed -n 's/.*Assert failed in proof_top: top\.sv:\([0-9]*\)\..*/\1/p' trace_bmc.log | sort -un)
if [ -z "$lines" ]; then
  echo "counterexample in cycle $frame, output not named (replay to that cycle found none within $limit s, trace_bmc.log)"
  exit 2
fi
for line in $lines; do
  name=$(sed -n "${line}p" top.sv | sed -n 's/.*(gold_\([A-Za-z0-9_]*\)[ )&].*/\1/p')
  echo "counterexample in cycle $frame at $name"
done
