#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

level=${1:?usage: run.sh tile|array}
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
build=${SCAN_BUILD:-build/scan-shift/$level}
tile_netlist=${SCAN_TILE_NETLIST:-build/fea_tile/scan/fea_tile.v}
tile_chains=${SCAN_TILE_CHAINS:-build/fea_tile/scan/chains.tsv}
array_netlist=${SCAN_ARRAY_NETLIST:-build/fea_array/scan/fea_array.v}
array_chains=${SCAN_ARRAY_CHAINS:-build/fea_array/scan/chains.tsv}
tiles=${SCAN_ARRAY_TILES:-netlist}
threads=${THREADS:-3}

fail() {
  echo "FAIL $*"
  exit 1
}

# stops
# A signal to this script ends the running step and is written to the step's log and the output,
# so that a build stopped from outside is never left without a line saying why.
step=setup
step_log=/dev/null
child=
stopped() {
  trap - TERM INT HUP
  [[ -z $child ]] || kill -TERM "$child" 2>/dev/null || true
  echo "stopped by signal $1" >>"$step_log"
  fail "$step stopped by signal $1"
}
trap 'stopped TERM' TERM
trap 'stopped INT' INT
trap 'stopped HUP' HUP

explain() {
  case $1 in
    0) echo "exit status 0" ;;
    124) echo "timed out after $2 s" ;;
    12[5-7]) echo "timeout could not run it, status $1" ;;
    *) if (($1 > 128)); then echo "killed by signal $(kill -l $(($1 - 128)))"; else echo "exit status $1"; fi ;;
  esac
}

# run_step NAME LOG SECONDS COMMAND...
# The command runs in the background so that a signal is handled at once, not when it ends.
run_step() {
  step=$1
  step_log=$2
  local limit=$3
  shift 3
  local start=$SECONDS
  timeout "$limit" "$@" >"$step_log" 2>&1 &
  child=$!
  status=0
  wait "$child" || status=$?
  child=
  seconds=$((SECONDS - start))
  echo "$step: $(explain $status "$limit") after $seconds s" >>"$step_log"
}

for tool in verilator yosys awk python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done

case $level in
  tile)
    netlists=("$tile_netlist")
    chain_files=("$tile_chains")
    chains=2
    defines=()
    ;;
  array)
    netlists=("$array_netlist")
    chain_files=("$array_chains" "$tile_chains")
    chains=22
    defines=(+define+FEA_ARRAY)
    case $tiles in
      netlist) netlists+=("$tile_netlist") ;;
      model) ;;
      *) fail "SCAN_ARRAY_TILES is $tiles, not netlist or model" ;;
    esac
    ;;
  *)
    fail "unknown level $level"
    ;;
esac
for file in "${netlists[@]}" "${chain_files[@]}"; do
  [[ -s $file ]] || fail "missing $file"
done

rm -rf "$build"
mkdir -p "$build"

# chain lengths
# Tile chain k appears at the top as chain 2t + k of tile t.
lengths() {
  awk -F'\t' '
    NR == 1 && $0 != "chain\tclock\tposition\tinstance" { print "bad header"; bad = 1; exit 1 }
    NR == 1 { next }
    NF != 4 || $3 != count[$1] + 0 { print "bad line " NR ": " $0; bad = 1; exit 1 }
    { count[$1]++ }
    END { if (!bad) for (chain in count) print chain, count[chain] }
  ' "$1"
}
declare -A length
if [[ $level == tile ]]; then
  table=$(lengths "$tile_chains") || fail "$tile_chains: $table"
  while read -r chain count; do
    length[$chain]=$count
  done <<<"$table"
else
  table=$(lengths "$tile_chains") || fail "$tile_chains: $table"
  while read -r chain count; do
    (( chain < 2 )) || fail "$tile_chains holds chain $chain, a tile has two"
    for tile in 0 1 2 3 4 5 6 7; do
      length[$((2 * tile + chain))]=$count
    done
    defines+=(+define+TILE_LENGTH_$chain=$count)
  done <<<"$table"
  table=$(lengths "$array_chains") || fail "$array_chains: $table"
  while read -r chain count; do
    (( chain >= 16 )) || fail "$array_chains holds chain $chain, which belongs to a tile"
    length[$chain]=$count
  done <<<"$table"
fi
plusargs=()
for ((chain = 0; chain < chains; chain++)); do
  [[ -n ${length[$chain]:-} ]] || fail "no chain $chain in the chain files"
  plusargs+=(+length_$chain=${length[$chain]})
done
(( ${#length[@]} == chains )) || fail "the chain files hold ${#length[@]} chains, $chains expected"

# chain files against the netlists
# The shift only measures lengths, so the order of every chain file is traced in its netlist first.
step=chains
if [[ $level == tile || $tiles == netlist ]]; then
  python3 tests/scan/check_chains.py --netlist "$tile_netlist" --chains "$tile_chains" >"$build/chains.log" 2>&1 \
    || { cat "$build/chains.log"; fail "$tile_chains does not match $tile_netlist"; }
fi
if [[ $level == array ]]; then
  python3 tests/scan/check_chains.py --netlist "$array_netlist" --chains "$array_chains" >>"$build/chains.log" 2>&1 \
    || { cat "$build/chains.log"; fail "$array_chains does not match $array_netlist"; }
fi
grep -v '^chain ' "$build/chains.log"

# cell models
# The kit's Verilog models are RVT only, so every flavour is modelled from its Liberty functions.
# Yosys cannot read the clock gate's state table, which scan_clock_gate models instead.
libraries=()
for flavour in LVT RVT SLVT; do
  for group in AO_${flavour}_TT_nldm_211120.lib.gz INVBUF_${flavour}_TT_nldm_220122.lib.gz \
      OA_${flavour}_TT_nldm_211120.lib.gz SIMPLE_${flavour}_TT_nldm_211120.lib.gz SEQ_${flavour}_TT_nldm_220123.lib; do
    library=$platform_dir/lib/NLDM/asap7sc7p5t_$group
    [[ -f $library ]] || fail "missing $library"
    libraries+=("read_liberty -ignore_miss_func $library;")
  done
done
yosys -q -l "$build/cells.log" -p "${libraries[*]} write_verilog -noattr $build/cells.v" >/dev/null 2>&1 \
  || fail "cell models, see $build/cells.log"

models=$build/wrappers.v
: >"$models"
for cell in $(grep -ho '^ *[A-Za-z0-9]*_ASAP7_75t_[A-Z]* ' "${netlists[@]}" | sort -u); do
  grep -q "^module $cell(" "$build/cells.v" && continue
  case $cell in
    ICG*)
      printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  scan_clock_gate gate (.*);\nendmodule\n' \
        "$cell" >>"$models"
      ;;
    TAPCELL* | FILLER* | DECAP*)
      printf 'module %s ();\nendmodule\n' "$cell" >>"$models"
      ;;
    *)
      fail "no model for $cell"
      ;;
  esac
done

sources=("$build/cells.v" "$models" tests/scan/clock_gate.sv "${netlists[@]}")
if [[ $level == array ]]; then
  sources+=(rtl/sim/fakeram_256x64.sv rtl/sim/fakeram7_64x256.sv)
fi
if [[ $level == array && $tiles == model ]]; then
  sources+=(tests/scan/tile_chains.sv)
fi

# build
# With the tile netlist in all eight tiles, Verilator takes about 15 minutes on three threads.
run_step build "$build/build.log" 3600 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module scan_tb -Mdir "$build/obj" +define+CHAINS=$chains "${defines[@]}" \
  tests/scan/scan.vlt "${sources[@]}" tests/scan/scan_tb.sv
if ((status)); then
  tail -20 "$build/build.log"
  fail "verilator build $(explain $status 3600) after $seconds s, see $build/build.log"
fi
[[ -x $build/obj/Vscan_tb ]] || fail "verilator build ended with status 0 but made no $build/obj/Vscan_tb"
echo "build: $seconds s"

# run
run_step run "$build/run.log" 600 "$build/obj/Vscan_tb" "${plusargs[@]}"
grep -E '^(chain|FAIL|SCAN)' "$build/run.log" || true
((status == 0)) || fail "simulation $(explain $status 600), see $build/run.log"
[[ $(grep -c ' ok$' "$build/run.log") -eq $chains ]] || fail "not every chain shifted correctly"
[[ $(grep -v '^- \|^run: ' "$build/run.log" | tail -1) == "SCAN PASS" ]] || fail "run did not end with SCAN PASS"
echo "run: $seconds s"
