# EXTRACTION
# The layout tool hands an extraction to its timer only when asked, so every stage extracts here.
proc extract_wires {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
