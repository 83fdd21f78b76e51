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

# Tell whether a slack in ps is a violation as sta counts one. sta takes a
# slack within 1e-15 s of zero as zero, and a routed chip can hold an
# endpoint at -0.0003 ps that sta does not count.
proc slack_violates {slack} {
  return [expr {$slack <= -0.001}]
}

# Refuse a violation count that differs from sta's own
proc check_violation_count {check found counted} {
  if {$found != $counted} {
    fail "$check violations found ($found) disagree with sta's count ($counted)"
  }
}
