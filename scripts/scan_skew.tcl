# Worst setup and hold slack between each pair of the three clocks in one scan
# mode at one corner, on the routed layout, for the skew that the chip may
# allow between the clock pins

source $::env(PLATFORM_TCL)
set mode $::env(SKEW_MODE)
set corner $::env(SKEW_CORNER)
set work $::env(SKEW_DIR)

# Clock gates of the kit
# Their clock arc holds the condition (ENA) + (!ENA * SE), through which the
# timer passes no clock once scan_en holds SE at 1, and the registers behind
# a gate would lose their paths in shift. Copies without it are read instead.
set condition {when : "(ENA) + (!ENA * SE)";}
file mkdir $work/liberty_$corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[file extension $lib] eq ".lib"} {
    set source [open $lib]
    set text [read $source]
    close $source
    if {[string first $condition $text] >= 0} {
      set lib $work/liberty_$corner/[file tail $lib]
      set copy [open $lib w]
      puts -nonewline $copy [string map [list $condition {}] $text]
      close $copy
    }
  }
  read_liberty $lib
}
read_db $::env(SKEW_LAYOUT)
read_spef $::env(SKEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SKEW_CONSTRAINTS)/$mode.sdc
set sta_recovery_removal_checks_enabled 1

# Register to register only
# A path from or to a port is timed against the tester's budget, which a skew
# between the clock pins does not move, so the worst path whose ends are both
# instance pins is kept. Several paths an endpoint are searched, so that port
# paths cannot hide a register path at the same endpoint. Paths started at
# all_registers -clock cfg_clk reached only 1 to 3 of the 36 to 45 endpoints.
set clocks {clk cfg_clk tck}
set table [open $work/skew_${mode}_$corner.txt w]
set failures 0
foreach launch $clocks {
  foreach capture $clocks {
    if {$launch eq $capture} {
      continue
    }
    foreach check {min max} {
      set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $check \
        -group_path_count 5000 -endpoint_path_count 100 -sort_by_slack]
      set found 0
      set ports 0
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[string first / $start] < 0 || [string first / $end] < 0} {
          incr ports
          continue
        }
        set slack [get_property $path slack]
        puts $table [list $mode $corner $launch $capture [expr {$check eq "min" ? "hold" : "setup"}] \
          [format %.1f $slack] $start $end]
        set found 1
        break
      }
      puts [format "%-12s %-5s %-8s -> %-8s %-5s %s paths, %d through ports" $mode $corner $launch $capture $check \
        [llength $paths] $ports]
      if {!$found && [llength $paths] == 5000} {
        puts "FAIL $mode $corner: the 5000 worst $check paths from $launch to $capture all start or end at a port"
        incr failures
      }
    }
  }
}
close $table
if {$failures} {
  exit 1
}
