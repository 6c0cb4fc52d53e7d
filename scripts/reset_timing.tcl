# Recovery and removal of hresetn

# Read one corner and one mode, named by RESET_CORNER and RESET_MODE. RESET_DB, RESET_SPEF,
# RESET_LIBS and RESET_SDC give the layout, its parasitics, the corner's Liberty and the mode's SDC.
foreach name {RESET_DB RESET_SPEF RESET_LIBS RESET_SDC RESET_CORNER RESET_MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(RESET_DB) $::env(RESET_SPEF) $::env(RESET_LIBS) $::env(RESET_SDC)] {
  if {![file exists $path]} {
    puts "FAIL: $path does not exist"
    exit 1
  }
}
set label "$::env(RESET_MODE)/$::env(RESET_CORNER)"

# Load the layout at one corner
puts "reset timing $label: reading $::env(RESET_DB)"
read_db $::env(RESET_DB)
foreach lib $::env(RESET_LIBS) {
  read_liberty $lib
}
if {[string match *.spef $::env(RESET_SPEF)]} {
  read_spef $::env(RESET_SPEF)
} else {
  source $::env(RESET_SPEF)
  estimate_parasitics -placement
}
set ::clock_tree_built 1
foreach sdc $::env(RESET_SDC) {
  read_sdc $sdc
}
sta::find_timing

# Follow a net up through buffers to the port or cell that drives it
proc reset_source {net} {
  while 1 {
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] == 1} {
      return "port [get_name $ports]"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      return "none"
    }
    set cell [get_property [get_cells -of_objects $drivers] ref_name]
    if {![string match sg13g2_buf_* $cell]} {
      return "cell $cell"
    }
    set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $drivers]]/A]]
  }
}

# Sort the hclk registers' reset pins by their source
# A register without a reset has its pin tied high. Every other one must hang on hresetn.
set reset_pins {}
set failed 0
foreach pin [all_registers -clock hclk -async_pins] {
  set source [reset_source [get_nets -of_objects $pin]]
  if {$source eq "port hresetn"} {
    lappend reset_pins [get_full_name $pin]
  } elseif {$source ne "cell sg13g2_tiehi"} {
    puts "FAIL: [get_full_name $pin] is driven from $source, neither hresetn nor a tie cell"
    set failed 1
  }
}
puts "reset timing $label: [llength $reset_pins] hclk registers take hresetn"
if {[llength $reset_pins] == 0} {
  puts "FAIL: no hclk register takes hresetn"
  exit 1
}

# Collect the checks from hresetn at every endpoint
# Recovery is the late check at a reset pin and removal the early one. A clock gate's test
# enable, which ~hresetn opens during reset, has setup and hold instead.
foreach side {max min} role [list recovery removal] gate_role [list setup hold] {
  set checked($side) {}
  set worst($side) ""
  foreach path_end [find_timing_paths -from [get_ports hresetn] -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_full_name [[$path_end vertex] pin]]
    set found [$path_end check_role]
    set clock [get_name [$path_end target_clk]]
    set slack [expr {[$path_end slack] * 1e9}]
    if {$clock ne "hclk"} {
      puts "FAIL: $pin is checked against $clock, not hclk"
      set failed 1
    }
    if {[lsearch -exact $reset_pins $pin] >= 0} {
      if {$found ne $role} {
        puts "FAIL: $pin has a $found check where $role is expected"
        set failed 1
      }
      lappend checked($side) $pin
    } elseif {$found ne $gate_role} {
      puts "FAIL: $pin has an unexpected $found check"
      set failed 1
    }
    if {$slack < 0} {
      puts "FAIL: $found at $pin misses by [format %.3f $slack] ns"
      set failed 1
    }
    if {$worst($side) eq "" || $slack < [lindex $worst($side) 0]} {
      set worst($side) [list $slack $found $pin]
    }
  }
  set unchecked 0
  foreach pin $reset_pins {
    if {[lsearch -exact $checked($side) $pin] < 0} {
      incr unchecked
      if {$unchecked <= 5} {
        puts "FAIL: $pin has no $role check from hresetn"
      }
    }
  }
  if {$unchecked > 0} {
    puts "FAIL: $unchecked of [llength $reset_pins] reset pins have no $role check from hresetn"
    set failed 1
  }
  if {$worst($side) ne ""} {
    lassign $worst($side) slack found pin
    puts [format "reset timing %s: %s at %d of %d reset pins, worst slack %.3f ns (%s at %s)" \
      $label $role [llength $checked($side)] [llength $reset_pins] $slack $found $pin]
  }
}

if {$failed} {
  puts "reset timing $label: FAIL"
  exit 1
}
puts "reset timing $label: PASS"
