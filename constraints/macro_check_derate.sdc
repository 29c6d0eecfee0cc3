# The functional constraints with the setup and hold checks of the typical-only macros derated by
# 10% as well. Neither the flow nor sign-off reads this file; it measures how much of the hold
# margin at the macro inputs a derated check would take.
source [file join [file dirname [info script]] func.sdc]

set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only
