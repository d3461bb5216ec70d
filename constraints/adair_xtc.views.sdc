set timing_views 1
source [file join [file dirname [info script]] adair_xtc.func_1200.sdc]
unset timing_views
