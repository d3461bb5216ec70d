set timing_views 1
source [file join [file dirname [info script]] xtc_tile.func.sdc]
unset timing_views
