set hsce_mode shift
source [file join [file dirname [info script]] hsce.sdc]
