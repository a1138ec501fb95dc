# DEF of a database, and the list of LEFs that it needs, for the pictures
read_db $::env(KDET_CHECK_ODB)
write_def $::env(KDET_DEF)
set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set file [open [file rootname $::env(KDET_DEF)].lefs w]
puts $file [join $lefs " "]
close $file
