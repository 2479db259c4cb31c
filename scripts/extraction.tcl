# extraction as sign-off extracts
# The platform's setRC.tcl writes 2 ohm into every via layer; the technology's cut resistances are put back, since
# the extractor takes them from the database. Wires take the extraction rules' own resistance.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
