#!/bin/sh
# Streams OUT/6_final.def to OUT/6_final.gds with the kit's cell GDS (both Vt flavours)
# and any further GDS named in the third argument, through the flow's KLayout merge.
# The technology file is generated at run time under OUT/gds, next to nothing in the repository.
set -eu
out=$1
design=$2
extra=$3
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
util=${FLOW_HOME:-/opt/orfs/flow}/util
python=${PYTHON_EXE:-/opt/eda/bin/python3}
mkdir -p "$out/gds"
cp "$platform/lef/asap7_tech_1x_201209.lef" "$out/gds/klayout_tech.lef"
lefs="$out/gds/klayout_tech.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef ${EXTRA_LEFS:-}"
# LEF paths in the technology file count from the DEF's folder
$python "$util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
    --output "$out/gds/klayout.lyt" --lef-files $lefs --reference-dir "$out"
klayout -zz -rd design_name="$design" -rd in_def="$out/6_final.def" \
    -rd in_files="$platform/gds/asap7sc7p5t_28_L_220121a.gds $platform/gds/asap7sc7p5t_28_SL_220121a.gds $extra" \
    -rd seal_file="" -rd out_file="$out/6_final.tmp.gds" -rd tech_file="$out/gds/klayout.lyt" \
    -rd layer_map="" -r "$util/def2stream.py"
mv "$out/6_final.tmp.gds" "$out/6_final.gds"
