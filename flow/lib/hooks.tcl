# LAYOUT TOOL HOOKS
# A step that only the layout tool can take stands in a hook of its own, in the folder
# that the tool's make include passes. A stage stops here when its hook is missing, so
# that no stage ever goes on with a different step in its place.
proc layout_hook {name} {
  if {![info exists ::env(LAYOUT_HOOKS)]} {
    error "LAYOUT_HOOKS is not set, so the stage has no $name hook"
  }
  set path [file join $::env(LAYOUT_HOOKS) $name.tcl]
  if {![file readable $path]} {
    error "the $name hook is missing: $path"
  }
  return $path
}
