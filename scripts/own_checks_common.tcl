# ==============================================================================
# own_checks_common.tcl
# Settings and corner sessions for the own reports
# ==============================================================================

proc own_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# ------------------------------------------------------------------------------
# One mode and corner in a new session
# ------------------------------------------------------------------------------

# Returns the exec status and message. The output of the session goes to LOG.
proc own_session { script mode corner log } {
  set ::env(CHECK_MODE)   $mode
  set ::env(CHECK_CORNER) $corner
  set status [catch { exec timeout [own_setting CHECK_TIMEOUT 3600] openroad -no_init -no_splash \
    -threads 2 -exit $script >& $log } message]
  unset ::env(CHECK_CORNER)
  return [list $status $message]
}
