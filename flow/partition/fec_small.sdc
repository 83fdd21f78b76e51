# CI-size FEC constraints, in ps and fF

set clk_period  2000
set chip_period 2000

# Constraints of the full-size FEC at these periods
# fec.sdc is read with its own two period lines replaced. It is not edited,
# because its content is part of the stamp of every full-size stage.
set family [file join [file dirname $::env(PARTITION_SDC)] fec.sdc]
set channel [open $family]
set constraints [read $channel]
close $channel
foreach name {clk_period chip_period} {
  if {![regsub -line "^set $name +\[0-9.\]+$" $constraints "set $name [set $name]" constraints]} {
    error "$family sets no $name"
  }
}
eval $constraints
