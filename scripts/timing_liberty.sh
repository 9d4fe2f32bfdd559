# Liberty files of a timing corner, sourced by the timing scripts

# timing_liberty CORNER FOLDER prints the kit's cell libraries of CORNER (SS, TT or FF) and the SRAM views.
# The sequential libraries come from copies in FOLDER: OpenSTA passes no clock through an ICG whose enable
# is held by a constant, because of the condition on its clock arc, and so leaves the gated registers
# untimed. The copies drop that condition, as sign-off does.
timing_liberty() {
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  mkdir -p "$2" || return 1
  for vt in RVT LVT SLVT; do
    for group in AO_${vt}_$1_nldm_211120.lib.gz INVBUF_${vt}_$1_nldm_220122.lib.gz \
        OA_${vt}_$1_nldm_211120.lib.gz SIMPLE_${vt}_$1_nldm_211120.lib.gz; do
      [ -s "$kit/asap7sc7p5t_$group" ] || { echo "timing_liberty: missing $kit/asap7sc7p5t_$group" >&2; return 1; }
      echo "$kit/asap7sc7p5t_$group"
    done
    seq=asap7sc7p5t_SEQ_${vt}_$1_nldm_220123.lib
    [ -s "$kit/$seq" ] || { echo "timing_liberty: missing $kit/$seq" >&2; return 1; }
    awk '/timing_type : combinational/ { arc = 1; print; next }
         arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { arc = 0; dropped++; next }
         { arc = 0; print }
         END { if (dropped == 0) exit 1 }' "$kit/$seq" > "$2/$seq" \
      || { echo "timing_liberty: no ICG clock condition found in $kit/$seq" >&2; return 1; }
    echo "$2/$seq"
  done
  for macro in fakeram7_64x256 fakeregfile_128x64 fakeram_256x64; do
    [ -s "$kit/$macro.lib" ] || { echo "timing_liberty: missing $kit/$macro.lib" >&2; return 1; }
    echo "$kit/$macro.lib"
  done
}
