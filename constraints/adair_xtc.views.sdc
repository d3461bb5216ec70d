set timing_views 1
source [file join [file dirname [info script]] adair_xtc.func.sdc]
unset timing_views
