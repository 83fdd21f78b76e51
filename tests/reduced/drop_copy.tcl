# Dropped copy of a placed top

# Read the start
read_db $::env(DROP_IN)
set block [ord::get_db_block]
set edit $::env(DROP_EDIT)
set name $::env(DROP_NAME)
set new_name $::env(DROP_NEW_NAME)
puts "drop: $edit $name in [$block getName]"

# Look up the object
switch -- $edit {
  none {
    set object ""
  }
  rename_instance - remove_instance {
    set object [$block findInst $name]
  }
  rename_net - remove_net {
    set object [$block findNet $name]
  }
  default {
    puts "drop: unknown edit $edit"
    exit 1
  }
}
if {$edit ne "none" && $object eq "NULL"} {
  puts "drop: no object $name in the database"
  exit 1
}

# Apply the edit
switch -- $edit {
  rename_instance - rename_net {
    if {![$object rename $new_name]} {
      puts "drop: cannot rename $name to $new_name"
      exit 1
    }
  }
  remove_instance {
    odb::dbInst_destroy $object
  }
  remove_net {
    # OpenDB refuses to take a pin off a dont-touch instance, and a root
    # net's driver is one, so the flag is lifted for the removal and put back.
    set held {}
    foreach iterm [$object getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
      }
    }
    odb::dbNet_destroy $object
    foreach inst $held {
      $inst setDoNotTouch 1
    }
  }
}

# Check that the old name is gone
if {$edit ne "none"} {
  if {[string match *_instance $edit]} {
    set left [$block findInst $name]
  } else {
    set left [$block findNet $name]
  }
  if {$left ne "NULL"} {
    puts "drop: $name is still in the database"
    exit 1
  }
}

# Write the dropped copy
write_db $::env(DROP_OUT)
puts "drop: wrote $::env(DROP_OUT)"
