# ==============================================================================
# trial_end.tcl : keep or take back the newest trial
# ==============================================================================

# The flow sets ::trial_keep to 1 to keep what the trial did, or to 0 to
# take it back, wires and all.
if {$::trial_keep} {
    end_trial -keep
} else {
    end_trial -undo
}
set ::trial_open 0
