# ==============================================================================
# trial_begin.tcl : open a trial that the router can take back
# ==============================================================================

# laypnr keeps the design, its wiring and parasitics from begin_trial on, so
# that end_trial -undo restores them.
begin_trial
set ::trial_open 1
