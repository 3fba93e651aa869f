set hsce_mode flow
source [file join [file dirname [info script]] hsce.sdc]
