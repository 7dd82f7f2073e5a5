#!/usr/bin/env bash
# Four-state reset check of the top and partition RTL and of the partition netlist
set -euo pipefail

cd "$(dirname "$0")/.."

work=${XCHECK_WORK:-build/xcheck}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
netlist=build/ofdmrx_band/1_synth.v
compile_seconds=600
run_seconds=1800

# arguments: [--replace FILE]... [--netlist FILE] [--designs TOP BAND] [top] [band] [band-netlist]
# --replace compiles FILE in place of the design file of the same name, and --designs reads the file
# lists from other sign-off designs.
top_design=design.json
band_design=designs/ofdmrx_band.json
replacements=()
targets=()
while [ $# -gt 0 ]; do
  case $1 in
    --replace) replacements+=("$2"); shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --designs) top_design=$2; band_design=$3; shift 3 ;;
    top|band|band-netlist) targets+=("$1"); shift ;;
    *) echo "xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
done
if [ ${#targets[@]} -eq 0 ]; then
  targets=(top band band-netlist)
fi

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || { echo "xcheck: $tool not found" >&2; exit 1; }
done

mkdir -p "$work"

# design files, with any replacement swapped in by name
# Icarus 13 cannot parse a size cast inside a concurrent assertion (release 1.2's cp_sync), although
# -gno-assertions drops every concurrent assertion once parsed. A file that holds one is therefore
# compiled from a run-time copy without its concurrent assertions, and each one left out is counted
# in the log.
design_files() {
  python3 - "$1" "$work/rtl" "${replacements[@]}" <<'EOF'
import json, os, re, sys
files = json.load(open(sys.argv[1]))["files"]
copies = sys.argv[2]
for replacement in sys.argv[3:]:
    hits = [i for i, f in enumerate(files) if os.path.basename(f) == os.path.basename(replacement)]
    if not hits:
        sys.exit(f"xcheck: {replacement} replaces no design file")
    for i in hits:
        files[i] = replacement
start = re.compile(r"(\b\w+\s*:\s*)?\b(assert|assume|cover)\s+property\b")
for i, path in enumerate(files):
    text = open(path).read()
    kept, removed, position = [], 0, 0
    for match in start.finditer(text):
        line_start = text.rfind("\n", 0, match.start()) + 1
        if match.start() < position or "//" in text[line_start:match.start()]:
            continue
        depth, end = 0, None
        for index in range(match.end(), len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            elif text[index] == ";" and depth == 0:
                end = index + 1
                break
        if end is None:
            sys.exit(f"xcheck: unterminated concurrent assertion in {path}")
        kept.append(text[position:match.start()])
        kept.append("\n" * text.count("\n", match.start(), end))
        position, removed = end, removed + 1
    if removed:
        kept.append(text[position:])
        os.makedirs(copies, exist_ok=True)
        files[i] = os.path.join(copies, os.path.basename(path))
        open(files[i], "w").write("".join(kept))
        print(f"xcheck: {removed} concurrent assertions left out of {path}", file=sys.stderr)
print(" ".join(files))
EOF
}

# The kit's cell models, read where they lie. The first file also holds the UDPs.
kit_models="$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v
  $kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
for model in $kit_models; do
  [ -f "$model" ] || { echo "xcheck: kit model $model not found" >&2; exit 1; }
done

# One run: compile, simulate, and pass only on the bench's own verdict line.
results=()
failed=0

run() {
  local name=$1 bench=$2 top=$3
  shift 3
  local log=$work/$name.log
  local status=FAIL

  # Icarus warns "sorry" about the kit's specify blocks and constant selects, which it ignores.
  if timeout $compile_seconds iverilog -g2012 -gno-assertions -o "$work/$name.vvp" -s "$top" \
       "$bench" "$@" $kit_models > "$log" 2>&1; then
    if timeout $run_seconds vvp -n "$work/$name.vvp" >> "$log" 2>&1 && grep -q '^XCHECK PASS$' "$log"; then
      status=PASS
    fi
  else
    echo "xcheck: $name did not compile" >> "$log"
  fi

  grep '^xcheck:' "$log" || true
  [ $status = PASS ] || { failed=1; grep -i 'error' "$log" | head -n 20 || true; }
  results+=("$(printf '%-14s %s  %s' "$name" "$status" "$log")")
}

for target in "${targets[@]}"; do
  case $target in
    top)
      files=$(design_files $top_design)
      run top tests/xcheck/ofdmrx_xcheck_tb.sv ofdmrx_xcheck_tb $files tb/fakeregfile_128x64.v
      ;;
    band)
      files=$(design_files $band_design)
      run band tests/xcheck/ofdmrx_band_xcheck_tb.sv ofdmrx_band_xcheck_tb $files
      ;;
    band-netlist)
      # The kit ships RVT models only. The flavors share their logic, so a run-time copy of the
      # netlist names every LVT and SLVT cell by its RVT twin.
      if [ -f "$netlist" ]; then
        sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$netlist" > "$work/ofdmrx_band_netlist.v"
        run band-netlist tests/xcheck/ofdmrx_band_xcheck_tb.sv ofdmrx_band_xcheck_tb \
          "$work/ofdmrx_band_netlist.v"
      else
        echo "xcheck: netlist $netlist not found"
        failed=1
        results+=("$(printf '%-14s %s  %s' band-netlist FAIL "no netlist")")
      fi
      ;;
  esac
done

# summary
printf '%s\n' "${results[@]}"
exit $failed
