# start parasitics for the eco tool, extracted as sign-off extracts them
# usage: ODB=... RULES=... SPEF=... CORNER=slow|typ|fast openroad -exit extract.tcl
read_db $::env(ODB)

# cut resistances in ohms as the technology LEF states them, because the platform's RC script writes
# its own figures into the database and sign-off sets the LEF's back before it extracts
set cuts {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)

# the rules are nominal, so capacitance is spread by 12% to the slow and fast corners as sign-off spreads it
set scale [dict get {slow 1.12 typ 1 fast 0.88} $::env(CORNER)]
set channel [open $::env(SPEF)]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} { error "$::env(SPEF) has no capacitance unit of 1 PF" }
set channel [open $::env(SPEF) w]
puts -nonewline $channel $text
close $channel
