set hsce_mode func
source [file join [file dirname [info script]] hsce.sdc]
