# functional mode at the 1.2 GHz grade: the figures of that grade in
# grades.sdc, with the constraints of the 1.0625 GHz grade's file
set ::grade 1200
source [file join [file dirname [info script]] xtc_tile.func.sdc]
unset ::grade
