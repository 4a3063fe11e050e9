#!/usr/bin/env bash
# ============================================================================
# setup.sh : run-time copy of the ASAP7 kit views
# ============================================================================
set -euo pipefail

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
kit=${1:?usage: setup.sh KIT_DIR}

# Fresh copy
rm -rf "$kit"
mkdir -p "$kit"/lef "$kit"/lib "$kit"/gds "$kit"/klayout

# The withdrawn 256x64 macro is left out on purpose, so that any netlist
# that still instantiates it fails to link in every later stage.
withdrawn=fakeram_256x64

copy_views() {
  local source_dir=$1 target_dir=$2
  shift 2
  for pattern in "$@"; do
    for file in "$source_dir"/$pattern; do
      [ -e "$file" ] || { echo "setup: missing $file" >&2; exit 1; }
      case $(basename "$file") in
        "$withdrawn".*) continue ;;
      esac
      cp -p "$file" "$target_dir"/
    done
  done
}

# Technology and standard cells (LVT for mapping, SLVT for repair)
copy_views "$platform"/lef "$kit"/lef \
  asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef
copy_views "$platform"/gds "$kit"/gds \
  asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds
for vt in LVT SLVT; do
  for corner in SS TT FF; do
    copy_views "$platform"/lib/NLDM "$kit"/lib \
      "asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*"
  done
done

# Memories
copy_views "$platform"/lef "$kit"/lef 'fakeram*.lef'
copy_views "$platform"/lib/NLDM "$kit"/lib 'fakeram*.lib'

# Extraction and layout views
cp -p "$platform"/rcx_patterns.rules "$platform"/setRC.tcl "$kit"/
cp -p "$platform"/openRoad/make_tracks.tcl "$kit"/
cp -p "$platform"/KLayout/asap7.lyt "$platform"/KLayout/asap7.lyp "$kit"/klayout/

# Uncompressed Liberty, so that Yosys and OpenSTA read the same text
for file in "$kit"/lib/*.gz; do
  gunzip -f "$file"
done

if find "$kit" -name "*${withdrawn}*" | grep -q .; then
  echo "setup: $withdrawn view found in $kit" >&2
  exit 1
fi
echo "setup: kit in $kit ($(find "$kit" -type f | wc -l) files)"
