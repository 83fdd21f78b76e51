# Trunk rule held back during the stock global route

read_db $::env(IN)
set block [ord::get_db_block]
set list $::env(NDR_LIST)

# Take the rule off the trunk nets and list them
if {$::env(NDR_STEP) eq "hold"} {
  set names {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq $::env(NDR_RULE)} {
      lappend names [$net getName]
      $net setNonDefaultRule NULL
    }
  }
  set stream [open $list w]
  puts $stream [join $names \n]
  close $stream
  puts "ndr: held back $::env(NDR_RULE) on [llength $names] nets"
} else {
  # Give the listed nets their rule again
  set rule [$block findNonDefaultRule $::env(NDR_RULE)]
  if {$rule eq "NULL"} {
    puts "ndr: the database has no rule $::env(NDR_RULE)"
    exit 1
  }
  set stream [open $list]
  set names [split [string trim [read $stream]] \n]
  close $stream
  set count 0
  foreach name $names {
    if {$name eq ""} { continue }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "ndr: net $name is gone after the global route"
      exit 1
    }
    $net setNonDefaultRule $rule
    incr count
  }
  puts "ndr: restored $::env(NDR_RULE) on $count nets"
}
write_db $::env(OUT)
