# estimates that foretell the extraction, until set_layer_rc takes them back
proc estimate_from_rules {rules} {
    set_extraction_rules_file $rules
}
