set ::grade 1200
source [file join [file dirname [info script]] adair_xtc.func.sdc]
unset ::grade
