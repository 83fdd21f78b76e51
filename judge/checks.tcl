# Error and input helpers of the judge's scripts

# The script that sources this file names itself in ::judge_label first
proc fail {message} {
  puts stderr "$::judge_label error: $message"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}
