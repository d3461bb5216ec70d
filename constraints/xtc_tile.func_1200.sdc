set ::grade 1200
source [file join [file dirname [info script]] xtc_tile.func.sdc]
unset ::grade
