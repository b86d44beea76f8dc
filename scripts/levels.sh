library_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# REVISION
# SIU_REVISION=eco reads the revision's levels (siu_lane_eco, siu_top_eco),
# under the same module names.
revision=${SIU_REVISION:-}
suffix=${revision:+_$revision}

# DATABASES
# The final database of a level is read whenever it exists. Before that the
# placed one stands in, and database_stage says so, so that the caller can
# fail the level. Both are set in the caller's shell.
database_of() {
  local level=$1
  database=""
  database_stage=""
  if [ -f "build/$level$suffix/final.odb" ]; then
    database=build/$level$suffix/final.odb
    database_stage=final
  elif [ -f "build/$level$suffix/placed.odb" ]; then
    database=build/$level$suffix/placed.odb
    database_stage=placed
  fi
}

# The sign-off run's netlist and parasitics belong to the final database
# only if the run read exactly that file.
signoff_current() {
  local level=$1
  local run=build/signoff/$level$suffix
  local file
  for file in report.json layout/final.v parasitics/SS.spef parasitics/FF.spef; do
    [ -f "$run/$file" ] || return 1
  done
  [ -f "build/$level$suffix/final.odb" ] || return 1
  local recorded
  recorded=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
    "$run/report.json" "build/$level$suffix/final.odb" 2>/dev/null)
  [ -n "$recorded" ] && [ "$recorded" = "$(sha256sum "build/$level$suffix/final.odb" | cut -d' ' -f1)" ]
}

# LIBERTY
# Every Vt flavour of one corner, and the memories' typical views. The
# sequential libraries are read from a copy in which each clock gate's
# falling arc from CLK has no when condition. With that condition OpenSTA
# passes no rising edge through a gate whose ENA or SE is held at 1, which
# in shift mode would leave every gated register without a clock.
ungated_copy() {
  local library=$1
  local copy=$PWD/build/checks/liberty/$(basename "$library")
  if [ ! -f "$copy" ]; then
    mkdir -p "$(dirname "$copy")"
    local partial
    partial=$(mktemp "$copy.XXXXXX")
    awk '
      /^[ \t]*timing_type : combinational_fall;/ { fall = 1; print; next }
      fall && /^[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; next }
      { fall = 0; print }
    ' "$library" > "$partial" && mv "$partial" "$copy"
  fi
  echo "$copy"
}

liberty_of() {
  local corner=$1
  local files=""
  local vt
  for vt in L R SL; do
    files="$files $library_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz"
    files="$files $library_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz"
    files="$files $library_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz"
    files="$files $library_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz"
    files="$files $(ungated_copy "$library_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib")"
  done
  local memory
  for memory in fakeregfile_64x64 fakeram7_64x256 fakeregfile_32x46; do
    files="$files $library_dir/$memory.lib"
  done
  echo "$files"
}
