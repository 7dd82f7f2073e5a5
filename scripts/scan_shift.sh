#!/usr/bin/env bash
# Scan shift simulation through every chain of the band partition or of the top
set -euo pipefail

cd "$(dirname "$0")/.."

usage="usage: scripts/scan_shift.sh ofdmrx_band [database] | ofdmrx [database [partition database]]"
design=${1:-}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
jobs=${SCAN_JOBS:-2}
trace_seconds=900
compile_seconds=1200

# The database argument defaults to the latest stage of the level. The top's partition instances are
# simulated with the netlist of the partition database that the top's views were written from.
case $design in
  ofdmrx_band)
    work=${SCAN_WORK:-build/scan_shift}
    database=${2:-$(ls build/ofdmrx_band/[0-9]*.odb 2> /dev/null | sort -V | tail -n 1 || true)}
    partition_database=
    chains=2
    tools="openroad iverilog vvp timeout"
    run_seconds=3600
    ;;
  ofdmrx)
    work=${SCAN_WORK:-build/scan_shift_top}
    database=${2:-$(ls build/ofdmrx/[0-9]*.odb 2> /dev/null | sort -V | tail -n 1 || true)}
    partition_database=${3:-build/ofdmrx_band/6_final.odb}
    chains=10
    tools="openroad verilator timeout"
    run_seconds=600
    ;;
  *)
    echo "$usage" >&2
    exit 1
    ;;
esac

for path in "$database" ${partition_database:+"$partition_database"}; do
  if [ -z "$path" ] || [ ! -f "$path" ]; then
    echo "scan: no database${path:+ at $path}" >&2
    exit 1
  fi
done

for tool in $tools; do
  command -v $tool > /dev/null || { echo "scan: $tool not found" >&2; exit 1; }
done

# The kit's combinational models are read where they lie. Its sequential cells are replaced by
# our own stand-ins, and empty.v covers the taps and fillers.
kit_models="$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_AO_RVT_TT_201020.v
  $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/empty.v"
for model in $kit_models; do
  [ -f "$model" ] || { echo "scan: kit model $model not found" >&2; exit 1; }
done

mkdir -p "$work"
log=$work/scan_shift.log
: > "$log"

# Trace the chains of one database and write its netlist. A scan flop that no chain reaches fails
# the run, because the simulation would shift a shorter chain and pass.
complete=1
trace() {
  local script=$1 output=$2
  shift 2
  env "$@" timeout $trace_seconds openroad -exit -no_init -threads 1 "$script" > "$output" 2>&1 \
    || { cat "$output" >> "$log"; grep -E '^scan:|ERROR' "$output"; echo "scan: tracing the chains failed"; echo "SCAN FAIL"; exit 1; }
  cat "$output" >> "$log"
  grep '^scan:' "$output" || true
  chained=
  scan_flops=
  read -r chained scan_flops < <(sed -nE 's/^scan: ([0-9]+) of ([0-9]+) scan flops on traced chains$/\1 \2/p' "$output") || true
  if [ -z "$scan_flops" ]; then
    echo "scan: no flop count in $output"
    complete=0
  elif [ "$chained" -ne "$scan_flops" ]; then
    echo "scan: $((scan_flops - chained)) of $scan_flops scan flops on no traced chain"
    complete=0
  fi
}

# chains and netlists
if [ $design = ofdmrx_band ]; then
  echo "scan: database $database" | tee -a "$log"
  trace tests/scan/trace_chains.tcl "$work/trace.log" SCAN_DATABASE="$database" SCAN_CHAINS=$chains \
    SCAN_CHAIN_FILE="$work/chains.txt" SCAN_NETLIST="$work/netlist.v"
  netlists="$work/netlist.v"
else
  echo "scan: partition database $partition_database" | tee -a "$log"
  trace tests/scan/trace_chains.tcl "$work/partition_trace.log" SCAN_DATABASE="$partition_database" \
    SCAN_CHAINS=2 SCAN_CHAIN_FILE="$work/partition_chains.txt" SCAN_NETLIST="$work/partition.v"
  partition_flops=$scan_flops
  echo "scan: database $database" | tee -a "$log"
  trace tests/scan/trace_top_chains.tcl "$work/trace.log" SCAN_DATABASE="$database" SCAN_CHAINS=$chains \
    SCAN_PARTITION=ofdmrx_band SCAN_PARTITION_CHAINS="$work/partition_chains.txt" \
    SCAN_PARTITION_FLOPS=$partition_flops SCAN_CHAIN_FILE="$work/chains.txt" SCAN_NETLIST="$work/netlist.v"
  netlists="$work/netlist.v $work/partition.v"
fi

plusargs=()
traced=0
while read -r index flops inversions state; do
  plusargs+=("+chain${index}_length=$flops" "+chain${index}_inversions=$inversions")
  [ "$state" = ok ] && traced=$((traced + 1))
done < "$work/chains.txt"

# The kit ships RVT models only, so LVT and SLVT cells are named by their RVT twins.
sim_netlists=()
for netlist in $netlists; do
  sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "${netlist%.v}_rvt.v"
  sim_netlists+=("${netlist%.v}_rvt.v")
done

# simulation
# The partition runs in Icarus, in four states. The top with its four partition instances shifted
# 2,000 of its 7,300 cycles in 6 minutes there, so it runs in Verilator. Its C++ is compiled without
# optimization and Verilator's dataflow pass is left off, because the build takes far longer than the
# shift. The kit's flop primitives are kept out through their own include guards.
status=FAIL
simulated=0
if [ $design = ofdmrx_band ]; then
  if timeout $compile_seconds iverilog -g2012 -o "$work/scan_shift.vvp" -s ofdmrx_band_scan_tb \
       tests/scan/ofdmrx_band_scan_tb.sv "${sim_netlists[@]}" tests/scan/asap7_sequential.v $kit_models \
       >> "$log" 2>&1; then
    timeout $run_seconds vvp -n "$work/scan_shift.vvp" "${plusargs[@]}" >> "$log" 2>&1 && simulated=1
  else
    echo "scan: the netlist did not compile" | tee -a "$log"
    grep -i error "$log" | head -n 20 || true
  fi
else
  primitive_guards=$(sed -nE 's/^`define (_udp_def_[a-z0-9_]+)$/-D\1/p' $kit_models | sort -u)
  rm -rf "$work/verilator"
  if timeout $compile_seconds verilator --binary --timing -j $jobs -fno-dfg -Wno-PINMISSING -Wno-SPECIFYIGN \
       $primitive_guards --top-module ofdmrx_scan_tb -Mdir "$work/verilator" -o scan_shift \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       tests/scan/ofdmrx_scan_tb.sv "${sim_netlists[@]}" tb/fakeregfile_128x64.v tests/scan/asap7_sequential.v \
       $kit_models >> "$log" 2>&1; then
    timeout $run_seconds "$work/verilator/scan_shift" +verilator+seed+1 +verilator+rand+reset+2 "${plusargs[@]}" \
      >> "$log" 2>&1 && simulated=1
  else
    echo "scan: the netlist did not compile" | tee -a "$log"
    grep -E '^%Error' "$log" | head -n 20 || true
  fi
fi
if [ $simulated = 1 ] && grep -q '^SCAN PASS$' "$log" && [ $traced -eq $chains ] && [ $complete = 1 ]; then
  status=PASS
fi

grep -E '^scan: chain [0-9]+(, length| has length)' "$log" || true
[ $status = PASS ] || grep -E '^ERROR|^scan: chain [0-9]+, shift' "$log" | head -n 20 || true
echo "SCAN $status"
[ $status = PASS ]
