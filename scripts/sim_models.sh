# Sourced by the RTL simulation checks, after they define fail().

platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
seq_models=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ram_model=$platform/verilog/fakeram7_256x256.v

# RTL FILES
design_sources() {
  local name file
  sources=()
  for name in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    file=$1/$(basename "$name")
    [ -f "$file" ] || fail "$file not found"
    sources+=("$file")
  done
  [ ${#sources[@]} -gt 0 ] || fail "design.json lists no RTL"
}

# KIT MODELS
# The RTL instantiates the LVT gate, and the kit ships only RVT models, so the
# RVT model is copied under the LVT name. The UDP stands twice in the file.
# Older Icarus releases leave the delayed inputs of timing checks undriven, so
# the timing checks are replaced by plain connections.
kit_models() {
  local out=$1
  for file in "$seq_models" "$ram_model"; do
    [ -f "$file" ] || fail "$file not found"
  done
  {
    awk '/^primitive altos_latch \(/ { copy = 1 } copy { print } copy && /^endprimitive/ { exit }' "$seq_models"
    sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule/p' "$seq_models" \
      | sed -e 's/\bICGx1_ASAP7_75t_R\b/ICGx1_ASAP7_75t_L/' \
            -e '/^\s*specify/,/^\s*endspecify/c\  assign delayed_ENA = ENA;\n  assign delayed_SE = SE;\n  assign delayed_CLK = CLK;'
  } > "$out/icg.v"
  grep -q '^module ICGx1_ASAP7_75t_L ' "$out/icg.v" || fail "no ICGx1 model in $seq_models"
  grep -q '^primitive altos_latch ' "$out/icg.v" || fail "no altos_latch primitive in $seq_models"

  # Icarus cannot parse the kit's edge path without a data source, and the model
  # ORs a write into the old row, which would leave every zero bit of a row
  # written over unknown contents unknown. Both are changed in the copy.
  sed -e '/^\s*specify/,/^\s*endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$ram_model" > "$out/fakeram7_256x256.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out/fakeram7_256x256.v" || fail "write fix did not apply to $ram_model"
}
