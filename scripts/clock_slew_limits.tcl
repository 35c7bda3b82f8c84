# Clock slew limits of an SDC

# Read the clock path slew limits of an SDC
# Returns a dict of clock name and limit. Only set_max_transition on the
# clock path of one named clock sets one, and any other line of that
# command on the clock path stops the caller, so that a limit is never
# dropped unread.
proc clock_slew_limits {path} {
  set limits [dict create]
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
      continue
    }
    if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[get_clocks\s+\{?(\w+)\}?\]\s*$} $line \
        -> limit clock]} {
      close $file
      error "cannot read the clock slew limit in '$line' of $path"
    }
    dict set limits $clock $limit
  }
  close $file
  return $limits
}
