# start parasitics for the eco tool, extracted as sign-off extracts them
# usage: ODB=... RULES=... SPEF=... openroad -exit extract.tcl
read_db $::env(ODB)

# cut resistances in ohms, the values sign-off sets before its own extraction on this kit,
# so the tool and the judge start from the same parasitics
set cuts {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
