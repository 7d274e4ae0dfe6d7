# extraction as sign-off does it: the kit's rules file, with the vias' resistance set on the cut layers
proc extract_to {spef} {
    foreach {layer ohms} $::env(ECO_CUT_OHMS) {
        [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef $spef
}
