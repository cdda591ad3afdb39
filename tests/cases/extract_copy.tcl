file copy -force $::env(CASE_SPEF) $::env(SPEF)
