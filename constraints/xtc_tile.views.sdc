set timing_views 1
source [file join [file dirname [info script]] xtc_tile.func_1200.sdc]
unset timing_views
